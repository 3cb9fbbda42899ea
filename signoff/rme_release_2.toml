include = ["signoff/rme.limits.toml", "signoff/rme.bumps.toml"]
design = "design.json"
patience = 8

# Release 2.0: the whole RTL laid out from synthesis. The final database is
# the routing repair's, after the timing ECO, the capture stage and the
# spares stage; -D variant=spares reads the spares stage's.
[vars]
variant = "repair"
database = "6_final"

[files]
synth = "build/flow/results/asap7/rme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rme/$variant/$database.odb"
gds = "build/flow/results/asap7/rme/$variant/6_final.gds"

# The spares stage and the routing repair keep the capture stage's ports,
# pins, outline, placement, clock tree and logic. The spares are new cells whose inputs are
# all tied, the flop's clock pin among them, so they add, move or resize no
# cell of a clock tree and drive nothing.
[frozen]
start = "build/flow/results/asap7/rme/capture/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "the spare modules are new cells with every input tied, the spare flop's clock pin tied low among them; they add, move or resize no clock-tree cell and drive no cell of the function"

# Scan chains are stitched into the placed design
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight scan chains are swapped in after floorplan and stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Ports that the interface leaves without function
[[allow]]
what = "constant_output"
names = ["h*_rsp_data[41]", "h*_rsp_data[42]", "h*_rsp_data[43]", "h*_rsp_data[44]", "h*_rsp_data[45]", "h*_rsp_data[46]", "h*_rsp_data[47]", "h*_rsp_data[48]"]
reason = "bits 48:41 of a lookup response are reserved and always zero (Remap engine interface, Head lookup port)"

[[allow]]
what = "unread_input"
names = ["h*_ack_data[24]", "h*_ack_data[25]", "h*_ack_data[26]", "h*_ack_data[27]", "h*_ack_data[28]", "h*_ack_data[29]", "h*_ack_data[30]", "h*_ack_data[31]", "m_axi_rlast"]
reason = "an acknowledgment carries its tag in bits 23:0 and bits 31:24 are ignored; the copy engine counts read beats itself and ignores m_axi_rlast (Remap engine interface)"

# Clock-domain crossings
# In capture every reset synchronizer is bypassed, and with scan_en low a raw
# reset pin reaches the synchronous reset term of ordinary registers.
[[crossing]]
scheme = "other"
from = ["rst_h*_n", "rst_core_n"]
modes = ["capture"]
reason = "in capture, test_mode bypasses every reset synchronizer and the tester holds each reset pin still through load, capture and unload, so a raw reset pin is a static input of the registers that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_head*.u_ack_fifo.read_gray", "u_head*.u_ack_fifo.read_pointer", "u_head*.u_ack_fifo.write_gray", "u_head*.u_ack_fifo.write_pointer", "u_head*.u_fence.acknowledge", "u_head*.u_notice_queue.release_gray", "u_head*.u_notice_queue.release_pointer", "u_head*.u_notice_queue.write_gray", "u_leases.channel[*].request", "u_leases.confirm_r", "u_time.gray"]
reason = "Gray pointers of the acknowledgment FIFOs and notice queues, the Gray time code, and the fence request, fence acknowledgment and head confirmation levels, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_h*_n"]
to = ["u_head*.u_rst_sync_head.rst_sync_stage*", "u_head*.u_rst_sync_head_in_core.rst_sync_stage*"]
reason = "a head reset pin is asserted asynchronously and released through a reset synchronizer in the head and one in the core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_head*.u_rst_sync_core_in_head.rst_sync_stage*", "u_rst_core.rst_sync_stage0", "u_rst_core.rst_sync_stage1"]
reason = "the core reset pin is asserted asynchronously and released through the core's reset synchronizer and one in each head"

[[crossing]]
scheme = "qualified"
from = ["u_leases.channel[*].index"]
to = ["u_head*.u_fence.held_index"]
reason = "a fence channel's index is held from before its request rises until its acknowledgment has fallen, and the head loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_head*.u_ack_fifo.entry"]
to = ["u_head*.u_ack_fifo.tag"]
reason = "an acknowledgment FIFO entry is written before the Gray write pointer that publishes it, and read only behind the synchronized pointer"

[[crossing]]
scheme = "static"
from = ["u_config.guard_r", "u_config.window[*].base", "u_config.extent_shift_r"]
reason = "GUARD, the head windows and EXTENT_SHIFT change only while no lease is valid and no slot is busy, so no lookup uses them while they settle (Remap engine interface, Configuration registers)"

# Scan shift: each clock multiplexer output carries a clock of its own
[[timing.clock]]
name = "scan_*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Scan capture: the domain clocks of shift
[[timing.clock]]
name = "scan_*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Scan ports in functional mode keep the budget of their chain's interface
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clock, reset and test pins are driven like the data pins
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: every port is timed against the tester at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan capture: the tester moves scan_en only inside its window, from 1.0 to
# 4.0 ns after the core's mean clock arrival, and every other pin as in shift
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [1.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Coverage exclusions
[[coverage.exclude]]
module = "rme_config"
text = ["else if ((&ecc_count[31:2]) && (ecc_low > 3'd3))", "if ((&dropped[31:1]) && (dropped[0] || notices_dropped[2*head+1]))", "if (!(&unmatched))"]
reason = "saturation of a 32-bit event counter needs over 4 billion events, and no command presets a counter"

[[coverage.exclude]]
module = "rme_cmd_decoder"
text = ["if (lease_rdata[60] && (lease_rdata[57:48] == extent_a)) begin"]
reason = "every command that sets or clears owner byte h of an extent writes the named lease in the same command, so a byte that names another host extent always has its lease valid on that extent"

[[coverage.exclude]]
module = "rme_slot"
text = ["if (|owner_named) begin"]
reason = "a revoked lease is always named by its owner byte, because a busy slot holds the extent and every other command writes a lease and its owner byte together"
