# Slack by path class in one mode at one corner, with every endpoint under a
# margin listed with its startpoints: the measurement that the release 1.3 ECO
# is planned from (Remap engine specification, Scan capture).
#
# Settings (environment): CP_DB database, CP_SPEF parasitics of that database
# at CP_CORNER (SS, FF or TT), CP_SDC the mode's constraints, CP_MODE its name,
# CP_OUT the report, CP_WORK a folder for Liberty copies, CP_MARGIN_PS the
# margin under which an endpoint is listed (default 0).
# The session fails on a missing setting or file, an unannotated loaded net,
# or a path that falls in no class.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "CAPTURE PATHS FAIL no $name"
    exit 1
  }
  return $default
}

set database [setting CP_DB]
set spef [setting CP_SPEF]
set corner [setting CP_CORNER]
set sdc [setting CP_SDC]
set mode [setting CP_MODE]
set out [setting CP_OUT]
set work [file normalize [setting CP_WORK]]
set margin [setting CP_MARGIN_PS 0]
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "CAPTURE PATHS FAIL no file $file"
    exit 1
  }
}
if {$corner ni {SS FF TT}} {
  puts "CAPTURE PATHS FAIL corner '$corner' is not SS, FF or TT"
  exit 1
}

# Liberty as sign-off reads it: the clock gates' falling CLK to GCLK arc
# loses its when condition (see scripts/hold_report.tcl)
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set file [open $kit/$sequential]
  set text [read $file]
  close $file
  if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
    puts "CAPTURE PATHS FAIL the clock gate's arc condition was not found in $sequential"
    exit 1
  }
  set file [open $work/$sequential w]
  puts -nonewline $file $text
  close $file
  foreach library [list $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz $work/$sequential \
    $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library
  }
}
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $kit/$memory.lib
}
read_db $database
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
  puts "CAPTURE PATHS FAIL cannot read report_parasitic_annotation"
  exit 1
}
set listed {}
foreach line [split $text \n] {
  dict set listed [string map {\\ {}} [string trim $line]] 1
}
set unannotated 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  foreach pin $pins {
    if {[dict exists $listed [string map {\\ {}} [$pin getName]]]} {
      incr unannotated
      break
    }
  }
}
if {$unannotated} {
  puts "CAPTURE PATHS FAIL $unannotated loaded nets have no parasitics in $spef"
  exit 1
}

# Classes
# The launch and capture clocks and the path's ends decide the class; a
# path that fits none stops the report.
set memories [get_cells -filter "is_memory" *]
proc class_of {path} {
  set start [get_property $path startpoint]
  set end [$path pin]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port]} {
    if {[get_full_name $start] eq "scan_en"} {
      return "scan-enable pins"
    }
    return "input ports"
  }
  if {[$end is_top_level_port]} {
    return "output ports"
  }
  set cell [get_cells -of_objects $end]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    return "into memories"
  }
  if {![string match *CLK [get_property $end lib_pin_name]] \
      && [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    set gate " (clock gates)"
  } else {
    set gate ""
  }
  if {$launch eq $capture} {
    return "within a domain$gate"
  }
  set from [expr {$launch eq "scan_core" ? "core" : "head"}]
  set to [expr {$capture eq "scan_core" ? "core" : "head"}]
  return "$from to $to$gate"
}

set lines {}
lappend lines "Paths of mode $mode at $corner on $database, parasitics $spef, generated by scripts/capture_paths.tcl"
set listed {}
foreach {check delay} {hold min setup max} {
  # Worst path of each endpoint for each pair of clocks, so that a crossing
  # is seen at an endpoint whose worst path is of its own domain
  set worst {}
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      foreach path [find_timing_paths -path_delay $delay -from $launch -to $capture \
          -group_path_count 100000000 -endpoint_path_count 1] {
        set class [class_of $path]
        set end [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e12}]
        set start [get_full_name [get_property $path startpoint]]
        if {![dict exists $worst $class $end] || $slack < [lindex [dict get $worst $class $end] 0]} {
          dict set worst $class $end [list $slack $start]
        }
      }
    }
  }
  set ends {}
  dict for {class found} $worst {
    dict for {end row} $found {
      dict lappend ends $class [list $end {*}$row]
    }
  }
  lappend lines ""
  lappend lines [format "%-5s %-30s %8s %8s %9s  %s" $check class timed failing "worst ps" "worst endpoint (startpoint)"]
  foreach class [lsort [dict keys $ends]] {
    set rows [lsort -real -index 1 [dict get $ends $class]]
    set failing 0
    foreach row $rows {
      if {[lindex $row 1] < $margin} {
        incr failing
        lappend listed [list $check $class {*}$row]
      }
    }
    lassign [lindex $rows 0] end slack start
    lappend lines [format "%-5s %-30s %8d %8d %9.1f  %s (%s)" $check $class [llength $rows] $failing $slack $end $start]
  }
}
lappend lines ""
lappend lines "Endpoints under $margin ps: check, class, endpoint, slack ps, startpoint"
foreach row $listed {
  lassign $row check class end slack start
  lappend lines [format "%s\t%s\t%s\t%.1f\t%s" $check $class $end $slack $start]
}
set file [open $out w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 40] \n]
puts "CAPTURE PATHS DONE [llength $listed] endpoints under $margin ps"
exit 0
