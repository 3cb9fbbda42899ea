# Remap engine: limits from the specification
kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; the bar is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the IR analysis, in mW per instance
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# Clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_h*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Scan capture, timed from release 1.3 on
[[timing.clock]]
name = "clk_scan"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]
optional = true

# Head lookup, revocation and acknowledgment ports
[[timing.port]]
name = "h*_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Command port
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# AXI4 memory port
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Copy throughput: beats per 1,000 core cycles over a 1 MB extent copy
[[goal]]
figure = "bench_copy_beats_per_kcycle"
min = 990

# Lookup latency in head cycles
[[goal]]
figure = "bench_lookup_latency_cycles"
max = 5

# Outline fixed at RTL freeze: 53% utilization of the frozen netlist in a
# 1.4:1 core (217.35 x 155.79 um die)
[[goal]]
figure = "die_area_um2"
max = 33861
