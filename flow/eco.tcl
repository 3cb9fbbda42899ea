# ECO on the routed database: faster Vt for setup, delay cells for hold,
# stronger drivers for slew and load

set root [pwd]
set script [file normalize [info script]]
set threads $::env(NUM_CORES)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set limit_share 0.03
# Modes of the repair: func and shift, and capture as well where a stage sets
# ECO_MODES (the capture, spares and repair stages)
set modes [concat {*}[lmap mode [expr {[info exists ::env(ECO_MODES)] ? $::env(ECO_MODES) : {func shift}}] {
  list $mode constraints/$mode.sdc
}]]
set libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

# OpenSTA passes no clock through an ICG whose SE is held high, as in shift
# mode, so the registers behind it would go untimed. Each corner therefore
# reads a copy of the sequential Liberty without the condition on that arc.
proc read_corner {corner} {
  set copies $::env(OBJECTS_DIR)/eco_lib
  file mkdir $copies
  foreach file [concat $::env([dict get $::libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    if {[string match *SEQ* [file tail $file]]} {
      set copy $copies/[file tail $file]
      if {![file exists $copy]} {
        set in [open $file]
        set text [string map {{when : "(ENA) + (!ENA * SE)";} {}} [read $in]]
        close $in
        set out [open $copy.[pid] w]
        puts -nonewline $out $text
        close $out
        file rename -force $copy.[pid] $copy
      }
      set file $copy
    }
    read_liberty $file
  }
}

# Sign-off SDC of one mode, read as sign-off reads it
proc constrain {mode parasitics} {
  set ::clock_tree_built 1
  cd $::root
  source [dict get $::modes $mode]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  # The port budgets fix each net's reduced model when they ask for arrivals,
  # so the parasitics are read again after the SDC.
  read_spef $parasitics
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Pins whose slew or load comes within the given share of its limit, as
# {word pin slack} from the timer's own report of the worst pins
proc limit_misses {share args} {
  set file $::env(OBJECTS_DIR)/eco_limits_[pid].txt
  report_check_types -max_slew -max_capacitance -max_count 1000 {*}$args > $file
  set in [open $file]
  set text [read $in]
  close $in
  file delete $file
  set word ""
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set word [string map {capacitance load} $kind]
    } elseif {[regexp {^(\S+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> pin limit slack]
              && $slack < $share * $limit} {
      lappend misses [list $word $pin $slack]
    }
  }
  return $misses
}

# Extraction session: the router's patches are lost in extraction, so it
# runs on a written copy, never on the database that the ECO writes.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# Check session: one mode at one corner, started by the ECO session below
if {[info exists ::env(ECO_CHECK)]} {
  lassign $::env(ECO_CHECK) mode corner
  read_corner $corner
  read_db $::env(ECO_ODB)
  read_spef $::env(ECO_SPEF)
  constrain $mode $::env(ECO_SPEF)
  set out [open $::env(ECO_OUT) w]
  foreach {side word bound} [list min hold [expr {$hold_margin + 20}] max setup [expr {$setup_margin + 100}]] {
    puts $out "worst $word [ps [sta::worst_slack_cmd $side]]"
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $bound] {
      puts $out "$word [sta::get_full_name [$end pin]] [ps [$end slack]]"
    }
  }
  foreach miss [limit_misses $limit_share] {
    puts $out $miss
  }

  # Delay cells into a flop's input and a short wire (1 fF)
  foreach cell [get_lib_cells */HB*] {
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "output"} {
        set delay [expr {[get_property $port intrinsic_delay] + 1.0 * [get_property $port drive_resistance]}]
        puts $out "cell [get_name $cell] $delay"
      }
    }
  }
  close $out
  exit
}

proc usable {cell} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

proc elapsed {step} {
  set peak 0
  regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak
  puts [format "eco: %s done at %d s, peak %.1f GB" $step [expr {[clock seconds] - $::start}] [expr {$peak / 1048576.0}]]
}

# Writes a copy of the database as it stands, and its parasitics from the
# extraction session
proc parasitics {tag} {
  set odb $::env(OBJECTS_DIR)/eco_$tag.odb
  set spef $::env(OBJECTS_DIR)/eco_$tag.spef
  set log $::env(LOG_DIR)/5_4_eco_${tag}_extract.log
  file delete $spef
  write_db $odb
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  set ::env(ECO_EXTRACT) 1
  set failed [catch {exec openroad -no_splash -no_init -exit -threads 1 $::script >& $log} message]
  unset ::env(ECO_EXTRACT)
  if {$failed || ![file exists $spef]} {
    error "eco: the extraction of $tag failed ($message), see $log"
  }
  return [list $odb $spef]
}

# Times the database as it stands in every mode at the given corners, each in
# a session of its own, and returns {mode corner} -> word -> name -> value.
proc check {corners tag} {
  lassign [parasitics $tag] odb spef
  read_spef $spef
  set sessions {}
  foreach mode [dict keys $::modes] {
    foreach corner $corners {
      lappend sessions [list $mode $corner]
    }
  }

  # Sessions of one thread each, as many at once as the flow has threads
  set found {}
  for {set first 0} {$first < [llength $sessions]} {incr first $::threads} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + $::threads - 1}]] {
      lassign $session mode corner
      set ::env(ECO_CHECK) $session
      set ::env(ECO_OUT) $::env(OBJECTS_DIR)/eco_${tag}_${mode}_$corner.txt
      set log $::env(LOG_DIR)/5_4_eco_${tag}_${mode}_$corner.log
      lappend running $session [open "|openroad -no_splash -no_init -exit -threads 1 $::script >& $log" w] $::env(ECO_OUT) $log
    }
    unset ::env(ECO_CHECK)
    foreach {session pipe out log} $running {
      if {[catch {close $pipe} message]} {
        error "eco: the check of $session failed ($message), see $log"
      }
      set in [open $out]
      foreach line [split [read $in] \n] {
        if {[llength $line] == 3} {
          dict set found $session {*}$line
        }
      }
      close $in
      if {![dict exists $found $session worst hold]} {
        error "eco: the check of $session wrote no slack, see $log"
      }
      set worst [dict get $found $session worst]
      set strained 0
      foreach word {slew load} {
        if {[dict exists $found $session $word]} {
          incr strained [dict size [dict get $found $session $word]]
        }
      }
      puts "eco: $tag $session setup [dict get $worst setup] ps, hold [dict get $worst hold] ps,\
            $strained pins near their slew or load limit"
    }
  }
  file delete $odb $spef
  return $found
}

set start [clock seconds]
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc

# Design at the slow corner in the functional mode
read_corner SS
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
lassign [parasitics start] odb spef
constrain func $spef
file delete $odb $spef
puts "eco: func SS setup [ps [sta::worst_slack_cmd max]] ps before the ECO"
elapsed "loading"

# Setup
# Cells on the failing paths take the SLVT flavour of their master, which has
# the same footprint and pins, so their wires stay as routed.
proc faster {master} {
  if {![regsub {_(L|R)$} $master _SL faster] || ![usable $faster]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$faster] 0]
}
proc swap_setup {} {
  global setup_margin swapped
  set total 0
  for {set pass 0} {$pass < 20} {incr pass} {
    set changed 0
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $setup_margin] {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$pin instance]
        if {[llength [get_pins -quiet -of_objects $inst -filter is_register_clock]]} {
          continue
        }
        set better [faster [[$inst cell] name]]
        if {$better ne ""} {
          replace_cell $inst $better
          dict set swapped [get_full_name $inst] 1
          incr changed
        }
      }
    }
    incr total $changed
    if {!$changed} {
      break
    }
  }
  return $total
}
set swapped {}
swap_setup
puts "eco: [dict size $swapped] cells to SLVT, func SS setup [ps [sta::worst_slack_cmd max]] ps"
elapsed "setup"

# Held nets
# The detailed router revisits every routed net of the die when any net is
# routed, which took over 20 GB here. Every unchanged net is therefore held as
# a special net with the shapes of its wire, which the router only avoids,
# and released afterwards. The shapes follow the database's own reading of a
# wire, segment by segment, with default extensions, rules and patches.
proc hold_setup {block} {
  global hold_layers hold_vias hold_tech_vias hold_rules
  set tech [$block getTech]
  set hold_layers {}
  set hold_vias {}
  set hold_tech_vias {}
  set hold_rules {block {} tech {}}
  foreach layer [$tech getLayers] {
    dict set hold_layers [$layer getId] $layer
  }
  foreach via [$block getVias] {
    dict set hold_vias [$via getId] $via
  }
  foreach via [$tech getVias] {
    dict set hold_tech_vias [$via getId] $via
  }
  foreach {kind owner} [list block $block tech $tech] {
    foreach rule [$owner getNonDefaultRules] {
      foreach layer [$tech getLayers] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
          dict set hold_rules $kind [$layer_rule getId] [$layer_rule getWidth]
        }
      }
    }
  }
}

proc hold_net {net} {
  upvar #0 hold_layers layers hold_vias vias hold_tech_vias tech_vias hold_rules rules
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count [$wire length]
  set layer NULL
  set half 0
  set wide 0
  set points 0
  lassign {0 0 0 0} x y ext has_ext
  for {set index 0} {$index < $count} {} {
    set op [$wire getOpcode $index]
    set value [$wire getData $index]
    incr index
    switch [expr {$op & 31}] {
      0 - 1 - 13 {
        set layer [dict get $layers $value]
        set points 0
        set half [expr {[$layer getWidth] / 2}]
      }
      2 {
        lassign [hold_point $wire $value] x y layer
        lassign {0 0 0} ext has_ext points
        set half [expr {[$layer getWidth] / 2}]
      }
      3 {
        set half [expr {[dict get $rules [expr {$op & 128 ? "block" : "tech"}] $value] / 2}]
        set wide 1
      }
      4 - 5 {
        set kind [expr {$op & 31}]
        if {$kind == 4} {
          set next_x $value
          if {$points == 0} {
            set op [$wire getOpcode $index]
            set next_y [$wire getData $index]
            incr index
          } else {
            set next_y $y
          }
        } else {
          set next_x $x
          set next_y $value
        }
        set next_ext 0
        set has_next_ext 0
        if {$op & 128} {
          set next_ext [$wire getData $index]
          set has_next_ext 1
          incr index
        }
        if {[incr points] > 1} {
          set across $half
          if {!$wide && [$layer getDirection] eq [expr {$kind == 4 ? "VERTICAL" : "HORIZONTAL"}]} {
            set across [expr {[$layer getWrongWayWidth] / 2}]
          }
          hold_segment $swire $layer $x $y $ext $has_ext $next_x $next_y $next_ext $has_next_ext $across $half
        }
        lassign [list $next_x $next_y $next_ext $has_next_ext] x y ext has_ext
      }
      6 {
        incr points
        if {$op & 128} {
          set ext $value
          set has_ext 1
        } elseif {$has_ext} {
          lassign {0 0} ext has_ext
        } elseif {$points > 1} {
          hold_segment $swire $layer $x $y $ext $has_ext $x $y 0 0 $half $half
        }
      }
      7 - 8 {
        set via [dict get [expr {($op & 31) == 7 ? $vias : $tech_vias}] $value]
        set layer [expr {$op & 128 ? [$via getTopLayer] : [$via getBottomLayer]}]
        if {!$wide} {
          set half [expr {[$layer getWidth] / 2}]
        }
        lassign {0 0} ext has_ext
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      14 {
        set corners [list $value [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                       [$wire getData [expr {$index + 2}]]]
        incr index 3
        lassign $corners low_x low_y high_x high_y
        odb::dbSBox_create $swire $layer [expr {$x + $low_x}] [expr {$y + $low_y}] \
          [expr {$x + $high_x}] [expr {$y + $high_y}] STRIPE
      }
    }
  }
}

proc hold_segment {swire layer x y ext has_ext next_x next_y next_ext has_next_ext across default} {
  set before [expr {$has_ext ? $ext : $default}]
  set after [expr {$has_next_ext ? $next_ext : $default}]
  if {$next_x == $x} {
    if {$next_y > $y} {
      set box [list [expr {$x - $across}] [expr {$y - $before}] [expr {$x + $across}] [expr {$next_y + $after}]]
    } elseif {$next_y < $y} {
      set box [list [expr {$x - $across}] [expr {$next_y - $after}] [expr {$x + $across}] [expr {$y + $before}]]
    } else {
      set box [list [expr {$x - $across}] [expr {$y - $across}] [expr {$x + $across}] [expr {$y + $across}]]
    }
  } elseif {$next_x > $x} {
    set box [list [expr {$x - $before}] [expr {$y - $across}] [expr {$next_x + $after}] [expr {$y + $across}]]
  } else {
    set box [list [expr {$next_x - $after}] [expr {$y - $across}] [expr {$x + $before}] [expr {$y + $across}]]
  }
  odb::dbSBox_create $swire $layer {*}$box STRIPE
}

# Point and layer that a junction refers to
proc hold_point {wire index} {
  upvar #0 hold_layers layers hold_vias vias hold_tech_vias tech_vias
  lassign {{} {} {}} x y layer
  while {$x eq "" || $y eq "" || $layer eq ""} {
    set op [$wire getOpcode $index]
    set value [$wire getData $index]
    switch [expr {$op & 31}] {
      0 - 1 {
        if {$layer eq ""} {
          set layer [dict get $layers $value]
        }
      }
      2 {
        set index $value
        continue
      }
      4 {
        if {$x eq ""} {
          set x $value
        }
      }
      5 {
        if {$y eq ""} {
          set y $value
        }
      }
      7 - 8 {
        if {$layer eq ""} {
          set via [dict get [expr {($op & 31) == 7 ? $vias : $tech_vias}] $value]
          set layer [expr {$op & 128 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    incr index -1
  }
  return [list $x $y $layer]
}

# Legalizes the given cells only: every other placed cell is locked for the
# run and placed again after it, so cells that came locked stay so.
proc legalize {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $cells $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Guides over a net's whole pin box on every routing layer
proc open_guides {net} {
  set block [$net getBlock]
  set tech [$block getTech]
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set low_x [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin)}]
  set low_y [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin)}]
  set high_x [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin)}]
  set high_y [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin)}]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  $net clearGuides
  foreach layer $layers above [lrange $layers 1 end] {
    if {$above eq ""} {
      set above $layer
    }
    set guide [odb::dbGuide_create $net $layer $above [odb::new_Rect $low_x $low_y $high_x $high_y] 0]
    $guide setIsConnectedToTerm [expr {$layer eq [lindex $layers 0]}]
  }
}

# Retry without the incremental global route (its guides stopped the
# detailed router with DRT-0218 on a database that an ECO had changed): each
# cell moves to other free sites, and its nets, the given nets and held nets
# over its new place lose their wires and get guides from a global route of
# the nets without wires.
proc route_unwired {block cells nets {move 1}} {
  foreach inst $cells {
    set box [$inst getBBox]
    set old [expr {$move ? [fs_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : {}}]
    fs_release_inst $inst
    set saved {}
    foreach {id s0 s1} $old {
      lappend saved $id $s0 [string range $::fs_row_string($id) $s0 $s1]
      fs_mark $id $s0 $s1 x
    }
    lassign [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    fs_place $inst $x $y
    foreach {id s0 text} $saved {
      set ::fs_row_string($id) [string replace $::fs_row_string($id) $s0 [expr {$s0 + [string length $text] - 1}] $text]
    }
    set box [$inst getBBox]
    foreach name [fs_covering [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend nets [$block findNet $name]
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  global_connect
  global_route -allow_congestion
}

# Routes the nets without wires, with every routed net held. A violation
# that the router cannot clear within ten passes is a new cell whose pins lie
# under held wires (a filler's gap was free of them only above M1), so that
# cell moves to another gap and its nets are routed again, over their whole
# pin box. Rerouting the held net instead failed (DRT-0218), because its old
# guides no longer cover the access points that the router picks. A pin that
# the router finds no access point for (DRT-1231) is treated the same way,
# and on an old cell all of that cell's nets are routed again.
proc route_changes {block round} {
  for {set attempt 1} {1} {incr attempt} {
    # The router's writer drops the wire of a special net, so each held wire
    # is detached for the run and attached again afterwards.
    set held {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      hold_net $net
      set wire [$net getWire]
      $wire detach
      $net clearGuides
      $net setSpecial
      lappend held $net $wire
    }
    # The router's writer crashes on access points of instances that it no
    # longer visits, so the earlier run's points are dropped. It finds new
    # ones for the cells on the nets to route.
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
    set loose {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loose [$net getName]
      }
    }
    puts "eco: [expr {[llength $held] / 2}] nets held, [llength $loose] to route ([join [lrange $loose 0 9]])"

    set drc $::env(REPORTS_DIR)/5_eco_drc_$round.rpt
    set log $::env(OBJECTS_DIR)/eco_route.txt
    file delete $drc
    set failed [catch {tee -file $log [list detailed_route -output_drc $drc -droute_end_iter 10 -verbose 1]} message]
    foreach {net wire} $held {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      $wire attach $net
    }

    set report ""
    if {[file exists $drc]} {
      set in [open $drc]
      set report [read $in]
      close $in
    }
    set violations [regexp -all -line {^\s*violation type:} $report]
    set stuck {}
    if {$failed} {
      set in [open $log]
      set text [read $in]
      close $in

      # The global router keeps its own routes between calls, so a net that
      # a buffer split after an earlier call can get guides that miss its
      # pins (DRT-0218 on a drive buffer's input net in a trial): such a net
      # gets guides over its whole pin box and the run starts again.
      if {[info exists ::eco_unwired] && $::eco_unwired
          && [regexp {DRT-0218\] Guide is not connected to design for net (\S+)} $text -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL" || $attempt == 4} {
          error "eco: detailed routing failed ($message)"
        }
        puts "eco: guides of $name miss its pins, so they open over its pin box"
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        open_guides $net
        continue
      }
      if {![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> name term]} {
        error "eco: detailed routing failed ($message)"
      }
      set stuck [$block findInst [string map {\\ {}} $name]]
      if {$stuck eq "NULL"} {
        error "eco: detailed routing found no access point on $name/$term, an instance not in the database"
      }
      incr violations
    } elseif {!$violations} {
      break
    }
    if {$attempt == 4} {
      write_db $::env(OBJECTS_DIR)/eco_failed.odb
      error "eco: $violations routing violations left, see $drc, $log and eco_failed.odb"
    }
    set again {}
    set moved {}
    if {$stuck ne ""} {
      if {$stuck in $::eco_cells} {
        dict set moved $stuck 1
      }
      foreach term [$stuck getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
          dict set again $net 1
        }
      }
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      # Without the incremental route, a held net in a violation is routed
      # again too.
      if {[info exists ::eco_unwired] && $::eco_unwired} {
        dict set again $net 1
      }
      foreach term [$net getITerms] {
        if {[$term getInst] in $::eco_cells} {
          dict set again $net 1
          dict set moved [$term getInst] 1
        }
      }
    }
    if {![dict size $again]} {
      error "eco: $violations routing violations left away from the new nets, see $drc"
    }

    if {[info exists ::eco_unwired] && $::eco_unwired} {
      route_unwired $block [dict keys $moved] [dict keys $again]
      puts "eco: $violations routing violations, [dict size $moved] new cells moved"
      elapsed "routing attempt $attempt"
      continue
    }

    # A blockage over each of those cells sends it to another gap.
    global_route -start_incremental
    set blockages {}
    foreach inst [dict keys $moved] {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[dict size $moved]} {
      legalize $block $moved
    }
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst [dict keys $moved] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    foreach net [dict keys $again] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    foreach net [dict keys $again] {
      open_guides $net
    }
    puts "eco: $violations routing violations, [dict size $moved] new cells moved"
    elapsed "routing attempt $attempt"
  }

  set open {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "eco: [llength $open] nets without wires, among them [lrange $open 0 4]"
  }
}

# Cells of the master's family with its pins, larger or of a faster Vt, by
# area and then Vt
proc stronger {master} {
  if {![regexp {^(.+x)[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
    return {}
  }
  set area [get_property [get_lib_cells */$master] area]
  set rank [lsearch {R L SL} $vt]
  set ports [lsort [lmap port [get_lib_pins -of_objects [get_lib_cells */$master]] {get_name $port}]]
  set choices {}
  foreach cell [get_lib_cells */${family}*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {![usable $name] || ![regexp {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> vt]
        || [lsort [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]] ne $ports} {
      continue
    }
    set cell_area [get_property $cell area]
    set cell_rank [lsearch {R L SL} $vt]
    if {$cell_area > $area || ($cell_area == $area && $cell_rank > $rank)} {
      lappend choices [list $cell_area $cell_rank $name]
    }
  }
  return [lmap choice [lsort -real -index 0 [lsort -integer -index 1 $choices]] {lindex $choice 2}]
}

# Hold
# Each endpoint under the margin at FF or TT, in either mode, gets a delay
# cell right in front of it, within its setup slack at SS in both modes. The
# changes are routed before the next round's check, since a net without wires
# would read as much faster than it will be.
remove_fillers
source $::env(FASTROUTE_TCL)
hold_setup $block
# A later stage's database is repaired without the incremental global
# route: changed cells go to free sites and their nets are routed from a
# global route of the nets without wires (route_unwired). The timing ECO's
# own run keeps the incremental route.
set eco_unwired [expr {[info exists ::env(ECO_ROUTE_UNWIRED)] && $::env(ECO_ROUTE_UNWIRED)}]
if {$eco_unwired} {
  source [file join [file dirname $script] free_sites.tcl]
  fs_init $block
}
set added {}
set resized {}
set eco_cells {}
set drive_buffers {}
for {set round 1} {1} {incr round} {
  set found [check {FF TT SS} round$round]
  set need {}
  set capture_need {}
  set room {}
  set delays {}
  dict for {session sides} $found {
    set corner [lindex $session 1]
    foreach word {setup hold cell} {
      if {![dict exists $sides $word]} {
        dict set sides $word {}
      }
    }
    if {$corner eq "SS"} {
      dict for {pin slack} [dict get $sides setup] {
        if {![dict exists $room $pin] || $slack < [dict get $room $pin]} {
          dict set room $pin $slack
        }
      }
    } else {
      dict for {pin slack} [dict get $sides hold] {
        set short [expr {$hold_margin - $slack}]
        if {$short > 0 && [lindex $session 0] eq "capture"} {
          dict set capture_need $pin $slack
          continue
        }
        if {$short > 0 && (![dict exists $need $pin $corner] || $short > [dict get $need $pin $corner])} {
          dict set need $pin $corner $short
        }
      }
    }
    dict for {cell delay} [dict get $sides cell] {
      if {[usable $cell]} {
        dict set delays $cell $corner $delay
      }
    }
  }

  # A delay cell at a D pin would slow the same-domain paths into it as well,
  # so a miss that only capture has is left to the capture stage, which
  # delays the crossing's own branch (flow/capture.tcl).
  dict for {pin slack} $capture_need {
    if {![dict exists $need $pin]} {
      error "eco: capture hold slack [format %.2f $slack] ps at $pin, which only capture misses:\
             it is fixed on its crossing branch, never here"
    }
  }

  # Slew and load
  # The driver of each pin near its slew or load limit at SS takes the first
  # cell of its family, by area and then Vt, that keeps every pin of its net
  # clear of the limits.
  set drivers {}
  set buffered {}
  dict for {session sides} $found {
    foreach word {slew load} {
      if {(!$eco_unwired && [lindex $session 1] ne "SS") || ![dict exists $sides $word]} {
        continue
      }
      foreach pin [dict keys [dict get $sides $word]] {
        # Away from SS a functional ECO acts on real misses only; 1.1's own
        # pins near their limit at FF took repairs that never settled.
        if {$eco_unwired && [lindex $session 1] ne "SS" && [dict get $sides $word $pin] >= 0} {
          continue
        }
        set object [get_pins -quiet $pin]
        if {![llength $object]} {
          set object [get_ports $pin]
        }
        set net [get_nets -of_objects $object]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {![llength $driver]} {
          puts "eco: $word near its limit at $pin, whose net is driven from a port"
          continue
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        set choices [stronger $master]
        if {![llength $choices]} {
          puts "eco: $word near its limit at $pin, and $master has no stronger variant, so its net gets a buffer"
          dict set buffered [get_full_name $net] [get_full_name $driver]
          continue
        }
        dict set drivers [get_full_name $inst] [list [get_full_name $net] $choices]
      }
    }
  }

  # A functional ECO's database also gets setup swaps in each round, on the
  # parasitics that the round's check extracted: its new paths are routed
  # after the first swaps. Swaps keep the wires, so the next check judges them.
  set late 0
  if {$eco_unwired} {
    dict for {session sides} $found {
      if {[lindex $session 1] eq "SS" && [dict get $sides worst setup] < $setup_margin} {
        set late 1
      }
    }
    if {$late} {
      set late [swap_setup]
      puts "eco: round $round, $late cells to SLVT for setup, func SS setup [ps [sta::worst_slack_cmd max]] ps"
    }
  }

  if {![dict size $need] && ![dict size $drivers] && ![dict size $buffered] && !$late} {
    break
  }
  if {$round > 3} {
    error "eco: after three rounds, [dict size $need] endpoints under the hold margin and\
           [dict size $drivers] drivers near their slew or load limit, [dict size $buffered] nets to buffer"
  }
  puts "eco: round $round, [dict size $need] endpoints under the hold margin,\
        [dict size $drivers] drivers near their slew or load limit, [dict size $buffered] nets to buffer"
  elapsed "check $round"

  # A flavour of the same size keeps the routed wires, as long as the global
  # router is not tracking changes: a swap inside its incremental run has the
  # cell's nets routed again (route-7's first ECO rerouted a 24-load net that
  # way and turned 5 ps of slew margin into a 31 ps miss). A larger cell is
  # placed again and its nets are routed again. Where no cell clears the
  # limits, the strongest stays and the next round judges it.
  set cells {}
  set grown {}
  dict for {name entry} $drivers {
    lassign $entry net choices
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    foreach chosen $choices {
      replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
      if {![llength [limit_misses $limit_share -net $net]]} {
        break
      }
    }
    dict set resized $name $chosen
    puts "eco: $name from $master to $chosen"
    if {[regsub {_(R|L|SL)$} $chosen {}] ne [regsub {_(R|L|SL)$} $master {}]} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      # A functional ECO keeps 1.1's cells in place: a driver that would
      # grow out of its sites gets a buffer for its loads instead (run
      # error-log-2 moved one scan-enable buffer of 1.1 that way).
      if {$eco_unwired && [sta::sta_to_db_inst $inst] ni $eco_cells} {
        puts "eco: $name stays $master, and its net gets a buffer"
        dict set resized $name $master
        dict set buffered $net [get_full_name [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
        continue
      }
      lappend grown $inst $chosen
    }
  }

  if {!$eco_unwired} {
    global_route -start_incremental
  }
  foreach {inst chosen} $grown {
    replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
    set db_inst [sta::sta_to_db_inst $inst]
    dict set cells $db_inst 1
    lappend eco_cells $db_inst
    foreach term [$db_inst getITerms] {
      set term_net [$term getNet]
      if {$term_net ne "NULL" && ![$term_net isSpecial] && [$term_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$term_net getWire]
      }
    }
  }

  # A buffer beside a driver that has no stronger variant (a scan flop)
  # takes over all of its net's loads.
  dict for {net_name driver_name} $buffered {
    set driver_pin [get_pins $driver_name]
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==input"]
    set term [sta::sta_to_db_pin $driver_pin]
    set net [$term getNet]
    lassign [$term getAvgXY] found_xy x y
    set name eco_drive_[llength $eco_cells]
    set micron [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_SL] 0] -load_pins $loads \
                  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                  -buffer_name $name -net_name ${name}_net]
    lappend eco_cells [sta::sta_to_db_inst $buffer]
    lappend drive_buffers $name
    dict set cells [sta::sta_to_db_inst $buffer] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: $name drives the [llength $loads] loads of $driver_name"
  }

  # Delay cells
  dict for {pin shortfall} $need {
    set limit [expr {([dict exists $room $pin] ? [dict get $room $pin] : $setup_margin + 100) - $setup_margin}]

    # Smallest cell that covers the shortfall, else the largest that fits
    set choice ""
    set largest ""
    dict for {cell delay} $delays {
      if {[dict get $delay SS] > $limit} {
        continue
      }
      set enough 1
      dict for {corner short} $shortfall {
        if {[dict get $delay $corner] < $short} {
          set enough 0
        }
      }
      if {$enough && ($choice eq "" || [dict get $delay FF] < [dict get $delays $choice FF])} {
        set choice $cell
      }
      if {$largest eq "" || [dict get $delay FF] > [dict get $delays $largest FF]} {
        set largest $cell
      }
    }
    if {$choice eq ""} {
      set choice $largest
    }
    if {$choice eq ""} {
      puts "eco: no delay cell fits the setup slack at $pin"
      continue
    }

    set load [get_pins -quiet $pin]
    if {[llength $load]} {
      set term [sta::sta_to_db_pin $load]
      lassign [$term getAvgXY] found_xy x y
    } else {
      set load [get_ports $pin]
      set term [sta::sta_to_db_port $load]
      set box [$term getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set net [$term getNet]
    set name eco_hold_[llength $added]
    set micron [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$choice] 0] -load_pins $load \
                  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                  -buffer_name $name -net_name ${name}_net]
    lappend added [sta::sta_to_db_inst $buffer]
    lappend eco_cells [sta::sta_to_db_inst $buffer]
    dict set cells [sta::sta_to_db_inst $buffer] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  if {$eco_unwired} {
    if {[dict size $cells]} {
      route_unwired $block [dict keys $cells] {} 0
      route_changes $block $round
    }
  } elseif {[dict size $cells]} {
    legalize $block $cells
    global_connect
    global_route -end_incremental -allow_congestion
    route_changes $block $round
  } else {
    global_route -end_incremental -allow_congestion
  }
  elapsed "round $round"
}
puts "eco: [llength $added] delay cells added"


# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Last check, after the last routing
set misses {}
dict for {session sides} $found {
  foreach word {setup hold} {
    set worst [dict get $sides worst $word]
    if {$worst < 0} {
      lappend misses "$word $session $worst ps"
    }
  }
  foreach word {slew load} {
    if {[dict exists $sides $word]} {
      dict for {pin slack} [dict get $sides $word] {
        if {$slack < 0} {
          lappend misses "$word $session $pin over its limit by [expr {-$slack}]"
        }
      }
    }
  }
}
if {[llength $misses]} {
  error "eco: slack misses after routing: [join $misses {, }]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: [dict size $swapped] cells to SLVT, [dict size $resized] drivers resized, [llength $drive_buffers] drive buffers and [llength $added] delay cells added"
elapsed "ECO"
