# Spares stage on the capture stage's database: spare modules for later
# metal-only changes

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
source [file join $root flow/spare_regions.tcl]
set eco_unwired 1
set modes {func constraints/func.sdc shift constraints/shift.sdc capture constraints/capture.sdc}
set spares_script [file normalize [info script]]

# Critical session: the nets of every path under the margin in one mode at
# one corner, on the capture stage's database and the flow's extraction of it
if {[info exists ::env(SPARES_CRITICAL)]} {
  lassign $::env(SPARES_CRITICAL) mode corner side margin
  read_corner $corner
  read_db $::env(SPARES_START)
  set spef [file rootname $::env(SPARES_START)].spef
  read_spef $spef
  constrain $mode $spef
  set nets {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 -endpoint_path_count 20] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set term [sta::sta_to_db_pin $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set nets [[$term getNet] getName] 1
      }
    }
  }
  if {$side eq "max"} {
    foreach miss [limit_misses 0.2] {
      set pins [get_pins -quiet [lindex $miss 1]]
      if {[llength $pins]} {
        set term [sta::sta_to_db_pin [lindex $pins 0]]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          dict set nets [[$term getNet] getName] 1
        }
      }
    }
  }
  set out [open $::env(SPARES_OUT) w]
  puts $out [join [dict keys $nets] \n]
  close $out
  exit
}

read_corner SS
read_db $::env(SPARES_START)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
hold_setup $block
fs_init $block

# Critical nets
# In a trial the worst setup paths lost 4.8 ps to new wires beside their
# nets, a path through a held net routed again lost 5.1 ps, and a net came
# within 3% of its slew limit. The nets of every path within 30 ps of setup
# at SS or 15 ps of hold at FF, in any mode, and those within 20% of their
# slew or load limit at SS therefore keep their sites free of spares.
set sessions {
  {func SS max 30} {shift SS max 30} {capture SS max 30}
  {func FF min 15} {shift FF min 15} {capture FF min 15}
}
set running {}
foreach session $sessions {
  set ::env(SPARES_CRITICAL) $session
  set ::env(SPARES_OUT) $::env(OBJECTS_DIR)/spares_critical_[join [lrange $session 0 1] _].txt
  file delete $::env(SPARES_OUT)
  set log $::env(LOG_DIR)/5_3_spares_critical_[join [lrange $session 0 1] _].log
  lappend running $session [open "|openroad -no_splash -no_init -exit -threads 1 $spares_script >& $log" w] \
    $::env(SPARES_OUT) $log
}
unset ::env(SPARES_CRITICAL) ::env(SPARES_OUT)
set critical {}
foreach {session pipe out log} $running {
  if {[catch {close $pipe} message] || ![file exists $out]} {
    error "spares: the critical session $session failed ($message), see $log"
  }
  set in [open $out]
  set names [string trim [read $in]]
  close $in
  foreach name [split $names \n] {
    if {$name ne ""} {
      dict set critical $name 1
    }
  }
  puts "spares: $session: [llength [split $names \n]] nets"
}
# Nets of more than 32 pins keep their sites free too. In run release-2-2
# the only violations left after the route were between such a net (39
# pins), routed again over a spare, and a held wire beside its new path, and
# a second route of the two could not clear them.
set large 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && ![dict exists $critical [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 32} {
    dict set critical [$net getName] 1
    incr large
  }
}
puts "spares: $large more nets of over 32 pins"
# A site is kept on each side as well, since the flop's M2 pins must stay
# clear of such a wire's end (end-of-line keep-out on M2)
set kept 0
dict for {key shapes} $fs_shapes {
  set id [lindex [split $key ,] 0]
  set count [lindex $fs_rows $id 4]
  foreach shape $shapes {
    lassign $shape first last name
    if {[dict exists $critical $name]} {
      fs_mark $id [expr {max(0, $first - 1)}] [expr {min($count - 1, $last + 1)}] x
      incr kept
    }
  }
}
puts "spares: [dict size $critical] critical nets, $kept of their wire segments keep their sites free"

# Module
# Two rows of about 2.3 um each keep every type within 1.5 um of the
# module's centre: the flop, XOR, AND and low tie below, the small gates and
# the high tie above. Inputs of NAND, AND and AOI are tied high and all others
# low, the flop's clock among them.
set module {
  0 flop SDFHx1 {CLK lo D lo SE lo SI lo}
  0 xor XOR2xp5 {A lo B lo}
  0 and AND2x2 {A hi B hi}
  0 tielo TIELOx1 {L lo}
  1 inv0 INVx2 {A lo}
  1 inv1 INVx2 {A lo}
  1 buf BUFx2 {A lo}
  1 nand0 NAND2xp5 {A hi B hi}
  1 nand1 NAND2xp5 {A hi B hi}
  1 nor0 NOR2xp33 {A lo B lo}
  1 nor1 NOR2xp33 {A lo B lo}
  1 aoi AOI21xp5 {A1 hi A2 hi B hi}
  1 oai OAI21xp5 {A1 lo A2 lo B lo}
  1 tiehi TIEHIx1 {H hi}
}
set row_height [expr {[[$db findMaster INVx2_ASAP7_75t_L] getHeight]}]
foreach row {0 1} {
  set width($row) 0
}
foreach {row name type pins} $module {
  set master [$db findMaster ${type}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${type}_ASAP7_75t_L"
  }
  set masters($name) $master
  set offset($name) $width($row)
  set width($row) [expr {$width($row) + [$master getWidth]}]
}

# Cells of the function by region, in buckets of 5 um
set regions [spare_regions $block]
set bucket [expr {5 * $micron}]
set function {}
array set cells_in {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![spare_function_cell $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [spare_region_of $regions $x $y]
  if {$region eq ""} {
    error "spares: [$inst getName] lies in no region"
  }
  set id [llength $function]
  lappend function [list $x $y $region]
  lappend cells_in($region,[expr {$x / $bucket}],[expr {$y / $bucket}]) $id
}
puts "spares: [llength $function] cells of the function"

# Macros with their halos, where no module goes
set halo [expr {round($spare_halo * $micron)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Function cells within the distance of a point, in its region
proc cells_near {region x y distance} {
  set found {}
  set reach [expr {$distance / $::bucket + 1}]
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
    for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
      if {![info exists ::cells_in($region,$i,$j)]} {
        continue
      }
      foreach id $::cells_in($region,$i,$j) {
        lassign [lindex $::function $id] cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $distance} {
          lappend found $id
        }
      }
    }
  }
  return $found
}

# Sites outside a region are marked taken while its modules are placed, and
# given back afterwards
proc confine {region} {
  global fs_rows fs_row_string saved_rows
  lassign [dict get $::regions $region] x0 y0 x1 y1
  array unset saved_rows
  array set saved_rows [array get fs_row_string]
  foreach record $fs_rows id [lsearch -all $fs_rows *] {
    lassign $record ry0 ry1 rx0 pitch count
    if {$ry0 < $y0 || $ry1 > $y1} {
      set fs_row_string($id) [string repeat x $count]
      continue
    }
    set first [expr {max(0, ($x0 - $rx0 + $pitch - 1) / $pitch)}]
    set last [expr {min($count, ($x1 - $rx0) / $pitch) - 1}]
    if {$last < $first} {
      set fs_row_string($id) [string repeat x $count]
      continue
    }
    set text $fs_row_string($id)
    set fs_row_string($id) [string repeat x $first][string range $text $first $last][string repeat x [expr {$count - $last - 1}]]
  }
}

proc release {region} {
  global fs_rows fs_row_string saved_rows
  lassign [dict get $::regions $region] x0 y0 x1 y1
  foreach record $fs_rows id [lsearch -all $fs_rows *] {
    lassign $record ry0 ry1 rx0 pitch count
    if {$ry0 < $y0 || $ry1 > $y1} {
      set fs_row_string($id) $saved_rows($id)
      continue
    }
    set first [expr {max(0, ($x0 - $rx0 + $pitch - 1) / $pitch)}]
    set last [expr {min($count, ($x1 - $rx0) / $pitch) - 1}]
    if {$last < $first} {
      set fs_row_string($id) $saved_rows($id)
      continue
    }
    set saved $saved_rows($id)
    set fs_row_string($id) [string range $saved 0 [expr {$first - 1}]][string range $fs_row_string($id) $first $last][string range $saved [expr {$last + 1}] end]
  }
}

# Cover penalty
# A site under a held M2 wire costs the flop less than the small cells, since
# runs of 25 sites that no wire crosses are rare in the dense regions.
set wide_penalty [expr {[info exists ::env(SPARES_COVER_PENALTY)] ? $::env(SPARES_COVER_PENALTY) : 0.3}]
set narrow_penalty [expr {[info exists ::env(SPARES_NARROW_PENALTY)] ? $::env(SPARES_NARROW_PENALTY) : 2.0}]

# A spare that the router's retries move to other free sites stays in its
# region
rename fs_place fs_place_anywhere
set confined 0
proc fs_place {inst tx ty} {
  if {$::confined || ![regexp {^spare_([a-z0-9]+)_[0-9]+_} [$inst getName] -> region]} {
    return [fs_place_anywhere $inst $tx $ty]
  }
  confine $region
  set cost [fs_place_anywhere $inst $tx $ty]
  release $region
  return $cost
}

# Nearest spare of each type for every cell of the function, in microns
array set nearest {}
set types [lsort -unique [lmap {row name type pins} $module {set type}]]
foreach id [lsearch -all $function *] {
  foreach type $types {
    set nearest($id,$type) 1e9
  }
}
proc update_nearest {inst region type} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach id [cells_near $region $x $y [expr {round($::spare_bound * $::micron)}]] {
    lassign [lindex $::function $id] cx cy
    set distance [expr {double(abs($cx - $x) + abs($cy - $y)) / $::micron}]
    if {$distance < $::nearest($id,$type)} {
      set ::nearest($id,$type) $distance
    }
  }
}

# One module: its cells on free sites around the centre, inputs tied
set spares {}
set tie_nets {}
array set module_count {}
foreach {region box} $regions {
  set module_count($region) 0
}
proc add_module {region x y} {
  global module masters offset width row_height micron block
  set index $::module_count($region)
  incr ::module_count($region)
  set prefix spare_${region}_$index
  foreach level {lo hi} {
    set net($level) [odb::dbNet_create $block ${prefix}_$level]
    $net($level) setSigType SIGNAL
    lappend ::tie_nets $net($level)
  }
  foreach {row name type pins} $module {
    set inst [odb::dbInst_create $block $masters($name) ${prefix}_$name]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect $net($level)
    }
    set tx [expr {$x - $width($row) / 2 + $offset($name) + [$masters($name) getWidth] / 2}]
    set ty [expr {$y + ($row - 0.5) * $row_height}]
    set ::fs_cover_penalty [expr {[$masters($name) getWidth] > $micron ? $::wide_penalty : $::narrow_penalty}]
    fs_place $inst $tx $ty
    lappend ::spares $inst
    update_nearest $inst $region $type
  }
}

# Staggered rows
# Module centres stand on a checkerboard with a row along each edge of the
# region, no pitch over the lattice radius, so every point of the region lies
# within that radius of a centre. A centre inside a macro's halo, or with no
# cell of the function within the bound, is left out.
set spare_bound 15.0
set lattice_radius [expr {[info exists ::env(SPARES_RADIUS)] ? $::env(SPARES_RADIUS) : 12.0}]
set inset [expr {round(0.8 * $micron)}]
set fill_bound [expr {[info exists ::env(SPARES_FILL_BOUND)] ? $::env(SPARES_FILL_BOUND) : 14.0}]
set radius [expr {round($lattice_radius * $micron)}]
set fill_shift [expr {round(([info exists ::env(SPARES_FILL_SHIFT)] ? $::env(SPARES_FILL_SHIFT) : 4.0) * $micron)}]
array set lattice_count {}
array set fill_count {}
foreach {region box} $regions {
  lassign $box x0 y0 x1 y1
  set lx0 [expr {$x0 + $inset}]
  set ly0 [expr {$y0 + $inset}]
  set columns [expr {max(1, int(ceil(double($x1 - $x0 - 2 * $inset) / $radius)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0 - 2 * $inset) / $radius)))}]
  set pitch_x [expr {double($x1 - $x0 - 2 * $inset) / $columns}]
  set pitch_y [expr {double($y1 - $y0 - 2 * $inset) / $rows}]
  set lattice_count($region) 0
  confine $region
  set confined 1
  for {set j 0} {$j <= $rows} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
      set x [expr {round($lx0 + $i * $pitch_x)}]
      set y [expr {round($ly0 + $j * $pitch_y)}]
      if {[in_macro $x $y] || ![llength [cells_near $region $x $y [expr {round($spare_bound * $micron)}]]]} {
        continue
      }
      add_module $region $x $y
      incr lattice_count($region)
    }
  }

  # Cells still short of a spare of some type get a module of their own,
  # first the one nearest the region's south-west corner
  set fill_count($region) 0
  set tried {}
  while {1} {
    set worst ""
    foreach id [lsearch -all -index 2 $function $region] {
      set far 0
      foreach type $types {
        if {$nearest($id,$type) > $fill_bound} {
          set far 1
          break
        }
      }
      if {$far} {
        lassign [lindex $function $id] cx cy
        if {$worst eq "" || $cx + $cy < [lindex $worst 0] + [lindex $worst 1]} {
          set worst [list $cx $cy $id]
        }
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst cx cy worst_id
    dict incr tried $worst_id
    if {[dict get $tried $worst_id] > 2} {
      set far {}
      foreach type $types {
        if {$nearest($worst_id,$type) > $fill_bound} {
          lappend far [format "%s %.1f um" $type $nearest($worst_id,$type)]
        }
      }
      error [format "spares: a module of its own leaves the cell at %.3f %.3f um in %s short of %s" \
               [expr {double($cx) / $micron}] [expr {double($cy) / $micron}] $region [join $far {, }]]
    }
    # The cell is the uncovered one nearest the south-west corner, so the
    # module goes north-east of it where that is free of macros, and on the
    # cell itself if that left it uncovered
    set shift [expr {[dict get $tried $worst_id] == 1 ? $fill_shift : 0}]
    foreach {dx dy} [list $shift $shift $shift 0 0 $shift 0 0] {
      set x [expr {min(max($cx + $dx, $x0 + $inset), $x1 - $inset)}]
      set y [expr {min(max($cy + $dy, $y0 + $inset), $y1 - $inset)}]
      if {![in_macro $x $y]} {
        break
      }
    }
    add_module $region $x $y
    incr fill_count($region)
    if {$fill_count($region) > 200} {
      error "spares: region $region still short of spares after 200 extra modules"
    }
  }
  release $region
  set confined 0
  puts "spares: $region $columns x $rows lattice of [format %.2f [expr {$pitch_x / $micron}]] x [format %.2f [expr {$pitch_y / $micron}]] um, $lattice_count($region) modules on it, $fill_count($region) added"
}
# The supply connection skips cells that are dont_touch, so the spares get
# it first
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
elapsed "placement"

# Plan
# The nets to route: the tie nets, and held nets with M1, V1 or M2 wires over
# a spare, which would leave its pins without access
# For the flop, whose pins are on M2, a wire that ends on the site next to
# it counts too (end-of-line keep-out on M2)
set covering {}
set site [lindex $fs_rows 0 3]
foreach inst $spares {
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isSequential] ? $site : 0}]
  foreach name [fs_covering [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]] {
    dict set covering $name 1
  }
}
set out [open $::env(RESULTS_DIR)/spares_plan.txt w]
puts $out "# Generated by flow/spares.tcl: spare modules placed on the capture stage's database, before routing"
puts $out "lattice_radius_um $lattice_radius"
puts $out "fill_bound_um $fill_bound"
foreach {region box} $regions {
  set region_spares [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] spare_${region}_*]
  set count [llength [lsearch -all -index 2 $function $region]]
  puts $out [format "region %s box %.3f %.3f %.3f %.3f function_cells %d modules %d lattice %d added %d spare_cells %d" \
               $region {*}[lmap value $box {expr {double($value) / $micron}}] $count \
               $module_count($region) $lattice_count($region) $fill_count($region) [llength $region_spares]]
}
foreach {region box} $regions {
  set ids [lsearch -all -index 2 $function $region]
  set line "reach $region"
  foreach type $types {
    set worst 0.0
    foreach id $ids {
      set worst [expr {max($worst, $nearest($id,$type))}]
    }
    append line [format " %s %.2f" $type $worst]
  }
  puts $out $line
}
set modules [expr {[llength $spares] / ([llength $module] / 4)}]
puts $out "modules $modules"
puts $out "cells_added [llength $spares]"
puts $out "critical_nets [dict size $critical]"
puts $out "tie_nets [llength $tie_nets]"
puts $out "held_nets_over_spares [dict size $covering]"
foreach name [lsort [dict keys $covering]] {
  puts $out "held $name"
}
close $out
puts "spares: [llength $spares] cells in $modules modules, [llength $tie_nets] tie nets, [dict size $covering] held nets over spares"
if {[info exists ::env(SPARES_PLAN)]} {
  write_db $::env(RESULTS_DIR)/5_spares_placed.odb
  exit
}

# Routing
# A global route of the whole block routes only the nets without wires, so
# the tie nets and the held nets over spares get guides and every other net
# keeps its wire.
foreach name [dict keys $covering] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
global_route -allow_congestion
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "spares: [llength $unguided] nets to route have no guides, among them [lrange $unguided 0 4]"
}
set eco_cells $spares
route_changes $block spares
elapsed "routing"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force [file rootname $::env(SPARES_START)].sdc $::env(RESULTS_DIR)/5_route.sdc
puts "spares: [llength $spares] cells added"
