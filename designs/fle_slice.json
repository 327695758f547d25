{
 "top": "fle_slice",
 "files": [
  "rtl/fle_cdc_snapshot.sv",
  "rtl/fle_clock_gate.sv",
  "rtl/fle_fifo.sv",
  "rtl/fle_ring_node.sv",
  "rtl/fle_rr_arbiter.sv",
  "rtl/fle_slice.sv",
  "rtl/fle_slice_fetch.sv",
  "rtl/fle_slice_fill.sv",
  "rtl/fle_slice_install.sv",
  "rtl/fle_slice_issue.sv",
  "rtl/fle_slice_mshr.sv",
  "rtl/fle_slice_park.sv",
  "rtl/fle_slice_probe.sv",
  "rtl/fle_slice_replay.sv",
  "rtl/fle_slice_results.sv",
  "rtl/fle_slice_status.sv",
  "rtl/fle_slice_way.sv",
  "rtl/fle_sram_256x128.sv",
  "rtl/fle_sram_256x32.sv",
  "rtl/fle_sram_64x256.sv",
  "rtl/fle_sram_64x28.sv",
  "rtl/fle_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.156,
   "target_ns": 1.156
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "fle_tb",
  "files": [
   "rtl/fle_top.sv",
   "rtl/fle_top_config.sv",
   "rtl/fle_top_fetch.sv",
   "rtl/fle_top_hash.sv",
   "rtl/fle_top_ingress.sv",
   "rtl/fle_top_queue.sv",
   "rtl/fle_top_request_xbar.sv",
   "rtl/fle_top_reset.sv",
   "rtl/fle_top_result_xbar.sv",
   "rtl/fle_top_rr_arbiter.sv",
   "tb/fle_tb_pkg.sv",
   "tb/fle_ref_model.sv",
   "tb/fle_lookup_driver.sv",
   "tb/fle_result_monitor.sv",
   "tb/fle_axi_memory.sv",
   "tb/fle_ring_driver.sv",
   "tb/fle_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=buckets",
   "+test=park",
   "+test=mshr_full",
   "+test=maint",
   "+test=config",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=backpressure",
   "+test=hot_slice",
   "+test=random"
  ],
  "instance": "dut.u_slice0"
 },
 "spec": "doc/spec.rst",
 "model": "tb/fle_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_64x28",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/layout.mk",
  "sdc": [
   "constraints/fle_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}