# Testbench ports for the reset check, from a Yosys port list (tclsh)

lassign $argv port_list include top
set file [open $port_list]
set ports {}
while {[gets $file line] >= 0} {
  if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    lappend ports [list $direction [expr {abs($msb - $lsb) + 1}] $name]
  }
}
close $file
if {[llength $ports] == 0} {
  puts stderr "reset_x_check: no ports in $port_list"
  exit 1
}

# Half periods in ns, and start offsets so that the clocks drift apart
proc clock_timing {name} {
  switch -regexp -matchvar match -- $name {
    {^clk_core$} { return {0.588 0.0} }
    {^clk_h([0-9])$} { return [list 0.625 [expr {0.071 + 0.113 * [lindex $match 1]}]] }
    {^clk_scan$} { return {5.0 0.31} }
    default { return {0.5 0.0} }
  }
}

set declarations {}
set connections {}
set clocks {}
set resets {}
set controls {}
foreach port $ports {
  lassign $port direction width name
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  lappend connections "  .$name\($name\)"
  if {$direction eq "input"} {
    if {[string match clk_* $name]} {
      lappend clocks $name
      set idle 0
    } elseif {[string match rst_*_n $name]} {
      lappend resets $name
      set idle 0
    } elseif {[regexp {ready$} $name]} {
      set idle "{$width{1'b1}}"
    } else {
      set idle 0
    }
    lappend declarations "reg $range$name = $idle;"
  } else {
    lappend declarations "wire $range$name;"
    if {[regexp {(valid|ready|last)$} $name] || $name eq "scan_out"} {
      if {$width == 1} {
        lappend controls $name
      } else {
        for {set bit 0} {$bit < $width} {incr bit} {
          lappend controls "$name\[$bit\]"
        }
      }
    }
  }
}
if {[llength $controls] == 0 || [llength $resets] == 0 || [llength $clocks] == 0} {
  puts stderr "reset_x_check: the top has no control outputs, resets or clocks"
  exit 1
}

set file [open $include w]
puts $file [join $declarations \n]
puts $file "\n$top dut (\n[join $connections ",\n"]\n);"

puts $file "\nlocalparam integer RESETS = [llength $resets];"
puts $file "localparam integer CONTROLS = [llength $controls];"

# Clocks
foreach clock $clocks {
  lassign [clock_timing $clock] half offset
  puts $file "initial begin"
  puts $file "  #$offset;"
  puts $file "  forever #$half $clock = ~$clock;"
  puts $file "end"
  puts $file "always @(negedge $clock)"
  puts $file "  if (checking)"
  puts $file "    check_outputs;"
}

# Resets by index
puts $file "task drive_reset(input integer index, input value);"
puts $file "  case (index)"
set index 0
foreach reset $resets {
  puts $file "    $index: $reset = value;"
  incr index
}
puts $file "  endcase"
puts $file "endtask"
puts $file "function \[8*32:1\] reset_name(input integer index);"
puts $file "  case (index)"
set index 0
foreach reset $resets {
  puts $file "    $index: reset_name = \"$reset\";"
  incr index
}
puts $file "    default: reset_name = \"\";"
puts $file "  endcase"
puts $file "endfunction"

# Control outputs by index
puts $file "task check_outputs;"
puts $file "  begin"
set index 0
foreach control $controls {
  puts $file "    sample($index, \"$control\", $control);"
  incr index
}
puts $file "  end"
puts $file "endtask"
close $file
