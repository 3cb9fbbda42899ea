# Slack of the release 1.2 error log by path class, in the loaded mode and corner

# Instances whose plain name (without the database's escapes) matches each
# pattern, brackets taken literally. Patterns that match nothing are added
# to the list named by missing.
proc error_log_find {names patterns missing} {
  upvar $missing absent
  set found {}
  foreach pattern $patterns {
    set keys [dict keys $names [string map {[ \\[ ] \\]} $pattern]]
    if {![llength $keys]} {
      lappend absent $pattern
    }
    foreach key $keys {
      lappend found [dict get $names $key]
    }
  }
  return [lsort -unique $found]
}

proc error_log_pins {insts pin} {
  set pins {}
  foreach inst $insts {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error "[string map {\\ {}} [$inst getName]] has no connected $pin pin"
    }
    lappend pins [get_pins [$term getName]]
  }
  return $pins
}

proc error_log_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Cell that drives an input pin, looking back through buffers, inverters and
# delay cells
proc error_log_source {term} {
  set net [$term getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![error_log_repeater $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# SI pins that an output pin reaches, through buffers, inverters and delay
# cells
proc error_log_scan_loads {term} {
  set found {}
  set work [list [$term getNet]]
  while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      set inst [$other getInst]
      if {[[$other getMTerm] getName] eq "SI"} {
        lappend found $other
      } elseif {[error_log_repeater $inst]} {
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Timed endpoints and worst slack on one side, over the given path filter
proc error_log_worst {side filter} {
  set ends {}
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$filter] {
    dict set ends [get_full_name [$end pin]] 1
    if {$worst eq "" || [$end slack] < $worst} {
      set worst [$end slack]
    }
  }
  if {$worst eq ""} {
    return [list {} "no path"]
  }
  return [list [dict keys $ends] [format %.1f [expr {$worst * 1e12}]]]
}

proc error_log_paths {out} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }

  # New registers
  set register_patterns {}
  for {set bit 0} {$bit < 35} {incr bit} {
    lappend register_patterns "u_copy.u_control.error_address\[$bit\]\$*"
  }
  lappend register_patterns {u_copy.u_control.error_uncorrectable$*} {u_copy.u_control.error_recorded$*}
  for {set bit 0} {$bit < 13} {incr bit} {
    lappend register_patterns "u_copy.u_control.fill_page\[$bit\]\$*"
  }
  set missing_registers {}
  set registers [error_log_find $names $register_patterns missing_registers]
  set new {}
  foreach inst $registers {
    dict set new $inst 1
  }

  # Decoder registers and their multiplexers
  set decoder_patterns {}
  set multiplexer_patterns {}
  set bits {}
  for {set bit 3} {$bit <= 37} {incr bit} {
    lappend bits data $bit
  }
  lappend bits data 46 data 47 has_data {} status 0 status 1
  foreach {field bit} $bits {
    if {$bit eq ""} {
      lappend decoder_patterns "u_cmd.$field\$*"
      lappend multiplexer_patterns eco_log_read_next_u_cmd_$field
    } else {
      lappend decoder_patterns "u_cmd.$field\[$bit\]\$*"
      lappend multiplexer_patterns eco_log_read_next_u_cmd_${field}_$bit
    }
  }
  set missing_decoder {}
  set decoder [error_log_find $names $decoder_patterns missing_decoder]
  set missing_multiplexers {}
  set multiplexers [error_log_find $names $multiplexer_patterns missing_multiplexers]
  set missing_select {}
  set select [error_log_find $names {eco_log_read_select_* eco_log_read_select_inverted} missing_select]
  error_log_find $names {eco_log_read_decode_*} missing_select
  set selecting {}
  foreach inst $select {
    dict set selecting $inst 1
  }

  puts $out [format "%-15s %9s %10s %10s" class endpoints setup_ps hold_ps]
  set failed {}
  foreach class {recording log_to_decoder select decoder_1_1 scan_links touched_leaves} {
    set absent {}
    switch $class {
      recording {
        set absent $missing_registers
      }
      log_to_decoder {
        set absent [concat $missing_registers $missing_decoder]
      }
      select {
        set absent [concat $missing_select $missing_decoder]
      }
      decoder_1_1 {
        set absent [concat $missing_multiplexers $missing_decoder]
      }
      scan_links - touched_leaves {
        set absent $missing_registers
      }
    }
    if {[llength $absent]} {
      set more [expr {[llength $absent] > 1 ? " and [expr {[llength $absent] - 1}] more" : ""}]
      puts $out [format "%-15s missing %s%s" $class [lindex $absent 0] $more]
      lappend failed $class
      continue
    }

    if {[catch {
      switch $class {
        recording {
          set ends [error_log_pins $registers D]
          set filter [list -to $ends]
        }
        log_to_decoder {
          set ends [error_log_pins $decoder D]
          set filter [list -from [error_log_pins $registers CLK] -to $ends]
        }
        select {
          set outputs {}
          foreach inst $select {
            foreach term [$inst getITerms] {
              if {[$term isOutputSignal]} {
                lappend outputs [get_pins [$term getName]]
              }
            }
          }
          set ends [error_log_pins $decoder D]
          set filter [list -through $outputs -to $ends]
        }
        decoder_1_1 {
          # The old next state enters an OA21 at A1, and an OR2 or AND2 at
          # the input whose driver is not a select cell.
          set inputs {}
          foreach inst $multiplexers {
            set old {}
            foreach term [$inst getITerms] {
              if {![$term isInputSignal]} {
                continue
              }
              set pin [[$term getMTerm] getName]
              set selected [dict exists $selecting [error_log_source $term]]
              if {[string match OA21* [[$inst getMaster] getName]]} {
                if {$pin eq "A1"} {
                  if {$selected} {
                    error "A1 of [$inst getName] is driven by the select"
                  }
                  lappend old $term
                }
              } elseif {!$selected} {
                lappend old $term
              }
            }
            if {[llength $old] != 1} {
              error "[$inst getName] has [llength $old] inputs of the old next state, not one"
            }
            lappend inputs [get_pins [[lindex $old 0] getName]]
          }
          set ends [error_log_pins $decoder D]
          set filter [list -through $inputs -to $ends]
        }
        scan_links {
          # The chain leaves the new registers at the SI of one flop of 1.1
          set ends [error_log_pins $registers SI]
          set next {}
          foreach inst $registers {
            foreach term [error_log_scan_loads [$inst findITerm QN]] {
              if {![dict exists $new [$term getInst]]} {
                lappend next $term
              }
            }
          }
          if {[llength $next] != 1} {
            error "the new registers drive [llength $next] scan inputs of 1.1 flops, not one"
          }
          lappend ends [get_pins [[lindex $next 0] getName]]
          set filter [list -to $ends]
        }
        touched_leaves {
          set leaves {}
          foreach inst $registers {
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL"} {
              error "[string map {\\ {}} [$inst getName]] has no clock"
            }
            dict set leaves $net 1
          }
          set ends {}
          foreach net [dict keys $leaves] {
            foreach term [$net getITerms] {
              set inst [$term getInst]
              if {[dict exists $new $inst] || ![[$inst getMaster] isSequential]} {
                continue
              }
              foreach pin {D SI} {
                set data [$inst findITerm $pin]
                if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                  lappend ends [get_pins [$data getName]]
                }
              }
            }
          }
          if {![llength $ends]} {
            error "no register of 1.1 shares a clock leaf with a new register"
          }
          set filter [list -to $ends]
        }
      }
      lassign [error_log_worst max $filter] setup_ends setup
      lassign [error_log_worst min $filter] hold_ends hold
    } message]} {
      puts $out [format "%-15s error: %s" $class $message]
      lappend failed $class
      continue
    }

    set timed [llength [lsort -unique [concat $setup_ends $hold_ends]]]
    if {!$timed} {
      puts $out [format "%-15s %9s no path" $class 0/[llength $ends]]
    } else {
      puts $out [format "%-15s %9s %10s %10s" $class $timed/[llength $ends] $setup $hold]
    }
  }
  flush $out
  if {[llength $failed]} {
    error "[llength $failed] path classes name objects that the database lacks or cannot time ([join $failed {, }])"
  }
}

# Run on its own: ODB, MODE and CORNER, with SPEF or else placement
# estimates. A session that already holds a design only takes the procedures.
if {[[ord::get_db] getChip] ne "NULL"} {
  return
}
set out stdout
if {[catch {
  foreach name {ODB MODE CORNER OBJECTS_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set database [file normalize $::env(ODB)]
  set spef ""
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef [file normalize $::env(SPEF)]
  }
  set ::env(OBJECTS_DIR) [file normalize $::env(OBJECTS_DIR)]
  file mkdir $::env(OBJECTS_DIR)
  if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
    set out [open $::env(OUT) w]
  }
  set root [file dirname [file dirname [file normalize [info script]]]]
  cd $root

  # Corners, modes and their loading, as the timing ECO has them
  set in [open flow/eco.tcl]
  set command ""
  foreach line [split [read $in] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^(proc |set (libraries|modes) )} $command]} {
        eval $command
      }
      set command ""
    }
  }
  close $in
  set mode $::env(MODE)
  set corner $::env(CORNER)
  if {![dict exists $modes $mode]} {
    error "MODE must be one of [dict keys $modes], not '$mode'"
  }
  if {![dict exists $libraries $corner]} {
    error "CORNER must be one of [dict keys $libraries], not '$corner'"
  }
  set variable [dict get $libraries $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  foreach file [list $database $spef] {
    if {$file ne "" && ![file readable $file]} {
      error "cannot read $file"
    }
  }

  read_corner $corner
  read_db $database

  # The estimates go through a SPEF file, since constrain reads its
  # parasitics again after the SDC.
  if {$spef eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set parasitics $::env(OBJECTS_DIR)/error_log_paths_[pid].spef
    estimate_parasitics -placement -spef_file $parasitics
    set origin "estimated from placement (estimate_parasitics -placement), not extracted"
  } else {
    set parasitics $spef
    read_spef $parasitics
    set origin $::env(SPEF)
  }
  constrain $mode $parasitics
  if {$spef eq ""} {
    file delete $parasitics
  }

  puts $out "database   $::env(ODB)"
  puts $out "mode       $mode"
  puts $out "corner     $corner"
  puts $out "parasitics $origin"
  error_log_paths $out
} message]} {
  puts $out "FAIL $message"
  if {$out ne "stdout"} {
    close $out
    puts "error_log_paths: FAIL $message"
  }
  exit 1
}
if {$out ne "stdout"} {
  close $out
}
