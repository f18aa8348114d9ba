{
 "top": "dfe_top",
 "files": [
  "build/dfe_top_r4_0/source/rtl/dfe_apb.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_broadcast.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_capture.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_cdc_request.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_cfg_dsp.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_clock_gate.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_collect.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_control.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_event_sync.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_feed.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_fifo.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_free_map.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_input.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_integrator.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_output_queue.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_reduce.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_resend.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_ring.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_slot_queue.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_sram_256x64.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_sync.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_tile.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_tile_lane.sv",
  "build/dfe_top_r4_0/source/rtl/dfe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_dsp",
   "period_ns": 1.0,
   "target_ns": 1.0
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
   "build/dfe_top_r4_0/source/tb/fakeram_256x64.sv",
   "build/dfe_top_r4_0/source/model/dfe_model.sv",
   "build/dfe_top_r4_0/source/tb/dfe_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gaps",
   "+test=stalls+fifo_idle",
   "+test=resets",
   "+test=reset_min+event_reset",
   "+test=idle_load",
   "+test=registers+fifo_peak+peak_clear+revision+overflow_irq+capture_irq",
   "+test=capture+capture_idle",
   "+test=settings",
   "+test=extremes",
   "+test=reliability",
   "+test=adaptation"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/dfe_top_r4_0/source/model/dfe_model.sv",
 "macros": [
  "fakeram_256x64",
  "dfe_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dfe_top_r4_0.mk",
  "sdc": [
   "constraints/dfe_top_r3_0_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
