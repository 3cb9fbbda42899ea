# Capture stage on the timing ECO's database: scan capture timed at every
# corner, and each crossing that misses hold in capture delayed on its own
# branch

set root [pwd]
set start [clock seconds]
set capture_script [file normalize [info script]]

# Procedures and settings of the timing ECO, taken from its script as they
# stand there
set script [file normalize flow/eco.tcl]
set in [open $script]
set command ""
foreach line [split [read $in] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^(proc |set (libraries|limit_share) )} $command]} {
      eval $command
    }
    set command ""
  }
}
close $in
set modes {func constraints/func.sdc shift constraints/shift.sdc capture constraints/capture.sdc}
set hold_margin $::env(ECO_HOLD_MARGIN)
# A wider margin for the crossings alone serves a trial of the insertion on a
# database that meets capture
set crossing_margin [expr {[info exists ::env(CAPTURE_CROSSING_MARGIN)] ? $::env(CAPTURE_CROSSING_MARGIN) : $hold_margin}]
set setup_margin $::env(ECO_SETUP_MARGIN)
set threads $::env(NUM_CORES)

# Capture session: the crossings under the hold margin at one corner, each
# with the pin nearest its endpoint that only the crossing's paths pass,
# and every other capture path under the margin
if {[info exists ::env(CAPTURE_CHECK)]} {
  set corner $::env(CAPTURE_CHECK)
  read_corner $corner
  read_db $::env(ECO_ODB)
  read_spef $::env(ECO_SPEF)
  constrain capture $::env(ECO_SPEF)
  set out [open $::env(CAPTURE_OUT) w]
  puts $out "worst hold [ps [sta::worst_slack_cmd min]]"
  # Each search frees the path ends of the one before, so the paths are read
  # out first
  set rows {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($hold_margin, $crossing_margin)}] \
                  -group_path_count 1000000 -endpoint_path_count 100] {
    set pins {}
    foreach pin [lreverse [[$path path] pins]] {
      if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
        lappend pins [get_full_name $pin]
      }
    }
    lappend rows [list [get_full_name [$path pin]] [ps [$path slack]] [get_full_name [get_property $path startpoint]] \
      [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
      [[get_property $path startpoint] is_top_level_port] $pins]
  }
  foreach row $rows {
    lassign $row end slack startpoint launch capture from_port pins
    if {$launch eq $capture || $from_port} {
      if {$slack < $hold_margin} {
        puts $out [list other $end $slack $startpoint]
      }
      continue
    }
    if {$slack >= $crossing_margin} {
      continue
    }

    # The branch: the input pin nearest the endpoint that no path from the
    # endpoint's own domain passes
    set branch ""
    foreach pin $pins {
      if {![llength [find_timing_paths -path_delay min -through [get_pins $pin] -from [get_clocks $capture] \
                      -group_path_count 1]]} {
        set branch $pin
        break
      }
    }
    puts $out [list crossing $end $slack $startpoint $launch $capture $branch]
  }

  # Delay cells into a flop's input and a short wire (1 fF)
  foreach cell [get_lib_cells */HB*] {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "output"} {
        set delay [expr {[get_property $port intrinsic_delay] + 1.0 * [get_property $port drive_resistance]}]
        puts $out [list cell [get_name $cell] $delay]
      }
    }
  }
  close $out
  exit
}

# Room session: the worst setup slack through each branch pin in one mode at SS
if {[info exists ::env(CAPTURE_ROOM)]} {
  set mode $::env(CAPTURE_ROOM)
  read_corner SS
  read_db $::env(ECO_ODB)
  read_spef $::env(ECO_SPEF)
  constrain $mode $::env(ECO_SPEF)
  set out [open $::env(CAPTURE_OUT) w]
  foreach name $::env(CAPTURE_PINS) {
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $name] -group_path_count 1] 0]
    puts $out [list room $name [expr {$path eq "" ? "none" : [ps [$path slack]]}]]
  }
  close $out
  exit
}

# Runs this script once for each item, as many at once as the flow has
# threads, and returns item -> lines of its output
proc sessions {variable items tag {extra {}}} {
  set found {}
  for {set first 0} {$first < [llength $items]} {incr first $::threads} {
    set running {}
    foreach item [lrange $items $first [expr {$first + $::threads - 1}]] {
      set ::env($variable) $item
      set ::env(CAPTURE_OUT) $::env(OBJECTS_DIR)/capture_${tag}_$item.txt
      set log $::env(LOG_DIR)/5_3_capture_${tag}_$item.log
      file delete $::env(CAPTURE_OUT)
      lappend running $item [open "|openroad -no_splash -no_init -exit -threads 1 $::capture_script >& $log" w] \
        $::env(CAPTURE_OUT) $log
    }
    unset ::env($variable)
    foreach {item pipe out log} $running {
      if {[catch {close $pipe} message] || ![file exists $out]} {
        error "capture: the $tag session of $item failed ($message), see $log"
      }
      set in [open $out]
      dict set found $item [lmap line [split [string trim [read $in]] \n] {set line}]
      close $in
    }
  }
  return $found
}

read_corner SS
read_db $::env(CAPTURE_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
hold_setup $block
source [file join $root flow/free_sites.tcl]
set eco_unwired 1
set eco_cells {}
fs_init $block

# Capture misses at every corner
lassign [parasitics start] odb spef
set ::env(ECO_ODB) $odb
set ::env(ECO_SPEF) $spef
set found [sessions CAPTURE_CHECK {FF TT SS} check]
set need {}
set others {}
set unbranched {}
set delays {}
set lines {}
dict for {corner rows} $found {
  foreach row $rows {
    switch [lindex $row 0] {
      worst {
        lappend lines "capture $corner worst hold [lindex $row 2] ps"
      }
      cell {
        dict set delays [lindex $row 1] $corner [lindex $row 2]
      }
      other {
        lassign $row kind end slack startpoint
        dict set others "$end $corner" "$slack ps from $startpoint"
      }
      crossing {
        lassign $row kind end slack startpoint launch capture branch
        lappend lines "crossing $corner $launch to $capture $end $slack ps from $startpoint, branch [expr {$branch eq {} ? {none} : $branch}]"
        if {$branch eq ""} {
          dict set unbranched $end $corner
          continue
        }
        set short [expr {$crossing_margin - $slack}]
        if {![dict exists $need $branch $corner] || $short > [dict get $need $branch $corner]} {
          dict set need $branch $corner $short
        }
      }
    }
  }
}

# Setup room at SS in every mode through each branch pin
set room {}
if {[dict size $need]} {
  set ::env(CAPTURE_PINS) [dict keys $need]
  dict for {mode rows} [sessions CAPTURE_ROOM [dict keys $modes] room] {
    foreach row $rows {
      lassign $row kind pin slack
      if {$slack ne "none" && (![dict exists $room $pin] || $slack < [dict get $room $pin])} {
        dict set room $pin $slack
      }
    }
  }
  unset ::env(CAPTURE_PINS)
}

# Plan
# Every delay cell takes the smallest HB cell that covers the branch's
# shortfall at each corner within its setup room at SS in all three modes.
set plan {}
dict for {pin shortfall} $need {
  set limit [expr {([dict exists $room $pin] ? [dict get $room $pin] : $setup_margin + 100) - $setup_margin}]
  set choice ""
  dict for {cell delay} $delays {
    if {![usable $cell] || [dict get $delay SS] > $limit} {
      continue
    }
    set enough 1
    dict for {corner short} $shortfall {
      if {[dict get $delay $corner] < $short} {
        set enough 0
      }
    }
    if {$enough && ($choice eq "" || [dict get $delay FF] < [dict get $delays $choice FF])} {
      set choice $cell
    }
  }
  if {$choice eq ""} {
    dict set unbranched $pin "no delay cell covers [dict values $shortfall] ps within [format %.1f $limit] ps of setup room"
    continue
  }
  dict set plan $pin $choice
}
set out [open $::env(RESULTS_DIR)/capture_plan.txt w]
puts $out "# Generated by flow/capture.tcl: capture misses under the hold margin of $hold_margin ps ($crossing_margin ps on crossings) on the timing ECO's database, and the delay cells planned"
foreach line $lines {
  puts $out $line
}
dict for {key text} $others {
  puts $out "other $key $text"
}
dict for {pin choice} $plan {
  puts $out "delay $pin $choice shortfall [dict get $need $pin] room [expr {[dict exists $room $pin] ? [dict get $room $pin] : {none}}]"
}
dict for {key text} $unbranched {
  puts $out "unfixed $key $text"
}
puts $out "delay_cells [dict size $plan]"
close $out
puts "capture: [dict size $plan] delay cells planned, [dict size $others] other capture misses, [dict size $unbranched] crossings without a fix"
if {[dict size $others] || [dict size $unbranched]} {
  error "capture: capture misses that no delay cell on a crossing branch fixes, see $::env(RESULTS_DIR)/capture_plan.txt"
}

# Delay cells
# Each goes in front of its branch pin, on free sites near it, and its nets
# are routed from a global route of the nets without wires.
set added {}
dict for {pin choice} $plan {
  set load [get_pins $pin]
  set term [sta::sta_to_db_pin $load]
  lassign [$term getAvgXY] found_xy x y
  set name capture_hold_[llength $added]
  set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $load \
                -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                -buffer_name $name -net_name ${name}_net]
  lappend added [sta::sta_to_db_inst $buffer]
}
set eco_cells $added
if {[llength $added]} {
  route_unwired $block $added {} 0
  route_changes $block capture
}
elapsed "capture"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file rootname $::env(CAPTURE_START)].sdc $::env(RESULTS_DIR)/5_route.sdc
puts "capture: [llength $added] delay cells added"
