# Placement of ECO cells on a routed database, every other cell locked.
# A site is free when no cell takes it; a free site under a held wire on M1,
# V1 or M2 is worse, since that wire has to be routed again to give the new
# cell's pins access. Cells therefore go to the nearest run of sites that no
# such wire crosses, and to covered sites only where that saves more than
# the penalty of each covered site.
#
# Each row is a string with a character per site: "x" taken, "m" under a
# held wire on M1 or V1, "n" under one on M2 only, "." free. Needs hold_net
# from flow/eco.tcl.

set fs_cover_penalty [expr {6.0}]
set fs_window 40.0

proc fs_init {block} {
  global fs_rows fs_level fs_row_string fs_shapes fs_height fs_ymin fs_micron fs_taken
  set fs_micron [$block getDbUnitsPerMicron]
  set fs_rows {}
  set fs_level {}
  array unset fs_row_string
  set fs_shapes {}
  set fs_taken {}
  set fs_ymin ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set pitch [$row getSpacing]
    set count [$row getSiteCount]
    set id [llength $fs_rows]
    lappend fs_rows [list [$box yMin] [$box yMax] [$box xMin] $pitch $count [$row getOrient]]
    set fs_row_string($id) [string repeat . $count]
    set fs_height [expr {[$box yMax] - [$box yMin]}]
    if {$fs_ymin eq "" || [$box yMin] < $fs_ymin} {
      set fs_ymin [$box yMin]
    }
  }
  foreach record $fs_rows id [lsearch -all $fs_rows *] {
    dict lappend fs_level [expr {([lindex $record 0] - $fs_ymin) / $fs_height}] $id
  }

  # Held wires, M2 first so that M1 and V1 marks stand over it
  set marks {}
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    hold_net $net
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          if {$bottom eq "M1"} {
            set kind m
          } elseif {$bottom eq "M2"} {
            set kind n
          } else {
            continue
          }
        } else {
          set layer [[$sbox getTechLayer] getName]
          if {$layer eq "M1"} {
            set kind m
          } elseif {$layer eq "M2"} {
            set kind n
          } else {
            continue
          }
        }
        lappend marks [list $kind [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]]
      }
      odb::dbSWire_destroy $swire
    }
    incr count
  }
  foreach kind {n m} {
    foreach mark $marks {
      if {[lindex $mark 0] ne $kind} {
        continue
      }
      lassign $mark kind x0 y0 x1 y1 name
      foreach {id s0 s1} [fs_sites $x0 $y0 $x1 $y1] {
        fs_mark $id $s0 $s1 $kind
        for {set bucket [expr {$s0 / 64}]} {$bucket <= $s1 / 64} {incr bucket} {
          dict lappend fs_shapes $id,$bucket [list $s0 $s1 $name]
        }
      }
    }
  }

  # Cells and placement blockages
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    fs_take_inst $inst
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach {id s0 s1} [fs_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      fs_mark $id $s0 $s1 x
    }
  }
  puts "free_sites: [llength $fs_rows] rows, held wires of $count nets read"
}

# Rows and site ranges {id first last} that a box overlaps
proc fs_sites {x0 y0 x1 y1} {
  global fs_rows fs_level fs_height fs_ymin
  set found {}
  set low [expr {($y0 - $fs_ymin) / $fs_height}]
  set high [expr {($y1 - 1 - $fs_ymin) / $fs_height}]
  for {set level $low} {$level <= $high} {incr level} {
    if {![dict exists $fs_level $level]} {
      continue
    }
    foreach id [dict get $fs_level $level] {
      lassign [lindex $fs_rows $id] ry0 ry1 rx0 pitch count
      if {$y1 <= $ry0 || $y0 >= $ry1} {
        continue
      }
      set s0 [expr {max(0, ($x0 - $rx0) / $pitch)}]
      set s1 [expr {min($count - 1, ($x1 - 1 - $rx0) / $pitch)}]
      if {$s1 >= $s0} {
        lappend found $id $s0 $s1
      }
    }
  }
  return $found
}

proc fs_mark {id s0 s1 kind} {
  global fs_row_string
  set fs_row_string($id) [string replace $fs_row_string($id) $s0 $s1 [string repeat $kind [expr {$s1 - $s0 + 1}]]]
}

# A cell's sites are taken; what they held before is kept to give them back
proc fs_take_inst {inst} {
  global fs_row_string fs_taken
  set box [$inst getBBox]
  set saved {}
  foreach {id s0 s1} [fs_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend saved $id $s0 [string range $fs_row_string($id) $s0 $s1]
    fs_mark $id $s0 $s1 x
  }
  dict set fs_taken $inst $saved
}

proc fs_release_inst {inst} {
  global fs_row_string fs_taken
  if {![dict exists $fs_taken $inst]} {
    return
  }
  foreach {id s0 text} [dict get $fs_taken $inst] {
    set fs_row_string($id) [string replace $fs_row_string($id) $s0 [expr {$s0 + [string length $text] - 1}] $text]
  }
  dict unset fs_taken $inst
}

# Places the cell at the cheapest free position near the point (database
# units), cost being the distance in microns plus the penalty for each
# covered site; its old sites are given back first
proc fs_place {inst tx ty} {
  global fs_rows fs_level fs_row_string fs_height fs_ymin fs_micron fs_cover_penalty fs_window
  fs_release_inst $inst
  set master [$inst getMaster]
  set best ""
  set best_cost 1e7
  set center_level [expr {int(floor(($ty - $fs_ymin) / double($fs_height)))}]
  set reach [expr {int($fs_window * $fs_micron / $fs_height)}]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach level [lsort -unique [list [expr {$center_level - $step}] [expr {$center_level + $step}]]] {
      if {![dict exists $fs_level $level]} {
        continue
      }
      foreach id [dict get $fs_level $level] {
        lassign [lindex $fs_rows $id] ry0 ry1 rx0 pitch count
        set dy [expr {abs(($ry0 + $ry1) / 2.0 - $ty) / $fs_micron}]
        if {$dy >= $best_cost} {
          continue
        }
        set width [expr {int(ceil(double([$master getWidth]) / $pitch))}]
        set target [expr {int(round(($tx - [$master getWidth] / 2.0 - $rx0) / double($pitch)))}]
        set span [expr {entier(($best_cost - $dy) * $fs_micron / $pitch) + 1}]
        set lo [expr {max(0, $target - $span)}]
        set hi [expr {min($count - 1, $target + $span + $width)}]
        if {$hi - $lo + 1 < $width} {
          continue
        }
        set text [string range $fs_row_string($id) $lo $hi]
        # Runs without a cell; the cheapest start inside each is searched
        # from the target outwards
        foreach run [regexp -all -inline -indices {[^x]+} $text] {
          lassign $run r0 r1
          set r0 [expr {$r0 + $lo}]
          set r1 [expr {$r1 + $lo - $width + 1}]
          if {$r1 < $r0} {
            continue
          }
          set first [expr {min(max($target, $r0), $r1)}]
          foreach start [fs_starts $first $r0 $r1] {
            set dx [expr {abs($start - $target) * $pitch / double($fs_micron)}]
            if {$dx + $dy >= $best_cost} {
              break
            }
            set sites [string range $fs_row_string($id) $start [expr {$start + $width - 1}]]
            set covered [expr {[string length $sites] - [string length [string map {m {} n {}} $sites]]}]
            set heavy [expr {[string length $sites] - [string length [string map {m {}} $sites]]}]
            set cost [expr {$dx + $dy + $fs_cover_penalty * ($covered + 2 * $heavy)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $id $start]
            }
          }
        }
      }
    }
    if {$step * $fs_height / double($fs_micron) > $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "free_sites: no room for [$inst getName] within $fs_window um"
  }
  lassign $best id start
  lassign [lindex $fs_rows $id] ry0 ry1 rx0 pitch count orient
  $inst setOrient $orient
  $inst setLocation [expr {$rx0 + $start * $pitch}] $ry0
  $inst setPlacementStatus PLACED
  fs_take_inst $inst
  return $best_cost
}

# Starts to try in a run, nearest the first one, every site near it and
# fewer further out
proc fs_starts {first r0 r1} {
  set starts [list $first]
  set gap 1
  for {set offset 1} {$first - $offset >= $r0 || $first + $offset <= $r1} {incr offset $gap} {
    if {$first - $offset >= $r0} {
      lappend starts [expr {$first - $offset}]
    }
    if {$first + $offset <= $r1} {
      lappend starts [expr {$first + $offset}]
    }
    if {$offset > 16} {
      set gap 4
    }
    if {$offset > 400} {
      break
    }
  }
  return $starts
}

# Held nets with a wire on M1, V1 or M2 over the box (database units)
proc fs_covering {x0 y0 x1 y1} {
  global fs_shapes
  set found {}
  foreach {id s0 s1} [fs_sites $x0 $y0 $x1 $y1] {
    for {set bucket [expr {$s0 / 64}]} {$bucket <= $s1 / 64} {incr bucket} {
      if {![dict exists $fs_shapes $id,$bucket]} {
        continue
      }
      foreach shape [dict get $fs_shapes $id,$bucket] {
        lassign $shape a0 a1 name
        if {$a0 <= $s1 && $a1 >= $s0} {
          dict set found $name 1
        }
      }
    }
  }
  return [dict keys $found]
}
