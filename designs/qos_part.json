{
 "top": "qos_part",
 "files": [
  "rtl/qos_ar_in.v",
  "rtl/qos_bist.v",
  "rtl/qos_icg.v",
  "rtl/qos_part.v",
  "rtl/qos_queue.v",
  "rtl/qos_ram_64x256.v",
  "rtl/qos_regs.v",
  "rtl/qos_retbuf.v",
  "rtl/qos_rf_128x64.v",
  "rtl/qos_rout.v",
  "rtl/qos_rx.v",
  "rtl/qos_sched.v",
  "rtl/qos_share.v",
  "rtl/qos_stat.v",
  "rtl/qos_sync.v",
  "rtl/qos_tags.v",
  "rtl/qos_tx.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "lclk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "lrst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "surat_qos_tb",
  "files": [
   "rtl/qos_ram_256x32.v",
   "rtl/sq_broker.v",
   "rtl/sq_cfg.v",
   "rtl/sq_noc_slice.v",
   "rtl/sq_reset.v",
   "rtl/sq_ring.v",
   "rtl/sq_stats.v",
   "rtl/surat_qos.v",
   "tb/surat_qos_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=ooo",
   "+test=order",
   "+test=config",
   "+test=caps",
   "+test=small_caps",
   "+test=lclk_reset",
   "+test=rclk_reset",
   "+test=errors",
   "+test=bist",
   "+test=map",
   "+test=latency"
  ]
 },
 "model": "model/qos_part_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "flow": {
  "config": "flow/qos_part/config.mk",
  "sdc": [
   "flow/sdc/qos_part.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "spec": "doc/spec.rst",
 "platform": "asap7",
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
