# Pin regions by interface, ahead of the flow's pin placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set corner 5.4

proc bus {name width {from 0}} {
  set bits {}
  for {set bit $from} {$bit < $from + $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc pins {names edge from to} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
}

proc macro_box {pattern} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
    }
  }
  error "pins: no macro matches $pattern"
}

# Heads: 0 and 1 on the west edge, upper and lower half, 2 and 3 mirrored on
# the east. Each head's clock and reset enter mid-way along its half, and its
# scan chain ends on its own edge.
foreach head {0 1 2 3} {
  set edge [expr {$head < 2 ? "left" : "right"}]
  if {$head % 2 == 0} {
    set from [expr {$middle_y + 1.08}]
    set to [expr {$die_height - $corner}]
  } else {
    set from $corner
    set to [expr {$middle_y - 1.08}]
  }
  set centre [expr {($from + $to) / 2}]
  set chain [expr {4 + $head}]
  pins [concat [ports h${head}_*] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] $edge $from $to
  pins [list clk_h$head rst_h${head}_n] $edge [expr {$centre - 1.08}] [expr {$centre + 1.08}]
}

# AXI4 data, south: each half of the data and check bits right below the
# channel of its copy-buffer pair
foreach half {lo hi} from {0 128} {
  set left [lindex [macro_box "u_copy.*u_buf0_$half.u_macro"] 0]
  set right [lindex [macro_box "u_copy.*u_buf1_$half.u_macro"] 2]
  set data [concat [bus m_axi_rdata 128 $from] [bus m_axi_wdata 128 $from] \
    [bus m_axi_ruser 16 [expr {$from / 8}]] [bus m_axi_wuser 16 [expr {$from / 8}]]]
  pins $data bottom $left $right
  set pair_left($half) $left
  set pair_right($half) $right
}

# AXI4 control, south: the write side left of the copy buffers, the read side
# right of them, and clk_core with rst_core_n between the pairs, where the AXI4
# registers sit. The core reset gates the AXI4 ready and valid outputs directly.
# The scan clock enters beside clk_core, so that both reach the core
# multiplexer over the same route. m_axi_wready loads the write data registers
# of both lanes, so it enters between the pairs too.
set write [ports {m_axi_aw* m_axi_wvalid m_axi_wlast m_axi_b*}]
set read [ports {m_axi_ar* m_axi_rvalid m_axi_rready m_axi_rresp* m_axi_rlast}]
pins $write bottom [expr {max($pair_left(lo) - 30, $corner)}] $pair_left(lo)
pins $read bottom $pair_right(hi) [expr {min($pair_right(hi) + 30, $die_width - $corner)}]
set between [expr {($pair_right(lo) + $pair_left(hi)) / 2}]
pins [list clk_core clk_scan rst_core_n m_axi_wready] bottom [expr {$between - 1.08}] [expr {$between + 1.08}]

# Command port, north centre above the owner table, with the test controls
# and the core scan chain ends on its east side
pins [ports cmd_*] top [expr {$middle_x - 40}] [expr {$middle_x + 40}]
pins [concat [list test_mode scan_en] [bus scan_in 4] [bus scan_out 4]] top \
  [expr {$middle_x + 42}] [expr {$middle_x + 54}]
