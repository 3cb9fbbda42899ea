# Plants one spare-cell fault in a copy of a final database: ODB, FAULT, OUT

source [file join [file dirname [info script]] tie_off.tcl]
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new cell on the run of fill nearest to a point. The fill that it covers
# is taken out, and sites that it leaves bare stay empty.
proc place_on_fill {inst x y} {
  global block
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
  }
  set fill {}
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      set box [$other getBBox]
      dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $other]
    }
  }
  set best ""
  dict for {row_y cells} $fill {
    if {![dict exists $rows $row_y]} continue
    lassign [dict get $rows $row_y] row_x pitch
    set start ""
    foreach item [concat [lsort -integer -index 0 $cells] {{"" "" ""}}] {
      lassign $item x0 x1
      if {$start ne "" && $x0 eq $end} {
        set end $x1
        continue
      }
      if {$start ne "" && $end - $start >= $width} {
        set site_x [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set site_x [expr {$row_x + (($site_x - $row_x + $pitch - 1) / $pitch) * $pitch}]
        if {$site_x + $width <= $end} {
          set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $site_x $row_y]
          }
        }
      }
      set start $x0
      set end $x1
    }
  }
  if {$best eq ""} {
    error "no run of fill wide enough for [$inst getName]"
  }
  lassign $best cost site_x row_y
  foreach item [dict get $fill $row_y] {
    lassign $item x0 x1 other
    if {$x0 < $site_x + $width && $site_x < $x1} {
      odb::dbInst_destroy $other
    }
  }
  $inst setOrient [lindex [dict get $rows $row_y] 2]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus PLACED
}

# Tree of a clock net: the clock multiplexer that it hangs below
proc tree_of {net} {
  for {set step 0} {$step < 200 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set source [$driver getInst]
    if {[regexp {^u_clk_mux_(core|h[0-3])\.} [$source getName] -> tree]} {
      return $tree
    }
    set master [[$source getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return other
    }
  }
  return none
}

switch $::env(FAULT) {
  hold_count {
    # A capture delay cell and a spare, both placed and unconnected, near
    # the middle of the core
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set index 0
    while {[$block findInst capture_hold_$index] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block [$db findMaster HB1xp67_ASAP7_75t_R] capture_hold_$index]
    place_on_fill $delay $x $y
    set index 0
    while {[$block findInst spare_north_${index}_inv0] ne "NULL"} {
      incr index
    }
    set spare [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] spare_north_${index}_inv0]
    place_on_fill $spare $x $y
    global_connect
    puts "Fault: [$delay getName] ([[$delay getMaster] getName]) and [$spare getName] ([[$spare getMaster] getName]) placed"
  }
  clocked_spare {
    # The first spare flop outside the heads, its clock pin moved to the
    # leaf net of the nearest register on the core tree
    set flops {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([a-z]+[0-9]?)_[0-9]+_} [$inst getName] -> region] && [string match SDFH* [[$inst getMaster] getName]]
          && [clock_tied_off $inst]} {
        lappend flops [list [string match head* $region] [$inst getName] $inst]
      }
    }
    if {![llength $flops]} {
      error "no spare flop with a tied-off clock in $::env(ODB)"
    }
    set spare [lindex [lsort -index 1 [lsort -integer -index 0 $flops]] 0 2]
    lassign [location $spare] x y
    set candidates {}
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [string match spare_* [$inst getName]]
          || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [location $inst] ix iy
      lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
    }
    set register ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance inst
      if {[tree_of [[$inst findITerm CLK] getNet]] eq "core"} {
        set register $inst
        break
      }
    }
    if {$register eq ""} {
      error "no register on the core tree"
    }
    set leaf [[$register findITerm CLK] getNet]
    set pin [$spare findITerm CLK]
    set tie [$pin getNet]
    foreach object [list $spare $tie $leaf] {
      set touch($object) [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $leaf
    foreach object [list $spare $tie $leaf] {
      $object setDoNotTouch $touch($object)
    }
    puts [format "Fault: %s/CLK moved to %s, the clock of %s %.2f um away" [$spare getName] [$leaf getName] \
      [string map {\\ {}} [$register getName]] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  }
  used_spare {
    # The first free spare inverter by name drives its module's buffer, whose
    # input comes off the tie net, so the inverter is used and the buffer
    # stays free. The inverter's own input stays tied, so the tie cell that
    # holds it is used as well.
    set candidates {}
    foreach inst [$block getInsts] {
      if {![regexp {^spare_([a-z]+[0-9]?)_([0-9]+)_inv[0-9]+$} [$inst getName] -> region index]
          || ![string match INVx2_* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] ne "NULL"} {
        continue
      }
      set buffer [$block findInst spare_${region}_${index}_buf]
      if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne "NULL" || [[$buffer findITerm A] getNet] eq "NULL"} {
        continue
      }
      lappend candidates [list [$inst getName] $inst $buffer]
    }
    if {![llength $candidates]} {
      error "no free spare INVx2 with a free buffer in its module in $::env(ODB)"
    }
    lassign [lindex [lsort -dictionary -index 0 $candidates] 0] name inverter buffer
    set pin [$buffer findITerm A]
    set tie [$pin getNet]
    set driver ""
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || ![regexp {^TIE(LO|HI)x} [$driver getName]]} {
      error "[$buffer getName]/A is not on a tie net"
    }
    if {[$block findNet ${name}_y] ne "NULL"} {
      error "net ${name}_y exists already"
    }
    set net [odb::dbNet_create $block ${name}_y]
    foreach object [list $inverter $buffer $tie] {
      set touch($object) [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
    [$inverter findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    foreach object [list $inverter $buffer $tie] {
      $object setDoNotTouch $touch($object)
    }
    set holder ""
    foreach iterm [[[$inverter findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set holder [$iterm getInst]
      }
    }
    if {$holder eq "" || ![regexp {^TIE(LO|HI)x} [[$holder getMaster] getName]]} {
      error "$name/A is not on a tie net"
    }
    set units [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [list $inverter $holder] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    puts [format "Fault: %s (%s) drives %s/A on net %s, taken off tie net %s, with %s holding its input: used cells 2, area %.4f um2" \
      $name [[$inverter getMaster] getName] [$buffer getName] [$net getName] [$tie getName] [$holder getName] $area]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(OUT)
