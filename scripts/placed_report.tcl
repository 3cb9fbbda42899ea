# Placed timing by clock at both corners, cells by unit, and a picture of the placement

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
load_design $stage.odb [expr {$stage eq "3_3_place_gp" ? "2_floorplan.sdc" : "$stage.sdc"}]
estimate_parasitics -placement

set report [open $::env(REPORT) w]
puts $report "Placed timing of $stage, estimated wires, slow corner setup and fast corner hold (ps)"
puts $report "Worst slack of paths captured by each clock, crossings' max-delay paths included,"
puts $report "and the worst of the clock's own path group"
puts $report [format "%-10s %10s %10s %12s %10s" clock setup own_group setup_tns hold]
proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
}
foreach clock {clk_core clk_h0 clk_h1 clk_h2 clk_h3} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  set setup [worst [find_timing_paths -path_delay max -to [get_clocks $clock] -corner slow]]
  set own [worst [find_timing_paths -path_delay max -path_group $clock -corner slow]]
  set hold [worst [find_timing_paths -path_delay min -to [get_clocks $clock] -corner fast]]
  puts $report [format "%-10s %10s %10s %12.1f %10s" $clock $setup $own $total $hold]
}

# Cells by unit, by the top-level instance in their names
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slvt 0
set cells 0
set count {}
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit] || [string first . [$inst getName]] < 0} {
    set unit (flow)
  }
  dict incr count $unit
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {![dict exists $cell_area $unit]} {
    dict set cell_area $unit 0.0
  }
  dict set cell_area $unit [expr {[dict get $cell_area $unit] + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report "\nCells by unit: registers keep their unit's name, synthesized gates and\nplacement buffers have none"
foreach unit [lsort [dict keys $count]] {
  puts $report [format "%-12s %7d %10.1f um2" $unit [dict get $count $unit] [dict get $cell_area $unit]]
}
puts $report [format "%-12s %7d, SLVT %.1f%%" total $cells [expr {100.0 * $slvt / $cells}]]

puts $report "\nWorst setup path at the slow corner"
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $::env(REPORT)

# Picture: registers and macros coloured by unit (the gates have no unit's name)
if {[info exists ::env(IMAGE)]} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  set colours {u_head0 0 u_head1 1 u_head2 2 u_head3 3 u_seq 4 u_copy 5 u_leases 6}
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $colours $unit]} {
      gui::highlight_inst [$inst getName] [dict get $colours $unit]
    } elseif {[string match u_* $unit] && [string first . [$inst getName]] > 0} {
      gui::highlight_inst [$inst getName] 7
    }
  }
  set die [$block getDieArea]
  set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  save_image -area $area -width 640 $::env(IMAGE)
  set report [open $::env(REPORT) a]
  puts $report "\nPicture $::env(IMAGE): head 0 green, head 1 yellow, head 2 cyan, head 3 magenta,"
  puts $report "sequencer red, copy engine dark green, lease store purple, other core units blue"
  close $report
}
