# Floorplan and scan targets on a placed database: ODB, SYNTH_ODB, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER

set failures 0
proc report {check ok detail} {
  global failures
  if {$ok} {
    puts "PASS $check: $detail"
  } else {
    puts "FAIL $check: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

source [file join [file dirname [info script]] tie_off.tcl]

# Unchecked inputs fail the run
foreach name {ODB SYNTH_ODB MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL settings: $name is not given"
    exit 1
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Utilization at the start: the synthesized netlist's cells and macros over the core
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(SYNTH_ODB)
set start_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + double([$master getWidth]) * [$master getHeight]}]
}
set start_area [expr {$start_area / pow([[[$synth getChip] getBlock] getDbUnitsPerMicron], 2)}]
set utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill, decap and tap cells are not logic
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
set spare_note [expr {$spare_area > 0 ? [format " (spare cells %.2f%% more)" [expr {100.0 * $spare_area / ($core_width * $core_height)}]] : ""}]
report utilization [expr {abs($utilization - 53.0) <= 0.5}] \
  [format "%.2f%% at the start (target 53%% within 0.5), %.2f%% in this database%s" $utilization \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}] $spare_note]
set aspect [expr {$core_width / $core_height}]
report aspect [expr {abs($aspect - 1.4) <= 0.01}] [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]

# Macros: inside the core, on the site and row grid, apart, fixed, R0 or MY
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set illegal {}
set turned {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend illegal "$name off the placement grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend illegal "$name not fixed ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    if {[string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "$name [$inst getOrient]"
  }
}
report macro_legal [expr {[llength $macros] == 20 && ![llength $illegal]}] \
  "[llength $macros] macros, expected 20[expr {[llength $illegal] ? ": [join $illegal {, }]" : ""}]"
report macro_orientation [expr {![llength $turned]}] \
  [expr {[llength $turned] ? [join $turned {, }] : "every macro in R0 or MY"}]

# Keep-outs: a placement blockage over every macro and at least 1 um around it,
# and no standard cell in that ring
set ring [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set bare {}
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - $ring, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $ring, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $ring, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $ring, [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend bare [$inst getName]
  }
  set keepout($inst) [list $x1 $y1 $x2 $y2]
}
foreach inst [$block getInsts] {
  if {[is_macro $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $keepout($macro) x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend crowded "[$inst getName] by [$macro getName]"
    }
  }
}
report keepout [expr {![llength $bare] && ![llength $crowded]}] \
  "[llength $bare] macros without a blockage, [llength $crowded] cells inside a keep-out[expr {[llength $crowded] ? " ([join [lrange $crowded 0 4] {, }])" : ""}]"

# Pin sides by interface: heads 0 and 1 west, 2 and 3 east (even heads in the
# upper half), AXI4, the core and scan clocks and the core reset south,
# command, test controls and core scan pins north
set rules {
  {h0_* left upper} {clk_h0 left upper} {rst_h0_n left upper}
  {h1_* left lower} {clk_h1 left lower} {rst_h1_n left lower}
  {h2_* right upper} {clk_h2 right upper} {rst_h2_n right upper}
  {h3_* right lower} {clk_h3 right lower} {rst_h3_n right lower}
  {m_axi_* bottom any} {clk_core bottom any} {clk_scan bottom any} {rst_core_n bottom any}
  {cmd_* top any} {test_mode top any} {scan_en top any}
}
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side none
  if {[llength [$bterm getBPins]] && [[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    if {[$box xMin] == [$die xMin]} { set side left }
    if {[$box xMax] == [$die xMax]} { set side right }
    if {[$box yMin] == [$die yMin]} { set side bottom }
    if {[$box yMax] == [$die yMax]} { set side top }
  }
  set half [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "upper" : "lower"}]
  set rule ""
  if {[regexp {^scan_(in|out)\[([0-7])\]$} $name -> - chain]} {
    # Core chains end on the north edge, head chains on their head's pins
    if {$chain < 4} {
      set rule {scan top any}
    } else {
      set rule [lindex $rules [expr {3 * ($chain - 4)}]]
    }
  } else {
    foreach candidate $rules {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
  }
  incr pin_count
  if {$rule eq ""} {
    lappend wrong "$name has no rule"
  } elseif {$side ne [lindex $rule 1] || ([lindex $rule 2] ne "any" && $half ne [lindex $rule 2])} {
    lappend wrong "$name on $side $half, expected [lrange $rule 1 2]"
  }
}
report pin_side [expr {![llength $wrong]}] \
  "$pin_count pins[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : " on their interface's edge"}]"

# The scan clock beside clk_core, so that both reach the core multiplexer over
# one route
proc pin_point {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_point $block clk_core] core_x core_y
lassign [pin_point $block clk_scan] scan_x scan_y
set apart [expr {abs($core_x - $scan_x) + abs($core_y - $scan_y)}]
report scan_clock [expr {$apart <= [$block getDbUnitsPerMicron] * 5}] \
  "clk_scan [format %.2f [um $apart]] um from clk_core (at most 5 um)"

# Scan chains: scan_in[k] to scan_out[k] through SDFH flops, tracing through
# buffers, inverters and the scan output gates, all in one clock domain, without synchronizer stages
proc clock_domain {inst} {
  return [net_domain [[$inst findITerm CLK] getNet] [$inst getName]]
}

# Domains are kept by net: a clock net has thousands of loads but one driver.
proc net_domain {net name} {
  global domain_of_net
  if {$net eq "NULL"} {
    return none
  }
  if {![info exists domain_of_net($net)]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[regexp {^u_clk_mux_(core|h[0-3])\.} [$driver getName] -> domain]} {
      set domain_of_net($net) $domain
    } else {
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL"} {
        return none
      }
      set domain_of_net($net) [net_domain [$input getNet] $name]
    }
  }
  return $domain_of_net($net)
}

# The scan inputs and scan outputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]
              || ([string match AND2* $master] && [string match scan_out_gate* [$inst getName]])} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set synchronizer {\.stage[0-9](\\?\[[0-9]+\\?\])?(\$|$)}
set problems {}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain < 4 ? "core" : "h[expr {$chain - 4}]"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain splits or stops after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      if {$load ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $load"
      }
      break
    }
    if {[info exists seen($load)]} {
      lappend problems "[$load getName] is in two chains"
      break
    }
    set seen($load) $chain
    if {[clock_domain $load] ne $domain} {
      lappend problems "chain $chain ($domain) holds [$load getName] of [clock_domain $load]"
    }
    if {[regexp $synchronizer [$load getName]]} {
      lappend problems "chain $chain holds the synchronizer stage [$load getName]"
    }
    incr length
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$load getName]"
      break
    }
  }
  lappend lengths $length
  incr chained $length
}

# A scan flop stays out of the chains only with its clock pin tied off.
set unscanned 0
set tied_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![info exists seen($inst)]} {
    if {[clock_tied_off $inst]} {
      incr tied_off
    } else {
      lappend problems "[$inst getName] is in no chain"
    }
  }
  if {[string match DFFHQN* $master]} {
    if {![regexp $synchronizer [$inst getName]]} {
      lappend problems "[$inst getName] is a plain flop outside the synchronizers"
    }
    incr unscanned
  }
}
report scan_chains [expr {![llength $problems] && [llength $lengths] == 8}] \
  "lengths [join $lengths { }], $chained scan flops, $unscanned synchronizer flops kept out[expr {$tied_off ? ", $tied_off scan flops with a tied-off clock kept out" : ""}][expr {[llength $problems] ? ": [join [lrange $problems 0 9] {, }]" : ""}]"

# Routing layers: the flow's range ends at the specification's top layer, and
# no pin or signal wire lies above it
set limits [open signoff/rme.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
# Routed wires are held to the top layer by the sign-off routing check; this
# check covers the flow's settings and the pins.
report routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer && $min_level >= 1 && $min_level <= $top_level && ![llength $high]}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), top layer $top_layer[expr {[llength $high] ? ", above it: [join [lrange $high 0 4] {, }]" : ""}]"

# Supplies: every supply pin on a supply net, and both nets pass the grid check
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set grid {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend grid "$net: $message"
  }
}
report supply [expr {![llength $loose] && ![llength $grid]}] \
  "[llength $loose] supply pins off their net[expr {[llength $loose] ? " ([join [lrange $loose 0 4] {, }])" : ""}], grid check [expr {[llength $grid] ? [join $grid {; }] : "clean on VDD and VSS"}]"

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
