# Database sessions of the release 1.5 plan: places, and slack before and after its connections

set root [pwd]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ecc_priority_plan: $name is not set"
  }
  return $::env($name)
}

proc plain {name} {
  string map {\\ {}} $name
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# Places: every spare cell and region, and the pins of the named instances
if {[setting PLAN_STEP] eq "places"} {
  read_db [setting PLAN_DB]
  source $root/flow/spare_regions.tcl
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set regions [spare_regions $block]
  set wanted {}
  set in [open [setting PLAN_INSTANCES]]
  foreach name [split [read $in] \n] {
    if {$name ne ""} {
      dict set wanted $name 1
    }
  }
  close $in

  set out [open [setting PLAN_OUT] w]
  foreach {name box} $regions {
    puts $out "region $name [lmap value $box {format %.3f [expr {$value / double($micron)}]}]"
  }
  set found 0
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set spare [string match spare_* $name]
    if {!$spare && ![dict exists $wanted $name]} {
      continue
    }
    incr found [expr {!$spare}]
    lassign [center [$inst getBBox]] x y
    set region [spare_region_of $regions [expr {$x * $micron}] [expr {$y * $micron}]]
    puts $out [format "inst %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] $x $y [expr {$region eq "" ? "-" : $region}]]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [center [$term getBBox]] x y
      puts $out [format "pin %s %s %.3f %.3f" $name [[$term getMTerm] getName] $x $y]
    }
  }
  close $out
  if {$found != [dict size $wanted]} {
    error "ecc_priority_plan: [expr {[dict size $wanted] - $found}] named instances are not in [setting PLAN_DB]"
  }
  exit
}

# Timing: one mode at one corner, with the timing ECO's own Liberty copies
# and constraints
set script [file normalize $root/flow/eco.tcl]
set in [open $script]
set command ""
foreach line [split [read $in] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^(proc |set libraries )} $command]} {
      eval $command
    }
    set command ""
  }
}
close $in

set mode [setting PLAN_MODE]
set corner [setting PLAN_CORNER]
set side [expr {$corner eq "FF" ? "min" : "max"}]
set modes [list $mode constraints/$mode.sdc]
read_corner $corner
read_db [setting PLAN_DB]
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
# The port budgets take the clock arrivals from the parasitics, so these
# are read before the constraints as well as after
read_spef [setting PLAN_SPEF]
constrain $mode [setting PLAN_SPEF]

# Worst slack of every endpoint, on one side
proc endpoint_slacks {} {
  set slacks {}
  foreach end [sta::find_timing_paths -path_delay $::side -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max 1e30] {
    set pin [sta::get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Endpoints of the paths through the named nets
proc endpoints_through {names} {
  set ends {}
  foreach name $names {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} {
      continue
    }
    foreach end [sta::find_timing_paths -path_delay $::side -through $nets -group_path_count 10000000 \
                   -endpoint_path_count 1 -slack_max 1e30] {
      dict set ends [sta::get_full_name [$end pin]] 1
    }
  }
  return [dict keys $ends]
}

# Worst slack of the paths through a net
proc slack_through {name} {
  set nets [get_nets -quiet $name]
  if {![llength $nets]} {
    return "-"
  }
  set ends [sta::find_timing_paths -path_delay $::side -through $nets -group_path_count 1 -endpoint_path_count 1 \
              -slack_max 1e30]
  if {![llength $ends]} {
    return "-"
  }
  return [format %.2f [expr {[tcl::mathfunc::min {*}[lmap end $ends {$end slack}]] * 1e12}]]
}

proc wire_cap {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: (?:[-0-9.e]+-)?([-0-9.e]+)} $text -> cap]} {
    error "ecc_priority_plan: no wire capacitance reported for $name"
  }
  return $cap
}

# Changed nets: those of release 1.4 with the Manhattan length of the
# branches to the pins that join and leave them, and the new ones with the
# length of their pins' bounding box
set old_nets {}
set new_nets {}
set in [open [setting PLAN_NETS]]
foreach line [split [read $in] \n] {
  lassign $line name kind joined left
  if {$kind eq "old"} {
    dict set old_nets $name [list $joined $left]
  } elseif {$kind eq "new"} {
    dict set new_nets $name $joined
  }
}
close $in
set before [endpoint_slacks]
set ends_before [endpoints_through [dict keys $old_nets]]
set extracted {}
set through_before {}
foreach name [dict keys $old_nets] {
  dict set extracted $name [wire_cap $name]
  dict set through_before $name [slack_through $name]
}
set limits_before {}
if {$side eq "max"} {
  foreach miss [limit_misses 1.0] {
    dict set limits_before [lindex $miss 1] [lindex $miss 2]
  }
}
puts "ecc_priority_plan: $mode $corner before: [dict size $before] endpoints, [llength $ends_before] behind changed nets"

# Connections of the plan
set instances {}
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set in [open [setting PLAN_CONNECTS]]
set count 0
foreach line [split [read $in] \n] {
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  lassign $line word name pin net_name
  if {![dict exists $instances $name]} {
    error "ecc_priority_plan: no instance $name"
  }
  set term [[dict get $instances $name] findITerm $pin]
  if {$term eq "NULL"} {
    error "ecc_priority_plan: $name has no pin $pin"
  }
  if {![dict exists $nets $net_name]} {
    dict set nets $net_name [odb::dbNet_create $block $net_name]
  }
  # Spares and their tie nets are dont_touch, which bars any connection
  [dict get $instances $name] setDoNotTouch 0
  [dict get $nets $net_name] setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    [$term getNet] setDoNotTouch 0
    $term disconnect
  }
  $term connect [dict get $nets $net_name]
  incr count
}
close $in

# New nets take parasitics estimated from the placement. A changed net of
# release 1.4 keeps most of its wires, so it takes its extracted wire
# capacitance with that of the branches that join it added and of those
# that leave it taken off (never below the joining branches alone), as a
# lumped load. Every other net keeps its extracted parasitics.
estimate_parasitics -placement
read_spef [setting PLAN_SPEF_KEPT]
set per_um [setting PLAN_WIRE_CAP_PER_UM]
set out [open [setting PLAN_OUT] w]
dict for {name lengths} $old_nets {
  lassign $lengths joined left
  set cap [expr {max($joined * $per_um, [dict get $extracted $name] + ($joined - $left) * $per_um)}]
  set_load $cap [get_nets $name]
  puts $out [format "wire %s old %.2f %.2f %.2f %.2f" $name $joined $left [dict get $extracted $name] $cap]
}
dict for {name length} $new_nets {
  if {[llength [get_nets -quiet $name]]} {
    puts $out [format "wire %s new %.2f - - %.2f" $name $length [wire_cap $name]]
  }
}
set after [endpoint_slacks]
foreach name [concat [dict keys $old_nets] [dict keys $new_nets]] {
  set was [expr {[dict exists $through_before $name] ? [dict get $through_before $name] : "-"}]
  puts $out "through $mode $corner $name [slack_through $name] $was"
}
set ends_new [endpoints_through [dict keys $new_nets]]
set ends [lsort -unique [concat $ends_before $ends_new [endpoints_through [dict keys $old_nets]]]]
puts "ecc_priority_plan: $mode $corner after $count connections: [dict size $after] endpoints, [llength $ends] behind changed nets"

# Endpoints behind the changed nets whose slack moves or that a new net
# reaches, and a check that every other endpoint kept its slack
set kept 0
foreach pin $ends {
  set now [expr {[dict exists $after $pin] ? [format %.2f [expr {[dict get $after $pin] * 1e12}]] : "-"}]
  set was [expr {[dict exists $before $pin] ? [format %.2f [expr {[dict get $before $pin] * 1e12}]] : "-"}]
  if {$now eq $was && $pin ni $ends_new} {
    incr kept
    continue
  }
  puts $out "slack $mode $corner $pin $now $was"
}
set moved 0
set worst_moved ""
dict for {pin slack} $before {
  if {$pin in $ends || ![dict exists $after $pin]} {
    continue
  }
  set shift [expr {abs([dict get $after $pin] - $slack) * 1e12}]
  if {$shift > 0.005} {
    incr moved
    if {$worst_moved eq "" || $shift > [lindex $worst_moved 1]} {
      set worst_moved [list $pin [format %.2f $shift]]
    }
  }
}
puts $out "unchanged $mode $corner $kept"

# Pins of the changed nets within a fifth of a slew or load limit
if {$side eq "max"} {
  set changed_names [concat [dict keys $old_nets] [dict keys $new_nets]]
  set near 0
  foreach miss [limit_misses 0.2] {
    lassign $miss word pin slack
    set pins [get_pins -quiet $pin]
    if {[llength $pins] && [get_full_name [get_nets -of_objects $pins]] in $changed_names} {
      set was [expr {[dict exists $limits_before $pin] ? [dict get $limits_before $pin] : "-"}]
      puts $out "limit $mode $corner $word $pin $slack $was"
      incr near
    }
  }
  puts $out "limits $mode $corner $near pins of changed nets within 20% of a slew or load limit"
}

# Path reports of the worst changed endpoints
set worst_ends [lrange [lsort -real -index 1 [lmap pin $ends {
  expr {[dict exists $after $pin] ? [list $pin [dict get $after $pin]] : [continue]}
}]] 0 4]
sta::redirect_file_begin [file rootname [setting PLAN_OUT]].rpt
foreach entry $worst_ends {
  report_checks -path_delay $side -to [get_pins [lindex $entry 0]] -format full_clock_expanded -fields {cap slew fanout} \
    -digits 2
}
sta::redirect_file_end

puts $out "elsewhere $mode $corner $moved [expr {$worst_moved eq "" ? "- 0" : $worst_moved}]"
puts $out [format "worst %s %s %.2f %.2f" $mode $corner [expr {[sta::worst_slack_cmd $side] * 1e12}] \
             [expr {min(1e30, [tcl::mathfunc::min {*}[dict values $before]]) * 1e12}]]
close $out
