# Placement and clock tree of the layout case (openroad -exit)
# CASE_VARIANT: good, skewed (a delay chain ahead of one register's clock),
# hold (hold repair with a 150 ps margin) or slvt (most cells swapped to SLVT)

set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(CASE_WORK)
set variant $::env(CASE_VARIANT)
set here [file dirname [info script]]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach suffix {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${suffix}_1x_*.lef]
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*] {
  read_liberty $file
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $work/small_netlist.v
link_design rme
read_sdc $here/func.sdc

# Floorplan
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.84 57.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_ram -location {4.32 8.64} -orientation R0
place_macro -macro_name u_queue -location {40.0 8.64} -orientation R0
place_pins -hor_layers M4 -ver_layers M5

# Placement
source $platform/setRC.tcl
global_placement -density 0.5 -skip_io
detailed_placement

# Clock tree
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set_propagated_clock [all_clocks]
detailed_placement

# Deliberate faults
if {$variant eq "skewed"} {
  set sink [lindex [get_pins -of_objects [get_cells -filter "ref_name =~ DFF*"] -filter "name == CLK"] 0]
  for {set step 0} {$step < 8} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $sink -buffer_name skew_$step -net_name skew_net_$step
  }
  detailed_placement
}
if {$variant eq "hold"} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 150 -max_buffer_percent 100
  detailed_placement
}
if {$variant eq "slvt"} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*] {
    read_liberty $file
  }
  foreach cell [get_cells *] {
    if {[regexp {^(.*)_R$} [get_property $cell ref_name] -> base] && ![string match DFF* $base]} {
      replace_cell $cell ${base}_SL
    }
  }
}
if {$variant eq "good"} {
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 20
  detailed_placement
}

write_db $work/$variant.odb
