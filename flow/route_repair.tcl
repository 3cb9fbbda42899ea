# Routing repair on the spares stage's database: the nets of REPAIR_NETS
# routed again from a global route, with every other net held

set root [pwd]
set start [clock seconds]

# Procedures of the timing ECO, taken from its script as they stand there
set script [file normalize flow/eco.tcl]
set in [open $script]
set command ""
foreach line [split [read $in] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^(proc |set (libraries|modes|limit_share) )} $command]} {
      eval $command
    }
    set command ""
  }
}
close $in
source [file join $root flow/free_sites.tcl]
set eco_unwired 1
set eco_cells {}

read_corner SS
read_db $::env(REPAIR_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
hold_setup $block
fs_init $block

# Nets to route again
set names {}
set in [open $::env(REPAIR_NETS)]
foreach line [split [read $in] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend names [lindex $line 0]
  }
}
close $in
if {![llength $names]} {
  error "route_repair: no net in $::env(REPAIR_NETS)"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_repair: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Routing
global_route -allow_congestion
route_changes $block repair
elapsed "routing"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file rootname $::env(REPAIR_START)].sdc $::env(RESULTS_DIR)/5_route.sdc
puts "route_repair: [llength $names] nets routed again ([join $names])"
