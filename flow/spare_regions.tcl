# Unit regions of the spare cells, from the core and the macros
#
# The heads own the columns out to their macros' halos, split at the middle of
# the gap between head 1's and head 0's macros. The copy engine owns the
# copy-buffer block from the core's south edge to the middle of the gap above
# it, the north region the rest of that width, and the west and east regions
# the bands between the head columns and the copy-buffer block.

set spare_halo 2.0

proc spare_regions {block} {
  set micron [$block getDbUnitsPerMicron]
  set halo [expr {round($::spare_halo * $micron)}]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1

  foreach key {west_x east_x head1_top head0_bottom copy_x0 copy_x1 copy_top north_bottom} {
    set edge($key) ""
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    switch -glob $name {
      u_head0.* - u_head1.* {
        set edge(west_x) [expr {$edge(west_x) eq "" ? [$box xMax] : max($edge(west_x), [$box xMax])}]
      }
      u_head2.* - u_head3.* {
        set edge(east_x) [expr {$edge(east_x) eq "" ? [$box xMin] : min($edge(east_x), [$box xMin])}]
      }
      u_copy.* {
        set edge(copy_x0) [expr {$edge(copy_x0) eq "" ? [$box xMin] : min($edge(copy_x0), [$box xMin])}]
        set edge(copy_x1) [expr {$edge(copy_x1) eq "" ? [$box xMax] : max($edge(copy_x1), [$box xMax])}]
        set edge(copy_top) [expr {$edge(copy_top) eq "" ? [$box yMax] : max($edge(copy_top), [$box yMax])}]
      }
      u_leases.* - u_owner.* {
        set edge(north_bottom) [expr {$edge(north_bottom) eq "" ? [$box yMin] : min($edge(north_bottom), [$box yMin])}]
      }
    }
    switch -glob $name {
      u_head1.* {
        set edge(head1_top) [expr {$edge(head1_top) eq "" ? [$box yMax] : max($edge(head1_top), [$box yMax])}]
      }
      u_head0.* {
        set edge(head0_bottom) [expr {$edge(head0_bottom) eq "" ? [$box yMin] : min($edge(head0_bottom), [$box yMin])}]
      }
    }
  }
  foreach {key value} [array get edge] {
    if {$value eq ""} {
      error "spare_regions: no macro found for $key"
    }
  }

  set west [expr {$edge(west_x) + $halo}]
  set east [expr {$edge(east_x) - $halo}]
  set middle [expr {($edge(head1_top) + $edge(head0_bottom)) / 2}]
  set copy_west [expr {$edge(copy_x0) - $halo}]
  set copy_east [expr {$edge(copy_x1) + $halo}]
  set copy_north [expr {($edge(copy_top) + $edge(north_bottom)) / 2}]
  return [list \
    head0 [list $x0 $middle $west $y1] \
    head1 [list $x0 $y0 $west $middle] \
    head2 [list $east $middle $x1 $y1] \
    head3 [list $east $y0 $x1 $middle] \
    west [list $west $y0 $copy_west $y1] \
    east [list $copy_east $y0 $east $y1] \
    copy [list $copy_west $y0 $copy_east $copy_north] \
    north [list $copy_west $copy_north $copy_east $y1]]
}

# Region of a point, each box closed at its low edges
proc spare_region_of {regions x y} {
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# Cells of the function: standard cells other than spares, fill, taps and
# end caps
proc spare_function_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
    return 0
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE}} {
    return 0
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [string match spare_* [$inst getName]]} {
    return 0
  }
  return 1
}

# Spare types, each by its master's name without the library suffix
set spare_types {INVx2 BUFx2 NAND2xp5 NOR2xp33 AOI21xp5 OAI21xp5 XOR2xp5 AND2x2 SDFHx1 TIELOx1 TIEHIx1}
