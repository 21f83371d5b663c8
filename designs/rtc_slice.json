{
 "top": "rtc_slice",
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
  "rtl/rtc_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rtc_slice_tb",
  "files": [
   "tb/rtc_ref_pkg.sv",
   "tb/rtc_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=vectors_directed",
   "+test=vectors_random",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=backpressure +seed=3",
   "+test=drop +seed=4",
   "+test=config +seed=5",
   "+test=same_index +seed=6",
   "+test=workload",
   "+test=reset_mid +seed=7",
   "+test=reset_first +seed=8",
   "+test=reset_mid +seed=9"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rtc_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "flow": {
  "config": "flow/settings/rtc_slice.tcl",
  "sdc": [
   "sdc/rtc_slice.func.sdc"
  ]
 }
}