# Hold slack by mode, corner and path class, and the hold-buffer share

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] tie_off.tcl]
set database [setting HOLD_DB ""]
set parasitics [setting HOLD_PARASITICS build/signoff/rme/parasitics]
set work [file normalize [setting HOLD_WORK build/checks/hold_report]]
set report [setting HOLD_REPORT build/checks/hold_report.txt]
set modes [concat {*}[lmap mode [setting HOLD_MODES {func shift}] {list $mode constraints/$mode.sdc}]]

# Limits
# A margin or a lower budget can only tighten the specification's bars.
set margin [setting HOLD_MARGIN_PS 0]
set budget [setting HOLD_BUDGET_PCT 10.0]
if {![string is double -strict $margin] || $margin < 0} {
  puts "HOLD REPORT FAIL HOLD_MARGIN_PS must be 0 or more, not '$margin'"
  exit 1
}
if {![string is double -strict $budget] || $budget > 10.0} {
  puts "HOLD REPORT FAIL HOLD_BUDGET_PCT must be 10 or less, not '$budget'"
  exit 1
}

# Hold path classes of one mode at one corner, in a session of their own
if {[info exists ::env(HOLD_SESSION)]} {
  lassign $::env(HOLD_SESSION) mode corner sdc spef libraries result
  if {[catch {
    suppress_message STA 1212
    foreach library $libraries {
      read_liberty $library
    }
    read_db $database

    # The SDC places its port delays at the mean clock arrival, so the
    # parasitics are read before it. Once an SDC has asked for an arrival the
    # timer keeps each net's reduced model, so they are read again after it.
    read_spef $spef
    set ::clock_tree_built 1
    source $sdc
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    read_spef $spef

    # Loaded nets without parasitics
    # A net with one pin (an unread input, a dummy load of the clock tree) is
    # listed by the timer too, and is left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found [0-9]+} $text] != 2} {
      error "cannot read report_parasitic_annotation"
    }
    set listed {}
    foreach line [split $text \n] {
      dict set listed [string map {\\ {}} [string trim $line]] 1
    }
    set unannotated {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set pins [concat [$net getITerms] [$net getBTerms]]
      if {[llength $pins] < 2} continue
      foreach pin $pins {
        if {[dict exists $listed [string map {\\ {}} [$pin getName]]]} {
          lappend unannotated [$net getName]
          break
        }
      }
    }

    # Worst path of every min-delay check
    set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
    set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
    set worst_end [get_full_name [$path pin]]
    set worst_start [get_full_name [get_property $path startpoint]]
    set failing {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000000 -endpoint_path_count 1] {
      dict set failing [get_full_name [$path pin]] 1
    }

    # Classes
    set memories [get_cells -filter "is_memory" *]
    set memory_inputs [get_pins -of_objects $memories -filter "direction == input"]
    set memory_inputs [lmap pin $memory_inputs {
      if {[string match *clk [get_property $pin lib_pin_name]]} continue
      set pin
    }]
    set scan_pins [get_pins */SI]
    set tied_scan 0
    foreach pin $scan_pins {
      if {[clock_tied_off [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
        incr tied_scan
      }
    }
    set classes [list \
      "SRAM inputs" [list [list -to $memory_inputs]] \
      "scan hops" [list [list -from [all_registers -clock_pins] -to $scan_pins]] \
      "scan_in ports" [list [list -from [get_ports scan_in*] -to $scan_pins]] \
      "input ports" [list [list -from [all_inputs -no_clocks]]] \
      "output ports" [list [list -to [all_outputs]]]]
    set clocks [all_clocks]
    set pairs {}
    foreach launch $clocks {
      foreach capture $clocks {
        if {$launch ne $capture} {
          lappend pairs [list -from $launch -to $capture]
        }
      }
    }
    lappend classes "between domains" $pairs

    set rows {}
    foreach {class queries} $classes {
      set ends {}
      foreach query $queries {
        foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$query] {
          set end [get_full_name [$path pin]]
          set slack [expr {[$path slack] * 1e12}]
          if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
            dict set ends $end [list $slack [get_full_name [get_property $path startpoint]]]
          }
        }
      }
      set row [dict create timed [dict size $ends] failing 0 slack "" end "" start ""]
      dict for {end found} $ends {
        lassign $found slack start
        if {$slack < $margin} {
          dict incr row failing
        }
        if {[dict get $row slack] eq "" || $slack < [dict get $row slack]} {
          dict set row slack $slack
          dict set row end $end
          dict set row start $start
        }
      }
      dict set rows $class $row
    }

    set file [open $result w]
    puts $file [dict create worst $worst end $worst_end start $worst_start failing [dict size $failing] \
      unannotated $unannotated scan_pins [expr {[llength $scan_pins] - $tied_scan}] tied_scan $tied_scan classes $rows]
    close $file
  } message]} {
    puts "HOLD SESSION ERROR $mode $corner: $message"
    exit 1
  }
  exit 0
}

if {$database eq "" || ![file exists $database]} {
  puts "HOLD REPORT FAIL no database (HOLD_DB)"
  exit 1
}
set given_database $database
set database [file normalize $database]
set ::env(HOLD_DB) $database
file mkdir $work
set failures {}
set unmeasured {}

# Hold buffers
# Fill, decap and tap cells are left out of the standard cells, and so are the
# free spare cells, which would make the share look smaller. A used spare
# carries function, so it is counted with the standard cells. The resizer
# names its hold buffers hold<N>, the timing ECO its delay cells eco_hold_<N>
# and the capture stage its delay cells capture_hold_<N>.
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
set used_area 0.0
set used_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[string match spare_* [$inst getName]]} {
    if {![spare_used $inst]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
      continue
    }
    set used_area [expr {$used_area + $area}]
    incr used_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+|capture_hold_[0-9]+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  puts "HOLD REPORT FAIL the database has no standard cells"
  exit 1
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set budget_result [expr {$hold_share < $budget ? "pass" : "FAIL"}]
if {$budget_result ne "pass"} {
  lappend failures [format "hold buffers are %.2f %% of standard-cell area, limit %.1f %%" $hold_share $budget]
}
set standard_line [format "Standard cells %.1f um2, hold buffers %d cells and %.1f um2 (%.2f %%), limit %.1f %%: %s" \
  $cell_area $hold_count $hold_area $hold_share $budget $budget_result]
set spare_lines [list [format "Spare cells %d cells and %.1f um2, left out of the standard cells and the hold buffers" \
  $spare_count $spare_area]]

# The used spares' line and figures appear only when a spare is used, so a
# database with every spare free reports as it did before the rule.
if {$used_count > 0} {
  lappend spare_lines [format "Used spares %d cells and %.2f um2, counted with the function" $used_count $used_area]
}

# Counts alone, without timing, for a database without parasitics of its
# own. The last line gives every figure in full, to be compared.
if {[setting HOLD_COUNT_ONLY 0]} {
  set lines [list "Hold-buffer count of $given_database, generated by scripts/hold_report.tcl" $standard_line {*}$spare_lines]
  set counted [format "Counted: standard cells %d %.4f um2, hold buffers %d %.4f um2, spare cells %d %.4f um2" \
    $cell_count $cell_area $hold_count $hold_area $spare_count $spare_area]
  if {$used_count > 0} {
    append counted [format ", used spares %d %.4f um2" $used_count $used_area]
  }
  lappend lines $counted
  foreach failure $failures {
    lappend lines "miss: $failure"
  }
  lappend lines [expr {[llength $failures] ? "HOLD COUNT FAIL" : "HOLD COUNT PASS"}]
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  exit [expr {[llength $failures] > 0}]
}

# Liberty as sign-off reads it
# The clock gates' falling CLK to GCLK arc has a when condition that disables
# the default arc under case analysis, so a gate held open would pass no rising
# edge. Sign-off times without that condition, and so do we.
file mkdir $work/liberty
proc corner_libraries {corner} {
  set kit $::platform/lib/NLDM
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set file [open $kit/$sequential]
    set text [read $file]
    close $file
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set file [open $::work/liberty/$sequential w]
      puts -nonewline $file $text
      close $file
      set sequential $::work/liberty/$sequential
    } else {
      set sequential $kit/$sequential
    }
    lappend libraries \
      $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $sequential \
      $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
    lappend libraries $kit/$memory.lib
  }
  return $libraries
}

# Corners
# Sign-off writes one SPEF for each corner that it times. Slow and fast are
# required, typical is reported when its SPEF is there.
set corners {}
set libraries {}
foreach corner {SS FF TT} {
  set spef [file normalize $parasitics/$corner.spef]
  if {[file exists $spef]} {
    lappend corners $corner $spef
    dict set libraries $corner [corner_libraries $corner]
  } elseif {$corner eq "TT"} {
    lappend unmeasured "the typical corner: no $spef"
  } else {
    lappend failures "no parasitics for $corner at $spef"
  }
}

# Sessions, at most four at a time
set sessions {}
foreach {mode sdc} $modes {
  foreach {corner spef} $corners {
    lappend sessions [list $mode $corner $sdc $spef]
  }
}
set jobs [expr {min(4, max(1, int([setting HOLD_JOBS 4])))}]
set results {}
for {set first 0} {$first < [llength $sessions]} {incr first $jobs} {
  set running {}
  foreach session [lrange $sessions $first [expr {$first + $jobs - 1}]] {
    lassign $session mode corner sdc spef
    set result $work/${mode}_$corner.result
    set log $work/${mode}_$corner.log
    file delete $result
    set ::env(HOLD_SESSION) [list $mode $corner $sdc $spef [dict get $libraries $corner] $result]
    lappend running [list $mode $corner $result $log \
      [open |[list openroad -no_splash -no_init -threads 1 -exit [info script] >& $log] w]]
  }
  unset ::env(HOLD_SESSION)
  foreach job $running {
    lassign $job mode corner result log channel
    if {[catch {close $channel}] || ![file exists $result]} {
      lappend failures "session $mode $corner stopped, see $log"
      continue
    }
    set file [open $result]
    dict set results "$mode $corner" [read $file]
    close $file
  }
}

# Report
proc ps {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}
set lines {}
lappend lines "Hold report of $given_database"
lappend lines "Parasitics from $parasitics, generated by scripts/hold_report.tcl"
lappend lines $standard_line {*}$spare_lines
lappend lines [format "Hold slack at least %s ps in every mode and corner" $margin]
lappend lines ""
lappend lines [format "%-7s %-6s %6s %9s %8s %7s %9s %8s %7s  %s" \
  mode corner buffers "area um2" "share %" budget "hold ps" failing slack "worst endpoint (startpoint)"]
set mismatched {}
foreach {mode sdc} $modes {
  foreach {corner spef} $corners {
    if {![dict exists $results "$mode $corner"]} {
      lappend lines [format "%-7s %-6s %6d %9.1f %8.2f %7s %9s %8s %7s  %s" \
        $mode $corner $hold_count $hold_area $hold_share $budget_result - - FAIL "not timed"]
      continue
    }
    set found [dict get $results "$mode $corner"]
    set slack_result [expr {[dict get $found worst] >= $margin ? "pass" : "FAIL"}]
    if {$slack_result ne "pass"} {
      set count [dict get $found failing]
      lappend failures [format "%s %s hold slack %.1f ps on %d %s, worst at %s" $mode $corner [dict get $found worst] \
        $count [expr {$count == 1 ? "endpoint" : "endpoints"}] [dict get $found end]]
    }

    # Slack on parasitics of another database is no verdict, so the row fails.
    set unannotated [dict get $found unannotated]
    if {[llength $unannotated] > 0} {
      set slack_result FAIL
      if {![dict exists $mismatched $spef]} {
        dict set mismatched $spef 1
        lappend failures "[llength $unannotated] loaded nets have no parasitics in $spef\
          (first [lindex $unannotated 0]), so it is not of this database"
      }
    }
    lappend lines [format "%-7s %-6s %6d %9.1f %8.2f %7s %9s %8d %7s  %s (%s)" \
      $mode $corner $hold_count $hold_area $hold_share $budget_result [ps [dict get $found worst]] \
      [dict get $found failing] $slack_result [dict get $found end] [dict get $found start]]
  }
}

lappend lines ""
lappend lines "Worst hold slack by path class (endpoints timed, endpoints under the margin)"
lappend lines [format "%-7s %-6s %-16s %7s %7s %9s  %s" mode corner class timed failing "hold ps" "endpoint (startpoint)"]
foreach {mode sdc} $modes {
  foreach {corner spef} $corners {
    if {![dict exists $results "$mode $corner"]} continue
    dict for {class row} [dict get $results "$mode $corner" classes] {
      set where [expr {[dict get $row end] eq "" ? "none timed" : "[dict get $row end] ([dict get $row start])"}]
      lappend lines [format "%-7s %-6s %-16s %7d %7d %9s  %s" $mode $corner $class \
        [dict get $row timed] [dict get $row failing] [ps [dict get $row slack]] $where]
    }
  }
}

# What the figures leave out
set pins ""
set tied ""
dict for {key found} $results {
  if {[dict get $found tied_scan] > 0} {
    append tied " [lindex $key 0] [lindex $key 1]: [dict get $found tied_scan];"
  }
  set timed 0
  foreach class {"scan hops" "scan_in ports"} {
    incr timed [dict get $found classes $class timed]
  }
  if {$timed < [dict get $found scan_pins]} {
    append pins " [lindex $key 0] [lindex $key 1]: [expr {[dict get $found scan_pins] - $timed}];"
  }
}
if {$pins ne ""} {
  lappend unmeasured "scan-in pins without a hold check (excepted by the mode's SDC):[string trimright $pins {;}]"
}
if {$tied ne ""} {
  lappend unmeasured "scan-in pins of registers whose clock is tied off, which have no hold check:[string trimright $tied {;}]"
}
if {[dict exists $modes capture]} {
  lappend unmeasured "hold between the domain register sets in func and shift, which their SDCs declare false (capture times them)" \
    "hold into the registers outside the scan chains in capture, which its SDC declares false"
} else {
  lappend unmeasured "hold between the domain register sets, which both SDCs declare false (only paths that the exceptions leave, such as SRAM pins and ports, are timed between domains)"
}
lappend unmeasured \
  "hold repair by resizing or by cells not named hold<N>, eco_hold_<N> or capture_hold_<N>, which the buffer count cannot see" \
  "which mode or corner needed each hold buffer: the share is of the one database, so it is the same in every row" \
  "whether the SPEF matches the routing: the report checks only that every loaded net is annotated" \
  "SRAM timing beyond the memories' typical-only views: slacks at SRAM pins are estimates"
lappend lines ""
lappend lines "A scan_in port is counted among the input ports as well. Every min-delay check (hold, removal, clock gating) counts."
lappend lines "Not measured:"
foreach item $unmeasured {
  lappend lines "  $item"
}
foreach failure $failures {
  lappend lines "miss: $failure"
}
lappend lines [expr {[llength $failures] ? "HOLD REPORT FAIL" : "HOLD REPORT PASS"}]

file mkdir [file dirname $report]
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
exit [expr {[llength $failures] > 0}]
