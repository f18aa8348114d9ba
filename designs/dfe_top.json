{
 "top": "dfe_top",
 "files": [
  "rtl/dfe_apb.sv",
  "rtl/dfe_broadcast.sv",
  "rtl/dfe_capture.sv",
  "rtl/dfe_cdc_request.sv",
  "rtl/dfe_cfg_dsp.sv",
  "rtl/dfe_clock_gate.sv",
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
  "rtl/dfe_tile.sv",
  "rtl/dfe_tile_lane.sv",
  "rtl/dfe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_dsp_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dfe_tb",
  "files": [
   "tb/fakeram_256x64.sv",
   "model/dfe_model.sv",
   "tb/dfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=stalls",
   "+test=resets",
   "+test=reset_min",
   "+test=idle_load",
   "+test=registers+fifo_peak",
   "+test=capture",
   "+test=settings",
   "+test=extremes",
   "+test=reliability",
   "+test=adaptation"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dfe_model.sv",
 "macros": [
  "fakeram_256x64",
  "dfe_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dfe_top.mk",
  "sdc": [
   "constraints/dfe_top_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
