{
 "top": "rme",
 "files": [
  "rtl/rme.v",
  "rtl/rme_ack_fifo.v",
  "rtl/rme_clock_gate.v",
  "rtl/rme_clock_mux.v",
  "rtl/rme_cmd_decoder.v",
  "rtl/rme_cmd_response.v",
  "rtl/rme_config.v",
  "rtl/rme_copy_control.v",
  "rtl/rme_copy_engine.v",
  "rtl/rme_copy_lane.v",
  "rtl/rme_fence.v",
  "rtl/rme_gray_to_binary.v",
  "rtl/rme_head.v",
  "rtl/rme_head_lookup.v",
  "rtl/rme_lease_store.v",
  "rtl/rme_notice_queue.v",
  "rtl/rme_owner_table.v",
  "rtl/rme_ram_256x128.v",
  "rtl/rme_ram_256x32.v",
  "rtl/rme_regfile_128x64.v",
  "rtl/rme_regfile_64x64.v",
  "rtl/rme_reset_sync.v",
  "rtl/rme_secded_check.v",
  "rtl/rme_secded_encode.v",
  "rtl/rme_sequencer.v",
  "rtl/rme_slot.v",
  "rtl/rme_sync.v",
  "rtl/rme_time_base.v",
  "rtl/rme_time_rx.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "clk_h0",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_h1",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_h2",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_h3",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_h0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_h1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_h2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_h3_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rme_tb",
  "files": [
   "models/fakeregfile_128x64.v",
   "models/fakeregfile_64x64.v",
   "models/fakeram7_256x32.v",
   "models/fakeram_256x128.v",
   "model/rme_model.sv",
   "tb/rme_tb_pkg.sv",
   "tb/rme_axi_memory.sv",
   "tb/rme_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=lookup",
   "+test=grant",
   "+test=remap",
   "+test=silent_host",
   "+test=ecc",
   "+test=axi_error",
   "+test=packets",
   "+test=config",
   "+test=reset_head",
   "+test=reset_core",
   "+test=reset_min +seed=7",
   "+test=workload"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rme_model.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeram7_256x32",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_copy_beats_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}