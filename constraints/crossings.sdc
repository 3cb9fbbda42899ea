# Crossings between the five functional clocks, and the reset pins

set core_period [get_property [get_clocks clk_core] period]

foreach head {0 1 2 3} {
  # Core to head: synchronized levels, the Gray time base, fence indexes held
  # under a synchronized request, and the static configuration (extent shift,
  # guard, window base) that changes only with no lease valid. The head samples
  # each through a synchronizer or while it stands still, so only the data delay
  # is bounded, to the shorter period of the two clocks.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_h$head]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_h$head]

  # Head to core: fence acknowledgments, Gray queue pointers and acknowledgment
  # FIFO words read behind a synchronized pointer. Bounded the same way.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_h$head] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_h$head] -to [get_clocks clk_core]
}

# Resets
set resets [get_ports {rst_core_n rst_h*_n}]

# A reset pin asserts asynchronously into the reset synchronizers of every
# domain that it enters and is released through them, so only its delay is
# bounded, to the core period. In test mode it also reaches the registers
# directly, where the tester holds it still through every shift.
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
