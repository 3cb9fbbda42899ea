# Registers whose hold capture mode leaves unchecked, each shown to be on no scan chain

proc fail {message} {
  puts "CAPTURE OUTSIDE FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} $master]
}

source [file join [file dirname [info script]] tie_off.tcl]

# 0 for a buffer, 1 for an inverter, -1 for anything else
proc repeater_inversion {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return -1
}

# Chain continuations of a net, as scripts/scan_shift.tcl finds them: scan
# inputs and scan_out ports reached through buffers and inverters
proc continuations {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
        continue
      }
      set inversion [repeater_inversion $master]
      # The output gates pass the chain while test_mode is high
      if {[string match scan_out_gate* [$inst getName]] && [string match AND2* $master]} {
        set inversion 0
      }
      if {$inversion < 0} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique -index 1 $found]
}

if {[catch {
  set database ""
  if {[info exists ::env(CO_DB)]} {
    set database $::env(CO_DB)
  }
  if {$database eq "" || ![file exists $database]} {
    fail "no database (CO_DB '$database')"
  }
  set work build/checks/capture_outside
  if {[info exists ::env(CO_WORK)] && $::env(CO_WORK) ne ""} {
    set work $::env(CO_WORK)
  }
  file mkdir $work

  # Design and constraints
  # Only which registers the exception names matters here, not their delays,
  # so the kit's SS Liberty is read as it is.
  set flow /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
    set flow $::env(FLOW_HOME)
  }
  set kit $flow/platforms/asap7/lib/NLDM
  suppress_message STA 1212
  foreach vt {RVT LVT SLVT} {
    foreach library [list \
      asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
      read_liberty $kit/$library
    }
  }
  foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $kit/$memory.lib
  }
  read_db $database
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  source constraints/capture.sdc
  if {![info exists outside]} {
    fail "constraints/capture.sdc left no list 'outside'"
  }

  # Planted fault
  # The register joins the list and the SDC's statement is given again, as
  # if the query had taken it in.
  set planted ""
  if {[info exists ::env(CO_PLANT)] && $::env(CO_PLANT) ne ""} {
    set cell [get_cells -quiet $::env(CO_PLANT)]
    if {[llength $cell] != 1} {
      fail "CO_PLANT '$::env(CO_PLANT)' names no single register"
    }
    if {[llength [get_pins -quiet [get_full_name $cell]/SI]] == 0} {
      fail "CO_PLANT [get_full_name $cell] has no SI pin, so it is not a scan register"
    }
    set planted [get_full_name $cell]
    lappend outside $cell
    set_false_path -hold -to $outside
    puts "planted [get_full_name $cell] ([get_property [get_lib_cells -of_objects $cell] name])"
  }

  # Registers as the exception names them
  # The constraints are written back by the timer and the cells of every
  # set_false_path -hold -to statement are read from that text, so the names
  # are those the timer holds, not only those that the query listed.
  set written [file normalize $work/capture.sdc]
  write_sdc -no_timestamp $written
  set file [open $written]
  set text [read $file]
  close $file
  set reader [interp create -safe]
  $reader eval {
    set cells {}
    set named {}
    set statements 0
    proc unknown {args} {}
    proc get_cells {args} {
      lappend ::cells [lindex $args end]
      return "cell:[expr {[llength $::cells] - 1}]"
    }
    proc set_false_path {args} {
      if {[lindex $args 0] ne "-hold" || [lindex $args 1] ne "-to" || [llength $args] != 3} {
        return
      }
      incr ::statements
      foreach token [lindex $args 2] {
        if {![regexp {^cell:([0-9]+)$} $token -> index]} {
          error "the hold exception names '$token', which is not a cell"
        }
        lappend ::named [lindex $::cells $index]
      }
    }
  }
  $reader eval $text
  set named [lsort -unique [$reader eval {set named}]]
  set statements [$reader eval {set statements}]
  interp delete $reader
  if {$statements == 0 || [llength $named] == 0} {
    fail "no set_false_path -hold -to statement with registers in $written"
  }

  # The exception and the SDC's list must name the same registers
  set listed [lsort -unique [lmap cell $outside {get_full_name $cell}]]
  set missing {}
  set extra {}
  foreach name $listed {
    if {[lsearch -sorted -exact $named $name] < 0} {
      lappend missing $name
    }
  }
  foreach name $named {
    if {[lsearch -sorted -exact $listed $name] < 0} {
      lappend extra $name
    }
  }
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fail "the exception names [llength $named] registers and the list 'outside' [llength $listed]\
      (first only listed: [lindex $missing 0], first only in the exception: [lindex $extra 0])"
  }

  # Chains
  set on_chain {}
  set rows {}
  set failures {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend failures "chain $chain: no port scan_in\[$chain\]"
      lappend rows [list $chain - "no port scan_in\[$chain\]"]
      continue
    }
    set net [$port getNet]
    set length 0
    set first ""
    set last scan_in\[$chain\]
    set problem ""
    while {1} {
      set next [continuations $net]
      if {[llength $next] != 1} {
        set problem [expr {[llength $next] ? "forks" : "ends"}]
        set problem "$problem after [plain $last] without reaching scan_out\[$chain\]"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} {
          set problem "reaches port $object"
        }
        break
      }
      set name [plain [$object getName]]
      if {[dict exists $on_chain $name]} {
        set problem "meets $name again"
        break
      }
      incr length
      dict set on_chain $name [list $chain $length]
      if {$first eq ""} {
        set first $name
      }
      set last $name
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      }
      set net [$output getNet]
    }
    if {$problem ne ""} {
      lappend failures "chain $chain: $problem"
      lappend rows [list $chain - $problem]
    } else {
      lappend rows [list $chain $length "$first .. $last"]
    }
  }

  # Registers of the exception
  set kinds {}
  set unresolved {}
  set caught {}
  foreach name $named {
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      lappend unresolved $name
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    dict incr kinds [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[dict exists $on_chain $name]} {
      lassign [dict get $on_chain $name] chain position
      set entry "$name (chain $chain, register $position)"
      if {$name eq [plain $planted]} {
        set caught [linsert $caught 0 $entry]
      } else {
        lappend caught $entry
      }
    }
  }
  if {[llength $unresolved] > 0} {
    lappend failures "[llength $unresolved] registers of the exception are not in the database, first [lindex $unresolved 0]"
  }
  if {[llength $caught] > 0} {
    lappend failures "registers on a chain named by set_false_path -hold -to: [llength $caught],\
      [join [lrange $caught 0 9] {, }][expr {[llength $caught] > 10 ? ", ..." : ""}]"
  }

  # Report
  puts "Database $database, constraints constraints/capture.sdc"
  puts "Registers named by set_false_path -hold -to: [llength $named], in $statements [expr {$statements == 1 ? "statement" : "statements"}]"
  foreach {master count} [lsort -stride 2 -index 0 $kinds] {
    puts [format "  %-26s %6d" $master $count]
  }
  puts [format "%5s %8s  %s" chain length "first .. last register"]
  foreach row $rows {
    puts [format "%5d %8s  %s" {*}$row]
  }
  puts "Registers on chains: [dict size $on_chain]"
  set off_chain 0
  set tied_off 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $on_chain [plain [$inst getName]]]} {
      incr off_chain
      if {[clock_tied_off $inst]} {
        incr tied_off
      }
    }
  }
  puts "Scan registers on no chain: $off_chain[expr {$off_chain ? ", $tied_off of them with a tied-off clock" : ""}]"
  foreach failure $failures {
    puts "CAPTURE OUTSIDE FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "CAPTURE OUTSIDE PASS"
} message]} {
  fail "error: $message"
}
exit 0
