# Macro placement by region, macros found by master and hierarchical name

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]

# The flow sources this file inside a procedure, so the grid procedures read
# the core's edge from a global.
set ::macro_grid_left $core_left

# x on the site grid from the core's edge. y on 2.16 um steps from the die
# origin, where rows and M4 tracks meet, so that every macro pin lies on a track.
proc grid_x {x {mode round}} {
  set left $::macro_grid_left
  return [expr {$left + [tcl::mathfunc::$mode [expr {($x - $left) / 0.054}]] * 0.054}]
}
proc grid_y {y {mode round}} {
  return [expr {[tcl::mathfunc::$mode [expr {$y / 2.16}]] * 2.16}]
}

proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> key]} {
      dict set found $key $inst
    }
  }
  return $found
}

proc size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# A row of macros from the left. The pins sit on one long edge: R0 faces west,
# MY faces east, and a channel follows every macro that faces east.
proc row_width {insts orients channel} {
  set width 0
  foreach inst $insts orient $orients {
    set width [expr {$width + [lindex [size $inst] 0] + ($orient eq "MY" ? $channel : 0)}]
  }
  return $width
}
proc place_row {insts orients left y channel} {
  set x $left
  foreach inst $insts orient $orients {
    set x [grid_x $x ceil]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {$x + [lindex [size $inst] 0] + ($orient eq "MY" ? $channel : 0)}]
  }
}

set lease_copies [macros_named fakeregfile_128x64 {^u_head([0-3])\..*u_lease_copy\.u_macro$}]
set queues [macros_named fakeregfile_64x64 {^u_head([0-3])\..*u_ram\.u_macro$}]
set core_copies [macros_named fakeregfile_128x64 {^u_leases\..*u_core_copy([0-3])\.u_macro$}]
set banks [macros_named fakeram7_256x32 {^u_owner\..*u_bank([0-3])\.u_macro$}]
set buffers [macros_named fakeram_256x128 {^u_copy\..*u_(buf[01]_(?:lo|hi))\.u_macro$}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach group {lease_copies queues core_copies banks buffers} {
  if {[dict size [set $group]] != 4} {
    error "macros: found [dict size [set $group]] of 4 $group"
  }
}
if {[llength $macros] != 20} {
  error "macros: the netlist holds [llength $macros] macros, the floorplan places 20"
}

# Port registers keep a strip along every edge with pins, and each head's
# decoder a strip between its pins and its macro column.
set edge_strip 10.8
set head_depth 21.6
set halo 2.16

# Heads: the lease copy beside the die's middle line, the queue stacked on it
# towards the corner, pins facing the decoder at the head's edge. Heads 2 and 3
# mirror heads 0 and 1.
foreach head {0 1 2 3} {
  set lease [dict get $lease_copies $head]
  set queue [dict get $queues $head]
  lassign [size $lease] width lease_height
  lassign [size $queue] width queue_height
  if {$head < 2} {
    set x [grid_x [expr {$core_left + $head_depth}]]
    set orient R0
  } else {
    set x [grid_x [expr {$core_right - $head_depth - $width}]]
    set orient MY
  }
  if {$head % 2 == 0} {
    set lease_y [grid_y [expr {$middle_y + 4.32}] ceil]
    set queue_y [grid_y [expr {$lease_y + $lease_height}] ceil]
  } else {
    set lease_y [grid_y [expr {$middle_y - 4.32 - $lease_height}] floor]
    set queue_y [grid_y [expr {$lease_y - $queue_height}] floor]
  }
  place_macro -macro_name [$lease getName] -location [list $x $lease_y] -orientation $orient
  place_macro -macro_name [$queue getName] -location [list $x $queue_y] -orientation $orient
}

# Copy buffers, south centre: two facing pairs, the low halves of both buffers
# across one channel and the high halves across the other, each channel right
# above its half of the AXI4 data pins. The inner two stand back to back.
set row [list [dict get $buffers buf0_lo] [dict get $buffers buf1_lo] [dict get $buffers buf0_hi] [dict get $buffers buf1_hi]]
set orients {MY R0 MY R0}
set channel 17.28
set left [expr {$middle_x - [row_width $row $orients $channel] / 2}]
place_row $row $orients $left [grid_y [expr {$core_bottom + $edge_strip}] ceil] $channel

# Owner table, north centre below the command port's strip, as two facing pairs
set row [lmap bank {0 1 2 3} {dict get $banks $bank}]
set channel 8.64
set owner_width [row_width $row $orients $channel]
set owner_left [expr {$middle_x - $owner_width / 2}]
lassign [size [lindex $row 0]] width height
set owner_y [grid_y [expr {$core_top - $edge_strip - $height}] floor]
place_row $row $orients $owner_left $owner_y $channel

# Core lease copies, a facing pair on either side of the owner table, with the
# sequencer slots between them and the copy buffers
set gap 8.64
set row [list [dict get $core_copies 0] [dict get $core_copies 1]]
set left [expr {$owner_left - $gap - [row_width $row {MY R0} $channel]}]
place_row $row {MY R0} $left $owner_y $channel
set row [list [dict get $core_copies 2] [dict get $core_copies 3]]
place_row $row {MY R0} [expr {$owner_left + $owner_width + $gap}] $owner_y $channel

# Every macro inside the core and apart from the others
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep-outs: no cell within the halo of a macro, so that its pins and supply
# straps stay reachable
set margin [expr {round($halo * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
  puts [format "Macro %-40s %-20s %-2s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
