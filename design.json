{
 "top": "mangrove_srch",
 "files": [
  "rtl/srch_pkg.sv",
  "rtl/fngr_pkg.sv",
  "rtl/bus_ahb_slave.sv",
  "rtl/bus_bridge_core.sv",
  "rtl/bus_bridge_fabric.sv",
  "rtl/bus_core_regs.sv",
  "rtl/bus_fabric_status.sv",
  "rtl/fngr_combiner.sv",
  "rtl/fngr_finger.sv",
  "rtl/fngr_pn_gen.sv",
  "rtl/fngr_top.sv",
  "rtl/fngr_tracking.sv",
  "rtl/fngr_weight.sv",
  "rtl/mangrove_srch.sv",
  "rtl/mgv_clock_gate.sv",
  "rtl/mgv_reset_sync.sv",
  "rtl/mgv_sram_256x64.sv",
  "rtl/mgv_sram_64x28.sv",
  "rtl/mgv_sync.sv",
  "rtl/mgv_west_input.sv",
  "rtl/srch_accumulate.sv",
  "rtl/srch_capture.sv",
  "rtl/srch_core.sv",
  "rtl/srch_dp_entry_check.sv",
  "rtl/srch_lane.sv",
  "rtl/srch_peak_sorter.sv",
  "rtl/srch_pn_gen.sv",
  "rtl/srch_pn_jump.sv",
  "rtl/srch_regfile_bank.sv",
  "rtl/srch_result_buffer.sv",
  "rtl/srch_sample_buffer.sv",
  "rtl/srch_sequencer.sv",
  "rtl/srch_start_check.sv",
  "rtl/srch_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.888,
   "target_ns": 0.888
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "mangrove_srch_tb",
  "files": [
   "model/mgv_model_pkg.sv",
   "tb/mgv_ahb_master.sv",
   "tb/mgv_slot_source.sv",
   "tb/mangrove_srch_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=raw",
   "+test=latency",
   "+test=deskew",
   "+test=sweep_edge",
   "+test=bridge_reset",
   "+test=fabric_reset",
   "+test=reset_random",
   "+test=limits",
   "+test=errors",
   "+test=saturation",
   "+test=finger_start"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/mgv_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/mangrove_srch.sdc"
  ]
 },
 "goal": {
  "figure": "chip_hypotheses_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Physical Layer Standard for cdma2000 Spread Spectrum Systems"
  ]
 }
}