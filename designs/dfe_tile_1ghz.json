{
 "top": "dfe_tile",
 "files": [
  "rtl/dfe_clock_gate.sv",
  "rtl/dfe_tile_lane.sv",
  "rtl/dfe_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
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
  "top": "dfe_tb",
  "files": [
   "rtl/dfe_apb.sv",
   "rtl/dfe_broadcast.sv",
   "rtl/dfe_capture.sv",
   "rtl/dfe_cdc_request.sv",
   "rtl/dfe_cfg_dsp.sv",
   "rtl/dfe_collect.sv",
   "rtl/dfe_control.sv",
   "rtl/dfe_feed.sv",
   "rtl/dfe_fifo.sv",
   "rtl/dfe_free_map.sv",
   "rtl/dfe_input.sv",
   "rtl/dfe_integrator.sv",
   "rtl/dfe_output_queue.sv",
   "rtl/dfe_reduce.sv",
   "rtl/dfe_resend.sv",
   "rtl/dfe_ring.sv",
   "rtl/dfe_slot_queue.sv",
   "rtl/dfe_sram_256x64.sv",
   "rtl/dfe_sync.sv",
   "rtl/dfe_top.sv",
   "tb/fakeram_256x64.sv",
   "model/dfe_model.sv",
   "tb/dfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=stalls",
   "+test=resets",
   "+test=reset_min",
   "+test=idle_load",
   "+test=registers",
   "+test=capture",
   "+test=settings",
   "+test=extremes",
   "+test=reliability",
   "+test=adaptation"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dfe_model.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/dfe_tile_1ghz.mk",
  "sdc": [
   "constraints/dfe_tile_1ghz_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
