# Clock skew and insertion delay per domain, mode and corner

set skew_limit 80.0
set insertion_limit 350.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] tie_off.tcl]
set database [setting CHECK_DB ""]
set work [file normalize [setting CHECK_WORK build/checks/clock_report]]
set modes [list \
  func [setting CHECK_SDC_FUNC constraints/func.sdc] [setting CHECK_CLOCKS_FUNC "clk_core clk_h0 clk_h1 clk_h2 clk_h3"] \
  shift [setting CHECK_SDC_SHIFT constraints/shift.sdc] [setting CHECK_CLOCKS_SHIFT "scan_core scan_h0 scan_h1 scan_h2 scan_h3"]]

# Liberty of one corner: every threshold voltage, and the memories' only view
proc read_corner {corner} {
  set lib $::platform/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
      asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $lib/$file
    }
  }
  foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $lib/$memory.lib
  }
}

# Tree of a clock pin: the clock multiplexer that it hangs below
proc tree_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set inst [$driver getInst]
    if {[regexp {u_clk_mux_(core|h[0-3])} [$inst getName] -> tree]} {
      return $tree
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "other"
    }
  }
  return "other"
}

# One mode at one corner, in a session of its own
if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) mode corner sdc clocks spef
  read_corner $corner
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source [setting CHECK_RC_TCL $platform/setRC.tcl]
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # OpenSTA passes no edge through a clock gate whose test enable is held at 1,
  # so the shift mode is measured with scan_en free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }

  # Sinks: register clock pins, and every memory pin that a clock reaches
  set sinks [all_registers -clock_pins]
  foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend sinks $pin
        }
      }
    }
  }

  set groups {}
  set unclocked 0
  set several 0
  set untimed 0
  set tied 0
  foreach pin [lsort -unique $sinks] {
    set instance [get_cells -of_objects $pin]
    set master [get_property $instance ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set edge [expr {[regexp {^(DFFL|SDFL|DLL)} $master] ? "fall" : "rise"}]
    set iterm [sta::sta_to_db_pin $pin]
    set macro [expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : 0}]

    # A register whose clock pin is tied off (an unused spare) is no sink.
    if {!$macro && [clock_tied_off [$iterm getInst]]} {
      incr tied
      continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] == 0} {
      incr unclocked
      continue
    }
    if {[llength $pin_clocks] > 1} {
      incr several
      continue
    }
    set clock [lindex $pin_clocks 0]
    set clock_name [get_full_name $clock]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr untimed
      continue
    }
    set latency [expr {$arrival - [$clock time $edge] * 1e12}]
    set keys [list $clock_name]
    if {$mode eq "shift"} {
      lappend keys "$clock_name/[tree_of $iterm]"
    }
    foreach key $keys {
      dict lappend groups $key [list $latency $macro]
    }
  }

  if {$unclocked + $several > 0} {
    puts "SESSION NOTE $mode $corner: $unclocked sinks without a clock and $several with several are left out"
  }
  if {$tied > 0} {
    puts "SESSION NOTE $mode $corner: $tied register clock pins are tied off and are no sinks"
  }
  if {$untimed > 0} {
    puts "SESSION UNTIMED $mode $corner: $untimed sinks have a clock but no arrival"
  }
  foreach clock $clocks {
    if {![dict exists $groups $clock]} {
      puts "SESSION ROW $mode $corner $clock 0 0 - - -"
    }
  }
  dict for {key members} $groups {
    set latencies {}
    set macros 0
    foreach member $members {
      lappend latencies [lindex $member 0]
      incr macros [lindex $member 1]
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    puts [format "SESSION ROW %s %s %s %d %d %.1f %.1f %.1f" $mode $corner $key [llength $latencies] $macros $low $high [expr {$high - $low}]]
  }
  exit 0
}

# Parasitics, once for every session
if {$database eq "" || ![file exists $database]} {
  puts "CLOCK REPORT FAIL no database (CHECK_DB)"
  exit 1
}
set database [file normalize $database]
set ::env(CHECK_DB) $database
file mkdir $work
set spefs [dict create SS [setting CHECK_SPEF_SS ""] FF [setting CHECK_SPEF_FF ""]]
set parasitics "given SPEF"
if {[dict get $spefs SS] eq "" || [dict get $spefs FF] eq ""} {
  read_db $database
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/extracted.spef
    set spefs [dict create SS $work/extracted.spef FF $work/extracted.spef]
    set parasitics "extracted from the routing (one RC corner)"
  } else {
    set spefs [dict create SS "" FF ""]
    set parasitics "estimated from placement"
  }
}

# Sessions
set rows {}
set failures {}
foreach {mode sdc clocks} $modes {
  if {![file exists $sdc]} {
    lappend failures "no constraints for $mode at $sdc"
    continue
  }
  foreach corner {SS FF} {
    set ::env(CHECK_SESSION) [list $mode $corner [file normalize $sdc] $clocks [dict get $spefs $corner]]
    set log $work/${mode}_$corner.log
    if {[catch {exec openroad -exit -no_init -threads 1 [info script] >& $log} error]} {
      lappend failures "session $mode $corner stopped, see $log"
    }
    set file [open $log]
    set found 0
    while {[gets $file line] >= 0} {
      if {[regexp {^SESSION ROW (.*)$} $line -> row]} {
        lappend rows $row
        incr found
      } elseif {[regexp {^SESSION NOTE (.*)$} $line -> note]} {
        puts "note: $note"
      } elseif {[regexp {^SESSION UNTIMED (.*)$} $line -> untimed]} {
        lappend failures $untimed
      }
    }
    close $file
    if {$found == 0} {
      lappend failures "session $mode $corner measured nothing, see $log"
    }
  }
  unset ::env(CHECK_SESSION)
}

# Table
# In shift every tree hangs from clk_scan, and the trees meet with their full
# insertion difference. Each tree is held to the limits, and the spread over
# all of them is shown for the hold budget only.
puts "Parasitics: $parasitics"
puts [format "%-6s %-6s %-16s %7s %7s %9s %9s %8s  %s" mode corner clock sinks macros "min ps" "max ps" "skew ps" result]
foreach row [lsort -index 0 [lsort -index 1 -decreasing [lsort -index 2 $rows]]] {
  lassign $row mode corner clock sinks macros low high skew
  if {$sinks == 0} {
    set result "FAIL no sinks"
    lappend failures "$mode $corner $clock has no sinks"
  } elseif {$mode eq "shift" && ![string match */* $clock]} {
    set result "spread between trees"
  } elseif {$skew >= $skew_limit || $high >= $insertion_limit} {
    set misses {}
    if {$skew >= $skew_limit} {
      lappend misses "skew"
    }
    if {$high >= $insertion_limit} {
      lappend misses "insertion"
    }
    set result "FAIL [join $misses { and }]"
    lappend failures "$mode $corner $clock: [join $misses { and }]"
  } else {
    set result pass
  }
  puts [format "%-6s %-6s %-16s %7d %7d %9s %9s %8s  %s" $mode $corner $clock $sinks $macros $low $high $skew $result]
}
set expected {}
lassign $modes - - func_clocks - - shift_clocks
foreach clock $func_clocks {
  lappend expected [list func $clock]
  set domain [regsub {^clk_} $clock {}]
  foreach scan_clock $shift_clocks {
    # A shift clock of one domain reaches only that domain's tree
    if {[regexp {^scan_(.*)$} $scan_clock -> own] && $own ne $domain} {
      continue
    }
    lappend expected [list shift $scan_clock/$domain]
  }
}
foreach item $expected {
  lassign $item mode clock
  foreach corner {SS FF} {
    set found 0
    foreach row $rows {
      if {[lrange $row 0 2] eq [list $mode $corner $clock]} {
        set found 1
      }
    }
    if {!$found} {
      lappend failures "$mode $corner $clock was not measured"
    }
  }
}
puts "Limits: skew under $skew_limit ps, insertion delay under $insertion_limit ps (latest arrival of the active edge at each sink)"
foreach failure [lsort -unique $failures] {
  puts "miss: $failure"
}
if {[llength $failures] > 0} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
