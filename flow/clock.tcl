# Clock tree set-up, sourced ahead of clock_tree_synthesis

# Clock wiring on M5 and above
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Clock multiplexers in SLVT
set core [$block getCoreArea]
foreach domain {core h0 h1 h2 h3} {
  set mux [$block findInst u_clk_mux_$domain.u_cell]
  $mux swapMaster [$db findMaster [string map {_R _SL} [[$mux getMaster] getName]]]
}

# Every net made here is named apart from its driver, since a SPEF node
# "net:index" of a net that shares an instance's name reads as a missing pin
# of that instance and loses its parasitics.
proc place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mux_input {mux net} {
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return $iterm
    }
  }
  error "clock: [$mux getName] has no input on [$net getName]"
}

# Head multiplexers beside their clock pins
#
# Global placement pulls each multiplexer toward the scan clock pin, which
# leaves the functional clock a long wire from its weak external driver. A
# head's registers lie along its own edge, so its multiplexer stands at its
# pin, and a BUFx12 at its output drives the trunk (the AO22 alone gave
# 120 ps of slew at SS).
set root_master [$db findMaster BUFx12_ASAP7_75t_SL]
foreach domain {h0 h1 h2 h3} {
  set mux [$block findInst u_clk_mux_$domain.u_cell]
  place_near $mux {*}[pin_centre [$block findBTerm clk_$domain]]
  set output [$mux findITerm Y]
  set trunk [$output getNet]
  set net [odb::dbNet_create $block clock_mux_$domain]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  set buffer [odb::dbInst_create $block $root_master clock_root_$domain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $trunk
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set trunks $domain $trunk
}

# Core multiplexer at the root of its tree
#
# The multiplexer stands at the middle of the core registers, where the tree
# builder starts, and a BUFx12 at the clk_core pin drives the functional
# trunk to it. The scan clock comes the same way from its pin beside clk_core.
set mux [$block findInst u_clk_mux_core.u_cell]
set trunk [[$mux findITerm Y] getNet]
set xs {}
set ys {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
place_near $mux $root_x $root_y
dict set trunks core $trunk

set port_net [[$block findBTerm clk_core] getNet]
set net [odb::dbNet_create $block clock_functional_core]
$net setSigType CLOCK
set input [mux_input $mux $port_net]
$input disconnect
$input connect $net
set buffer [odb::dbInst_create $block $root_master clock_port_core]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $net
place_near $buffer {*}[pin_centre [$block findBTerm clk_core]]

# Scan clock distribution
#
# Placement repair leaves the scan clock a chain of small buffers from its pin
# to the five multiplexers. The scan clock enters beside clk_core and, like
# it, drives one BUFx12 at its pin, which feeds the core multiplexer over the
# same route as the functional clock's, so both arrive together. Two more
# loads on the pin would slow it by 10 ps at SS. Each edge's line starts from
# that buffer's net, with a buffer at the pin and one every 120 um at most
# along the south edge and up the side, and the last drives both of the
# edge's head multiplexers. A buffer stage costs about 30 ps at SS and 100 um
# of M5 about 15 ps, so the lines have as few stages as the slew allows, and
# their BUFx12f drive the long wires 14 ps faster than BUFx12.
proc source_port {net} {
  for {set step 0} {$step < 20} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_input {domain} {
  set mux [[ord::get_db_block] findInst u_clk_mux_$domain.u_cell]
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_port [$iterm getNet]] eq "clk_scan"} {
      return $iterm
    }
  }
  error "clock: no input of [$mux getName] comes from clk_scan"
}

set scan_bterm [$block findBTerm clk_scan]
lassign [pin_centre $scan_bterm] pin_x pin_y
set scan_buffers {}
set old_nets {}
set scan_loads {}
set spacing [expr {120 * $dbu}]
set line_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach {branch domains} {core {core} west {h0 h1} east {h2 h3}} {
  set inputs {}
  set end_x 0
  set far 0
  foreach domain $domains {
    set input [scan_input $domain]
    lappend inputs $input
    lassign [[$input getInst] getLocation] mux_x mux_y
    incr end_x $mux_x
    set far [expr {max($far, abs($mux_y - $pin_y))}]
  }
  set end_x [expr {$end_x / [llength $domains]}]

  # Stops along the south edge, then up the side
  set across [expr {abs($end_x - $pin_x)}]
  set length [expr {$across + $far}]
  set count [expr {$branch eq "core" ? 1 : max(1, int(ceil(double($length) / $spacing)))}]
  set step_x [expr {$end_x > $pin_x ? 1 : -1}]
  set step_y [expr {$mux_y > $pin_y ? 1 : -1}]
  set stops {}
  for {set stop 0} {$stop < $count} {incr stop} {
    set along [expr {$length * $stop / $count}]
    if {$along <= $across} {
      lappend stops [list [expr {$pin_x + $step_x * $along}] $pin_y]
    } else {
      lappend stops [list $end_x [expr {$pin_y + $step_y * ($along - $across)}]]
    }
  }

  set index 0
  set driven [expr {$branch eq "core" ? "" : [dict get $scan_lines core]}]
  foreach stop $stops {
    set buffer [odb::dbInst_create $block [expr {$branch eq "core" ? $root_master : $line_master}] clock_scan_${branch}_$index]
    set net [odb::dbNet_create $block clock_scan_line_${branch}_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {$driven eq ""} {
      lappend scan_loads [$buffer findITerm A]
    } else {
      [$buffer findITerm A] connect $driven
    }
    place_near $buffer {*}$stop
    lappend scan_buffers [$buffer getName]
    set driven $net
    incr index
  }
  dict set scan_lines $branch $driven
  foreach input $inputs {
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $driven
  }
}

# The old chain, from its loose ends back to the pin
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} {
    continue
  }
  set inst [$driver getInst]
  set upstream [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend old_nets $upstream
  incr removed
}
set scan_net [$scan_bterm getNet]
foreach load $scan_loads {
  $load connect $scan_net
}
set loads [expr {[llength [$scan_net getITerms]] - [llength $scan_loads]}]
if {$loads != 0} {
  error "clock: clk_scan keeps $loads loads besides the scan line buffers"
}
foreach domain {core h0 h1 h2 h3} {
  set mux [$block findInst u_clk_mux_$domain.u_cell]
  set sources {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources [source_port [$iterm getNet]]
    }
  }
  if {"clk_scan" ni $sources || "clk_$domain" ni $sources} {
    error "clock: [$mux getName] is not reached from both clk_$domain and clk_scan"
  }
}
puts "clock: scan clock chain of $removed buffers replaced by [llength $scan_buffers] buffers ([join $scan_buffers])"

# Clock gates cloned by location
#
# The registers behind one gate (a slot's saved lease, say) spread over half
# the core, and the tree under the gate then had 240 ps edges at its flops.
# Each gate is copied until a copy drives at most 16 registers within 20 um,
# and each copy stands among its own registers.
proc split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {$iterm ne $output} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_sinks $sinks 16 [expr {20 * $dbu}]] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType [$gated getSigType]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach sink $group {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock: [llength $gates] clock gates, $copies copies added"

# Register clusters
#
# Every gated register sits one clock-gate delay below its tree. The other
# registers get the same last stage: a buffer for at most 16 registers within
# 20 um, like a gate copy. The tree builder then balances gates, cluster
# buffers and memory pins alike, over a tenth of the sinks and so with fewer
# levels.
set cluster_master [$db findMaster BUFx4_ASAP7_75t_SL]
set clusters 0
foreach domain {core h0 h1 h2 h3} {
  set trunk [dict get $trunks $domain]
  set sinks {}
  foreach iterm [$trunk getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  foreach group [split_sinks $sinks 16 [expr {20 * $dbu}]] {
    set buffer [odb::dbInst_create $block $cluster_master clock_cluster_${domain}_$clusters]
    set net [odb::dbNet_create $block clock_leaf_${domain}_$clusters]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr clusters
  }
}
puts "clock: $clusters register cluster buffers"

# Stand-in flops for clock gates and memory clock pins
#
# The tree builder puts every clock pin that is not a register's on a macro
# tree of its own, and delays the register tree to match it. That cost two
# buffer stages on every register, and the memories' pins landed up to 35 um
# from the nearest leaf. A stand-in flop takes each such pin's place in the
# register tree, at the gate or just outside the memory's edge at the pin, and
# the pin takes the stand-in's leaf once the tree is built.
set ::stand_in_master [$db findMaster DFFHQNx1_ASAP7_75t_SL]
set ::clock_stand_ins {}
proc add_stand_in {iterm x y} {
  set block [ord::get_db_block]
  set stand_in [odb::dbInst_create $block $::stand_in_master clock_stand_in_[llength $::clock_stand_ins]]
  [$stand_in findITerm CLK] connect [$iterm getNet]
  lappend ::clock_stand_ins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$stand_in getName]]
  $iterm disconnect
  $stand_in setLocation $x $y
  $stand_in setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    add_stand_in [$inst findITerm CLK] $x $y
  } elseif {[string match clock_cluster_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    add_stand_in [$inst findITerm A] $x $y
  }
}

set margin [expr {3 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "clock pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
    }
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - $margin - [$::stand_in_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $margin}]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::stand_in_master getWidth])}]
    add_stand_in $iterm $x $y
  }
}
global_connect
puts "clock: [llength $::clock_stand_ins] clock pins of gates and memories held by stand-in flops"

detailed_placement

# The tree builder moves a clock driver to the centre of its sinks, so the
# multiplexers and the buffers ahead of the trees stay fixed until the trees
# are built.
set ::clock_fixed [concat {u_clk_mux_core.u_cell clock_port_core} $scan_buffers]
foreach domain {h0 h1 h2 h3} {
  lappend ::clock_fixed u_clk_mux_$domain.u_cell clock_root_$domain
}
foreach name $::clock_fixed {
  [$block findInst $name] setPlacementStatus FIRM
}
