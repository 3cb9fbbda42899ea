# Release 1.2 functional ECO on release 1.1's final database: the error
# address log of the copy engine and the read of ECC_ERROR_ADDRESS

set root [pwd]
set start [clock seconds]
set block_start $::env(ERROR_LOG_START)
set cones $::env(ERROR_LOG_CONES)

# Procedures and settings of the timing ECO (corners, modes, held nets and
# the routing of changes), taken from its script as they stand there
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

# Changes are routed from a global route of the nets without wires, never
# by the incremental global route (see route_changes)
set eco_unwired 1

read_corner SS
read_db $block_start
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers

source $::env(FASTROUTE_TCL)
hold_setup $block

# 1.1's final database keeps no global-route guides, and the timing ECO's
# incremental routes need them for every net, so 1.1's guides are read back.
read_guides $::env(ERROR_LOG_GUIDES)

# Sites and the held wires over them, before any new cell
fs_init $block
set old_net_names {}
foreach net [$block getNets] {
  dict set old_net_names [$net getName] 1
}

# Names in the database escape the brackets of a bus bit
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "error_log: no instance $name in 1.1's database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# Nets that carry a signal of 1.1 at each parity: its own net and those behind
# buffers and inverters, with the places of their pins and their depth (a
# hold delay cell counts three levels)
proc tree {net} {
  global trees
  if {[info exists trees($net)]} {
    return $trees($net)
  }
  set found {}
  set work [list $net 0 0]
  while {[llength $work]} {
    set work [lassign $work current parity depth]
    set points {}
    foreach term [$current getITerms] {
      lassign [$term getAvgXY] ok x y
      if {$ok} {
        lappend points [list $x $y]
      }
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)} $master]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend work [$output getNet] [expr {[string match INV* $master] ? 1 - $parity : $parity}] \
        [expr {$depth + ([string match HB* $master] ? 3 : 1)}]
    }
    lappend found [list $current $parity $points $depth]
  }
  set trees($net) $found
  return $found
}

# Net of the tree at the parity nearest to a point, each level of buffers
# counting 20 um: a leaf of the reset tree lies four buffers (about 380 ps at
# SS) behind its root, which a trial's select read too late.
proc nearest {net parity x y {level_um 20}} {
  set best ""
  set distance 1e30
  set level [expr {$level_um * $::micron}]
  foreach entry [tree $net] {
    lassign $entry candidate candidate_parity points depth
    if {$candidate_parity != $parity} {
      continue
    }
    foreach point $points {
      lassign $point px py
      set d [expr {abs($px - $x) + abs($py - $y) + $depth * $level}]
      if {$d < $distance} {
        set distance $d
        set best [list $candidate $px $py]
      }
    }
  }
  return $best
}

# New cells
# Each entry: name, master, pins as {pin signal}. A signal is a new net by
# name, or a boundary {net parity} of 1.1's netlist.
set cells {}
set signals {}
proc new_cell {name master connections} {
  global cells
  dict set cells $name [list $master $connections]
}

# The recording logic: registers and cones of the new netlist
set in [open $cones]
set boundary {}
set rewired {}
set registers {}
set cone_cells {}
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    register {
      lappend registers [lindex $line 1]
    }
    cell {
      lappend cone_cells [lrange $line 1 3]
    }
    rewire {
      lassign $line kind register net
      lappend rewired $register $net
    }
    old {
      lassign $line kind net driver pin parity
      dict set boundary $net [list [[find_inst $driver] findITerm $pin] $parity]
    }
    new {}
    default {
      error "error_log: unexpected boundary of the cones: $line"
    }
  }
}
close $in

proc cone_net {net} {
  if {[dict exists $::boundary $net]} {
    lassign [dict get $::boundary $net] object parity
    if {[string match *dbITerm* $object]} {
      set object [$object getNet]
    }
    return [list boundary $object $parity]
  }
  regsub -all {[^0-9A-Za-z]+} $net _ tail
  return [list net eco_log_net[string trimright $tail _]]
}

foreach entry $cone_cells {
  lassign $entry name master pins
  set connections {}
  if {[lsearch -exact $registers $name] >= 0} {
    # Scan twin of the plain flop; SI and SE join in the stitching below
    regsub {^DFFHQN} $master SDFH master
    set cell_name $name
    dict unset pins CLK
  } else {
    regsub -all {[^0-9A-Za-z]+} $name _ tail
    set cell_name eco_log[string trimright $tail _]
  }
  dict for {pin net} $pins {
    lappend connections $pin [cone_net $net]
  }
  new_cell $cell_name $master $connections
}

# Registers of 1.1 with a new next state read the new cone at their D pin
set cut {}
foreach {register net} $rewired {
  lappend cut [[find_inst $register] findITerm D] [lindex [cone_net $net] 1]
}

# Places
# Each new cell moves to the mean of the pins it connects to, 1.1's pins
# fixed, with a boundary signal met at its nearest net of the right parity.
# The cells start at the middle of their fixed pins.
set fixed {}
set members {}
dict for {name entry} $cells {
  lassign $entry master connections
  foreach {pin signal} $connections {
    dict lappend members $signal $name
  }
}
foreach {term name} $cut {
  dict lappend fixed [list net $name] [center [$term getInst]]
}
proc other_points {name signal x y} {
  global members fixed place
  set points {}
  if {[lindex $signal 0] eq "boundary"} {
    lassign $signal kind net parity
    set found [nearest $net $parity $x $y]
    if {$found eq ""} {
      set found [nearest $net [expr {1 - $parity}] $x $y]
    }
    if {$found ne ""} {
      lappend points [lrange $found 1 2]
    }
  }
  if {[dict exists $fixed $signal]} {
    lappend points {*}[dict get $fixed $signal]
  }
  foreach other [dict get $members $signal] {
    if {$other ne $name && [info exists place($other)]} {
      lappend points $place($other)
    }
  }
  return $points
}
set die [$block getCoreArea]
dict for {name entry} $cells {
  set place($name) [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  dict for {name entry} $cells {
    lassign $entry master connections
    lassign $place($name) x y
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach {pin signal} $connections {
      foreach point [other_points $name $signal $x $y] {
        lassign $point px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
      }
    }
    if {$count} {
      set place($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Instances and nets
set new_nets {}
proc signal_net {name signal} {
  global new_nets place block
  if {[lindex $signal 0] eq "net"} {
    set net_name [lindex $signal 1]
    if {![dict exists $new_nets $net_name]} {
      # A net named like an instance reads as a clash in the written netlist
      set db_net_name $net_name
      if {[string match eco_read_* $net_name]} {
        append db_net_name _net
      }
      dict set new_nets $net_name [odb::dbNet_create $block $db_net_name]
    }
    return [dict get $new_nets $net_name]
  }
  lassign $signal kind net parity
  lassign $place($name) x y
  set found [nearest $net $parity $x $y]
  if {$found ne ""} {
    return [lindex $found 0]
  }

  # No net of that parity: an inverter beside the nearest net of the other
  set key inverted_[$net getName]
  if {![dict exists $new_nets $key]} {
    set source [lindex [nearest $net [expr {1 - $parity}] $x $y] 0]
    regsub -all {[^0-9A-Za-z]+} [$net getName] _ tail
    set inverter [odb::dbInst_create $block [$::db findMaster INVx1_ASAP7_75t_R] eco_log_invert_$tail]
    set output [odb::dbNet_create $block eco_log_invert_${tail}_net]
    [$inverter findITerm A] connect $source
    [$inverter findITerm Y] connect $output
    $inverter setLocation [expr {int($x)}] [expr {int($y)}]
    $inverter setPlacementStatus PLACED
    lappend ::created $inverter
    lappend ::touched $source
    dict set new_nets $key $output
  }
  return [dict get $new_nets $key]
}

set created {}
set touched {}
dict for {name entry} $cells {
  lassign $entry master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "error_log: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "error_log: $name could not be created"
  }
  foreach {pin signal} $connections {
    set net [signal_net $name $signal]
    [$inst findITerm $pin] connect $net
    if {[lindex $signal 0] eq "boundary"} {
      lappend touched $net
    }
  }
  lassign $place($name) x y
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  lappend created $inst
}

# Netlist writers give a net and an instance of one name the same
# identifier, which stops every reader of the written netlist.
proc check_clashes {block} {
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "error_log: [llength $clashes] names are both a net and an instance, among them [lrange $clashes 0 4]"
  }
}
check_clashes $block

# Each new cell goes to the free sites nearest its place, registers first
set placed_cost 0.0
foreach inst [lsort -command {apply {{a b} {
  expr {[[$b getMaster] isSequential] - [[$a getMaster] isSequential]}}}} $created] {
  lassign [center $inst] x y
  set placed_cost [expr {$placed_cost + [fs_place $inst $x $y]}]
}
puts [format "error_log: %d new cells on free sites, %.1f um of displacement and cover penalty" \
        [llength $created] $placed_cost]

# The cut: each register with a new next state reads its new cone
foreach {term name} $cut {
  lappend touched [$term getNet]
  $term disconnect
  $term connect [dict get $new_nets $name]
}
puts "error_log: [llength $created] cells added, [llength $registers] registers, [expr {[llength $cut] / 2}] registers of 1.1 on a new next state"

# Clocks
# Each new register hangs on the nearest leaf of the core tree that no clock
# gate feeds, and no leaf takes more sinks than the largest leaf has now.
proc clock_root {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    set term [driver $net]
    if {$term eq "NULL"} {
      return ""
    }
    set inst [$term getInst]
    if {[string match u_clk_mux_core.* [$inst getName]]} {
      return core
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return gated
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set leaves {}
set largest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clock_leaf_core_* [$net getName]]} {
    continue
  }
  set sinks 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [regexp {^(SDFH|DFF)} [[[$term getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks || [clock_root $net] ne "core"} {
    continue
  }
  set largest [expr {max($largest, $sinks)}]
  dict set leaves $net [list [center [[driver $net] getInst]] $sinks]
}
foreach register $registers {
  set inst [find_inst $register]
  lassign [center $inst] x y
  set best ""
  set distance 1e30
  dict for {net entry} $leaves {
    lassign $entry point sinks
    lassign $point px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$sinks < $largest && $d < $distance} {
      set distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    error "error_log: no ungated core leaf with room for $register"
  }
  [$inst findITerm CLK] connect $best
  dict set leaves $best [list [lindex [dict get $leaves $best] 0] [expr {[lindex [dict get $leaves $best] 1] + 1}]]
  lappend touched $best
  dict lappend clocked [$best getName] $register
}
dict for {net names} $clocked {
  puts "error_log: [llength $names] new registers on $net"
}

# Scan
# The new registers join the core chain whose flop lies nearest to them, in
# a path that visits each next the nearest one. They are 50, an even count,
# so the chain's polarity at scan_out stays as the integration notes give it.
if {[llength $registers] % 2} {
  error "error_log: an odd number of new registers would invert a chain"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $registers [string map {\\ {}} [$inst getName]]] >= 0} {
    continue
  }
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL" || [clock_root [[$inst findITerm CLK] getNet]] ne "core"} {
    continue
  }
  lappend chain_flops $inst
}
set remaining [lmap register $registers {find_inst $register}]
set sum_x 0.0
set sum_y 0.0
foreach inst $remaining {
  lassign [center $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set mean_x [expr {$sum_x / [llength $remaining]}]
set mean_y [expr {$sum_y / [llength $remaining]}]
# The chain is opened after the nearest core flop whose QN net feeds the
# next flop's SI directly (a QN behind a drive buffer or ahead of scan_out
# does not).
set candidates {}
foreach inst $chain_flops {
  lassign [center $inst] x y
  lappend candidates [list [expr {abs($x - $mean_x) + abs($y - $mean_y)}] $inst]
}
set after ""
foreach candidate [lsort -real -index 0 $candidates] {
  set inst [lindex $candidate 1]
  set link [[$inst findITerm QN] getNet]
  set next {}
  foreach term [$link getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      lappend next $term
    }
  }
  if {[llength $next] == 1} {
    set after $inst
    set next [lindex $next 0]
    break
  }
}
if {$after eq ""} {
  error "error_log: no core flop feeds a scan input directly"
}
set order {}
lassign [center $after] x y
while {[llength $remaining]} {
  set best 0
  set distance 1e30
  set index 0
  foreach inst $remaining {
    lassign [center $inst] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  set inst [lindex $remaining $best]
  set remaining [lreplace $remaining $best $best]
  lappend order $inst
  lassign [center $inst] x y
}
$next disconnect
set net $link
# Each scan enable takes the nearest net of 1.1's scan-enable tree, leaves
# included, so the 50 loads spread over its leaves: with the shallow nets
# preferred, they all went to one driver, which three repair rounds did not
# bring clear of its slew limit (run error-log-2).
foreach inst $order {
  [$inst findITerm SI] connect $net
  lassign [center $inst] x y
  set enable [lindex [nearest $scan_enable 0 $x $y 0] 0]
  [$inst findITerm SE] connect $enable
  lappend touched $enable
  set net [[$inst findITerm QN] getNet]
}
$next connect $net
lappend touched $link
puts "error_log: [llength $order] registers stitched after [$after getName], ahead of [[$next getInst] getName]"

# Supplies, and the held nets that the new cells need routed again
global_connect

# A new cell's pins are reached from M2 through V1, so a held wire on M1, V1
# or M2 over a new cell leaves them without access: such nets are routed
# again with the new ones, as are those over a decoder register's D pin that
# moved to a new net. A wider margin round those registers (half a micron,
# after an M3 spacing miss beside a supply via at data[21]'s D pin) took 647
# held nets; the router's retry now routes again the held nets that a
# violation names instead (route_changes).
proc covering_nets {cells pins} {
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach name [fs_covering [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      dict set found $name 1
    }
  }
  foreach term $pins {
    set box [$term getBBox]
    foreach name [fs_covering [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      dict set found $name 1
    }
  }
  return [lmap name [dict keys $found] {$::block findNet $name}]
}
set cut_registers {}
foreach {term name} $cut {
  lappend cut_registers $term
}
set covering [covering_nets $created $cut_registers]
puts "error_log: [llength $covering] held nets run over new cells or beside a rewired D pin on M1 to M2"

# The plan's figures, counted as the frozen comparison counts them: every new
# net, every net of 1.1 whose pins change, and the held nets that the new
# cells need routed again
set pinned [lsort -unique $touched]
set over [lmap net $covering {expr {$net in $pinned ? [continue] : $net}}]
set fresh 0
foreach net [$block getNets] {
  if {![dict exists $old_net_names [$net getName]]} {
    incr fresh
  }
}
set out [open $::env(RESULTS_DIR)/error_log_plan.txt w]
puts $out "# Generated by flow/error_log.tcl: the insertion's plan on 1.1's database, before sizing and routing"
puts $out "cells_added [llength $created]"
puts $out "new_nets $fresh"
puts $out "nets_pins_changed [llength $pinned]"
puts $out "nets_over_new_cells [llength $over]"
set beside [covering_nets {} $cut_registers]
puts $out "nets_beside_d_pins [llength [lmap net $beside {expr {$net in $pinned ? [continue] : $net}}]]"
puts $out "clock_leaves [dict size $clocked]"
close $out
if {[info exists ::env(ERROR_LOG_PLAN)]} {
  exit
}
lappend touched {*}$covering

proc unwire {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    dict set ::rerouted [$net getName] 1
  }
}
set rerouted {}
unwire [lsort -unique $touched]

# Timing before routing
# The new logic is sized and buffered at SS in the functional mode, with
# every cell and net of 1.1 kept as it is. New nets take parasitics estimated
# from the placement and 1.1's nets those extracted from 1.1's database.
# Global-route parasitics missed the new pins of 1.1's nets (EST-0026, with
# 1.1's guides read back): a trial read +76.7 ps where the routed database
# read -165.7 ps. Placement estimates for every net read 1.1's own paths
# about 170 ps worse than routed. The other modes and corners are judged
# once routed.
set ::clock_tree_built 1
cd $root
source constraints/func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
read_spef $::env(ERROR_LOG_SPEF)
set before [ps [sta::worst_slack_cmd max]]
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts $inst 1
}
foreach inst $created {
  dict unset old_insts $inst
}
set new_net_names {}
foreach inst $created {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driver $net] eq "NULL"} {
      continue
    }
    if {[[driver $net] getInst] in $created} {
      dict set new_net_names [$net getName] 1
    }
  }
}
# Cells of 1.1 that load a new net stay free, since a buffer in front of
# them reconnects their pin; any size that the repair gives them is undone.
set free_loads {}
foreach name [dict keys $new_net_names] {
  foreach term [[$block findNet $name] getITerms] {
    if {[$term isInputSignal] && [dict exists $old_insts [$term getInst]]} {
      dict set free_loads [$term getInst] [[$term getInst] getMaster]
    }
  }
}
foreach inst [dict keys $old_insts] {
  if {![dict exists $free_loads $inst]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_net_names [$net getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design
# Buffering by the timing repair reconnects nets of 1.1 whatever their
# dont-touch, so it only sizes and swaps here; repair_design buffers.
repair_timing -setup -setup_margin 50 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
set after [ps [sta::worst_slack_cmd max]]
foreach inst [dict keys $old_insts] {
  $inst setDoNotTouch 0
}
dict for {inst master} $free_loads {
  if {[$inst getMaster] ne $master} {
    puts "error_log: [$inst getName] back from [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts $inst] && $inst ni $created} {
    lappend repair_cells $inst
  }
}
puts "error_log: func SS setup $before ps before sizing, $after ps after, [llength $repair_cells] buffers added"
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $created {$inst getName}]]] \
  -format full_clock_expanded -digits 1

# The repair's buffers, and cells it resized, go to free sites too
foreach inst [concat $created $repair_cells] {
  fs_release_inst $inst
}
set created [concat $created $repair_cells]
foreach inst [lsort -command {apply {{a b} {
  expr {[[$b getMaster] isSequential] - [[$a getMaster] isSequential]}}}} $created] {
  lassign [center $inst] x y
  fs_place $inst $x $y
}
global_connect
check_placement -verbose
check_clashes $block
set more [covering_nets $created $cut_registers]
set touched {}
foreach inst $created {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
unwire [lsort -unique [concat $more $touched]]

# A global route of the whole block routes only the nets without wires, so
# the new and changed nets get guides and every other net keeps its wire.
global_route -allow_congestion
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "error_log: [llength $unguided] nets to route have no guides, among them [lrange $unguided 0 4]"
}
set eco_cells $created
route_changes $block error_log
elapsed "routing"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file rootname $block_start].sdc $::env(RESULTS_DIR)/5_route.sdc

# What the insertion changed, beside the frozen comparison's list that
# scripts/error_log_changes.tcl writes from the final database
set out [open $::env(RESULTS_DIR)/error_log_insertion.txt w]
puts $out "# Generated by flow/error_log.tcl: cells that the insertion added and nets of 1.1 that it routed again"
foreach inst $created {
  puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
set old_rerouted 0
foreach name [lsort [dict keys $rerouted]] {
  if {[dict exists $old_net_names $name]} {
    puts $out "rerouted $name"
    incr old_rerouted
  }
}
close $out
puts "error_log: [llength $created] cells added, $old_rerouted old nets routed again"
