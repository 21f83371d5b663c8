{
 "top": "kopje_rtc",
 "files": [
  "rtl/rtc_pkg.sv",
  "rtl/rtc_clock_gate.sv",
  "rtl/rtc_sram_64x256.sv",
  "rtl/rtc_sram_256x32.sv",
  "rtl/rtc_ingress.sv",
  "rtl/rtc_transpose.sv",
  "rtl/rtc_exp_coder.sv",
  "rtl/rtc_mant_predictor.sv",
  "rtl/rtc_pack.sv",
  "rtl/rtc_coder.sv",
  "rtl/rtc_egress.sv",
  "rtl/rtc_meta_buffer.sv",
  "rtl/rtc_slice.sv",
  "rtl/rtc_reset_pipe.sv",
  "rtl/rtc_tile_steer.sv",
  "rtl/rtc_out_merge.sv",
  "rtl/rtc_cout_fifo.sv",
  "rtl/rtc_meta_merge.sv",
  "rtl/rtc_counters.sv",
  "rtl/rtc_axil_regs.sv",
  "rtl/kopje_rtc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "clk_axi",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_axi_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "kopje_rtc_tb",
  "files": [
   "tb/rtc_ref_pkg.sv",
   "tb/kopje_rtc_tb.sv"
  ],
  "inc": [],
  "data": [],
  "timescale": "1ns/1ps",
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=stream +seed=1",
   "+test=stream +seed=2 +axi_lag_ps=35",
   "+test=directed",
   "+test=same_index",
   "+test=axi",
   "+test=config",
   "+test=reset_core",
   "+test=reset_axi",
   "+test=reset_both",
   "+test=scan_shift +seed=1",
   "+test=random +seed=2 +axi_lag_ps=100"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rtc_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_256x32",
  "rtc_slice"
 ],
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "flow": {
  "config": "flow/settings/kopje_rtc.tcl",
  "sdc": [
   "sdc/kopje_rtc.func.sdc"
  ]
 }
}