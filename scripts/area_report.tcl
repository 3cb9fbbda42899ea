# Utilization, SLVT share and hold buffers

set hold_limit 10.0
set slvt_limit 32.0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_DB ""]
if {$database eq "" || ![file exists $database]} {
  puts "AREA REPORT FAIL no database (CHECK_DB)"
  exit 1
}
set database [file normalize $database]
source [file join [file dirname [info script]] tie_off.tcl]
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

proc flavor {master} {
  switch -glob [$master getName] {
    *_SL { return SLVT }
    *_L { return LVT }
    *_R { return RVT }
  }
  return other
}

# Areas
# Fill, decap and tap cells are left out of the standard cells. Free spare
# cells are counted apart, so every figure of the function leaves them out.
# A used spare carries function and is counted with the standard cells.
set cell_area 0.0
set macro_area 0.0
set cells 0
set flavors [dict create RVT 0 LVT 0 SLVT 0 other 0]
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
set spare_flavors [dict create RVT 0 LVT 0 SLVT 0 other 0]
set used_area 0.0
set used_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [$master isEndCap] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {![spare_used $inst]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
      dict incr spare_flavors [flavor $master]
      continue
    }
    set used_area [expr {$used_area + $area}]
    incr used_count
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  dict incr flavors [flavor $master]

  # The resizer names the buffers of its hold repair hold<N>, the timing ECO
  # its delay cells eco_hold_<N> and the capture stage its delay cells
  # capture_hold_<N>.
  if {[regexp {^(hold[0-9]+|eco_hold_[0-9]+|capture_hold_[0-9]+)$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$cells == 0 || $core_area == 0} {
  puts "AREA REPORT FAIL the database has no cells or no core"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt [dict get $flavors SLVT]
set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]

# Hold buffers that the flow's logs report
set logs [setting CHECK_LOGS ""]
if {$logs eq ""} {
  set folder [file dirname $database]
  set logs [regsub {/results/} $folder {/logs/}]/*.log
}
set logged 0
set repairs 0
foreach log [glob -nocomplain {*}$logs] {
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {RSZ-0032\] Inserted ([0-9]+) hold buffers} $line -> count]} {
      incr logged $count
    }
    if {[regexp {Inserted [0-9]+ hold buffers|No hold violations found|endpoints with hold violations} $line]} {
      incr repairs
    }
  }
  close $file
}
if {$logged > 0 && $hold_count == 0} {
  lappend failures "the logs report $logged hold buffers, but no instance is named hold<N>"
}

# Before hold repair the share means nothing, so a database whose logs show
# no hold repair fails.
if {$repairs == 0} {
  lappend failures "no hold repair in the logs ($logs)"
}

# Report
puts [format "Standard cells  %9.1f um2  %6d cells" $cell_area $cells]
puts [format "Macros          %9.1f um2" $macro_area]
puts [format "Core            %9.1f um2" $core_area]
puts [format "Utilization     %9.1f %%   (standard cells and macros over the core)" $utilization]
set shares {}
foreach vt {RVT LVT SLVT other} {
  set count [dict get $flavors $vt]
  if {$count > 0 || $vt ne "other"} {
    lappend shares [format "%s %d (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
  }
}
puts "Cells by Vt     [join $shares {, }]"
set result [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
puts [format "SLVT cells      %9d     %.1f %% of cells, limit %.0f %%, %s" $slvt $slvt_share $slvt_limit $result]
if {$result ne "pass"} {
  lappend failures "SLVT share"
}
set result [expr {$hold_share < $hold_limit ? "pass" : "FAIL"}]
puts [format "Hold buffers    %9d     %.1f um2, %.2f %% of standard-cell area, limit %.0f %%, %s" \
  $hold_count $hold_area $hold_share $hold_limit $result]
puts "                (instances named hold<N>, eco_hold_<N> or capture_hold_<N>; the logs report $logged inserted)"
if {$result ne "pass"} {
  lappend failures "hold buffers are [format %.2f $hold_share] % of standard-cell area"
}

# Spares, apart from every figure above
set spare_vt ""
dict for {vt count} $spare_flavors {
  if {$count > 0} {
    append spare_vt ", $vt $count"
  }
}
puts [format "Spare cells     %9.1f um2  %6d cells%s, %.2f points of utilization (not in the figures above)" \
  $spare_area $spare_count $spare_vt [expr {100.0 * $spare_area / $core_area}]]

# Printed only when a spare is used, so a database with every spare free
# reports as it did before the rule
if {$used_count > 0} {
  puts [format "Used spares     %9.2f um2  %6d cells, counted with the function in the figures above" $used_area $used_count]
}
foreach failure $failures {
  puts "miss: $failure"
}
if {[llength $failures] > 0} {
  puts "AREA REPORT FAIL"
  exit 1
}
puts "AREA REPORT PASS"
