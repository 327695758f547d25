{
 "top": "fle_slice",
 "files": [
  "build/b1/src/rtl/fle_cdc_snapshot.sv",
  "build/b1/src/rtl/fle_clock_gate.sv",
  "build/b1/src/rtl/fle_fifo.sv",
  "build/b1/src/rtl/fle_ring_node.sv",
  "build/b1/src/rtl/fle_rr_arbiter.sv",
  "build/b1/src/rtl/fle_slice.sv",
  "build/b1/src/rtl/fle_slice_fetch.sv",
  "build/b1/src/rtl/fle_slice_fill.sv",
  "build/b1/src/rtl/fle_slice_install.sv",
  "build/b1/src/rtl/fle_slice_issue.sv",
  "build/b1/src/rtl/fle_slice_mshr.sv",
  "build/b1/src/rtl/fle_slice_park.sv",
  "build/b1/src/rtl/fle_slice_probe.sv",
  "build/b1/src/rtl/fle_slice_replay.sv",
  "build/b1/src/rtl/fle_slice_results.sv",
  "build/b1/src/rtl/fle_slice_status.sv",
  "build/b1/src/rtl/fle_slice_way.sv",
  "build/b1/src/rtl/fle_sram_256x128.sv",
  "build/b1/src/rtl/fle_sram_256x32.sv",
  "build/b1/src/rtl/fle_sram_64x256.sv",
  "build/b1/src/rtl/fle_sram_64x28.sv",
  "build/b1/src/rtl/fle_sync.sv"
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
   "build/b1/src/rtl/fle_top.sv",
   "build/b1/src/rtl/fle_top_config.sv",
   "build/b1/src/rtl/fle_top_fetch.sv",
   "build/b1/src/rtl/fle_top_hash.sv",
   "build/b1/src/rtl/fle_top_ingress.sv",
   "build/b1/src/rtl/fle_top_queue.sv",
   "build/b1/src/rtl/fle_top_request_xbar.sv",
   "build/b1/src/rtl/fle_top_reset.sv",
   "build/b1/src/rtl/fle_top_result_xbar.sv",
   "build/b1/src/rtl/fle_top_rr_arbiter.sv",
   "build/b1/src/tb/fle_tb_pkg.sv",
   "build/b1/src/tb/fle_ref_model.sv",
   "build/b1/src/tb/fle_lookup_driver.sv",
   "build/b1/src/tb/fle_result_monitor.sv",
   "build/b1/src/tb/fle_axi_memory.sv",
   "build/b1/src/tb/fle_ring_driver.sv",
   "build/b1/src/tb/fle_tb.sv"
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
 "model": "build/b1/src/tb/fle_ref_model.sv",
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