include = ["signoff/rme.limits.toml", "signoff/rme.bumps.toml"]
design = "design.json"
patience = 8

# The final database is the ECO's; -D variant=base reads the flow's own finish
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/rme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/rme/$variant/6_final.odb"
gds = "build/flow/results/asap7/rme/$variant/6_final.gds"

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
