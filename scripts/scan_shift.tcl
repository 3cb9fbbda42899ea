# Scan chain trace and testbench ports for the shift simulation

set design $::env(SCAN_DESIGN)
set out $::env(SCAN_OUT)
set top rme
if {[info exists ::env(SCAN_TOP)]} {
  set top $::env(SCAN_TOP)
}
set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] tie_off.tcl]

# Design
if {[string match *.odb $design]} {
  read_db $design
  write_verilog $out/netlist.v
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach suffix {R L SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${suffix}_1x_*.lef]
  }
  foreach lef [glob $platform/lef/fakeram*.lef $platform/lef/fakeregfile*.lef] {
    read_lef $lef
  }
  read_verilog $design
  link_design $top
}
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Synchronizer stages are the rme_sync registers stage0 to stage2, and the
# reset synchronizers' rst_sync registers.
proc is_synchronizer {name} {
  return [expr {[string match -nocase *sync* $name] || [regexp {\.stage[0-9](\[[0-9]+\])?(\$|$)} [plain $name]]}]
}

proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} $master]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|DHL|DLL)} $master]
}

# 0 for a buffer, 1 for an inverter, -1 for anything else
proc repeater_inversion {master} {
  if {[regexp {^(BUF|HB)} $master]} {
    return 0
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return 1
  }
  return -1
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chain continuations of a net: scan inputs and scan_out ports reached
# through buffers and inverters, each with the inversion on the way
proc continuations {net parity} {
  set found {}
  set pending [list [list $net $parity]]
  set seen {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
        continue
      }
      set inversion [repeater_inversion $master]
      # The output gates pass the chain while test_mode is high
      if {[string match scan_out_gate* [$inst getName]] && [string match AND2* $master]} {
        set inversion 0
      }
      if {$inversion >= 0} {
        set next [output_iterm $inst]
        if {$next ne ""} {
          lappend pending [list [$next getNet] [expr {$parity ^ $inversion}]]
        }
      }
    }
  }
  return [lsort -unique -index 1 $found]
}

# Domain of a register: the clock multiplexer that its clock comes from
set ::domain_of_net {}
proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return "none"
  }
  set net [$clock getNet]
  set visited {}
  set domain "unresolved"
  for {set step 0} {$step < 200} {incr step} {
    if {$net eq "NULL"} {
      return "floating"
    }
    set name [$net getName]
    if {[dict exists $::domain_of_net $name]} {
      set domain [dict get $::domain_of_net $name]
      foreach seen $visited {
        dict set ::domain_of_net $seen $domain
      }
      return $domain
    }
    lappend visited $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      set domain "port [expr {[llength $ports] > 0 ? [[lindex $ports 0] getName] : {none}}]"
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {u_clk_mux_(core|h[0-3])} [$source getName] -> domain]} {
      break
    }
    if {[repeater_inversion $master] >= 0} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } elseif {[regexp {^ICG} $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      set domain "cell [$source getName] ($master)"
      break
    }
  }
  foreach seen $visited {
    dict set ::domain_of_net $seen $domain
  }
  return $domain
}

# Trace
set failures {}
set on_chain {}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 4 ? "core" : "h[expr {$chain - 4}]"}]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL"} {
    lappend failures "chain $chain: no port scan_in\[$chain\]"
    lappend chains [list $chain -1 0 "" "" "" "no scan_in port"]
    continue
  }
  set net [$start getNet]
  set parity 0
  set length 0
  set first ""
  set last ""
  set domains {}
  set problem ""
  while {1} {
    set next [continuations $net $parity]
    if {[llength $next] == 0} {
      set problem "ends after [expr {$last eq {} ? {scan_in} : [plain $last]}] without reaching scan_out"
      break
    }
    if {[llength $next] > 1} {
      set names {}
      foreach item $next {
        lassign $item kind object
        lappend names [expr {$kind eq "flop" ? [plain [$object getName]] : $object}]
      }
      set problem "forks after [expr {$last eq {} ? {scan_in} : [plain $last]}] into [join $names {, }]"
      break
    }
    lassign [lindex $next 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "reaches port $object"
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      set problem "meets [plain $name] again (chain [dict get $on_chain $name])"
      break
    }
    dict set on_chain $name $chain
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set domain [clock_domain $object]
    dict incr domains $domain
    if {$domain ne $expected} {
      lappend failures "chain $chain: [plain $name] is clocked from $domain, not $expected"
    }
    if {[is_synchronizer $name]} {
      lappend failures "chain $chain: synchronizer register [plain $name] is on the chain"
    }
    set output [$object findITerm QN]
    if {$output ne "NULL"} {
      set parity [expr {$parity ^ 1}]
    } else {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
  }
  if {$problem ne ""} {
    lappend failures "chain $chain: $problem"
    lappend chains [list $chain -1 $parity $domains $first $last $problem]
  } else {
    lappend chains [list $chain $length $parity $domains $first $last ""]
  }
}

# Registers outside the chains
# A scan register may stay off the chains only with its clock pin tied off.
set scan_outside {}
set tied_off 0
set other_flops 0
set other_sync 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_flop $master] || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[is_scan_flop $master]} {
    if {[clock_tied_off $inst]} {
      incr tied_off
    } else {
      lappend scan_outside [$inst getName]
    }
  } elseif {[is_synchronizer [$inst getName]]} {
    incr other_sync
  } else {
    incr other_flops
  }
}
if {[llength $scan_outside] > 0} {
  lappend failures "[llength $scan_outside] scan registers on no chain without a tied-off clock, first [plain [lindex $scan_outside 0]]"
}

# Report
puts [format "%-6s %8s %7s  %-10s %s" chain length invert domain ends]
foreach row $chains {
  lassign $row chain length parity domains first last problem
  if {$length < 0} {
    puts [format "%-6s %8s %7s  %-10s %s" $chain - - - $problem]
  } else {
    puts [format "%-6s %8d %7d  %-10s %s .. %s" $chain $length $parity [join [dict keys $domains] /] [plain $first] [plain $last]]
  }
}
puts "registers on chains: [dict size $on_chain]"
puts "synchronizer registers outside the chains: $other_sync"
puts "other registers outside the chains: $other_flops"
puts "scan registers with a tied-off clock outside the chains: $tied_off"
foreach failure $failures {
  puts "TRACE FAIL $failure"
}

# Simulation inputs
set file [open $out/chains.args w]
foreach row $chains {
  lassign $row chain length parity
  puts $file "+length$chain=$length"
  puts $file "+invert$chain=$parity"
}
close $file

set widths {}
set directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sig [$bterm getSigType]
  if {$sig eq "POWER" || $sig eq "GROUND"} {
    continue
  }
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  dict set directions $name [$bterm getIoType]
  if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$index + 1}]
  }
}
set file [open $out/scan_shift_ports.vh w]
set connections {}
dict for {name direction} $directions {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  if {$direction eq "INPUT"} {
    if {$name in {test_mode scan_en} || [string match rst_*_n $name]} {
      set idle "{[expr {max($width, 1)}]{1'b1}}"
    } else {
      set idle 0
    }
    puts $file "reg $range$name = $idle;"
  } else {
    puts $file "wire $range$name;"
  }
  lappend connections "  .$name\($name\)"
}
puts $file "$top dut (\n[join $connections ",\n"]\n);"
close $file

if {[llength $failures] > 0} {
  exit 1
}
