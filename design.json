{
 "top": "bbrx",
 "files": [
  "rtl/bbrx_pkg.sv",
  "rtl/bbrx.sv",
  "rtl/bbrx_ahb.sv",
  "rtl/bbrx_ahb_capture.sv",
  "rtl/bbrx_ahb_load.sv",
  "rtl/bbrx_ahb_regs.sv",
  "rtl/bbrx_ahb_status.sv",
  "rtl/bbrx_ahb_update.sv",
  "rtl/bbrx_clkctl.sv",
  "rtl/bbrx_clkmux.sv",
  "rtl/bbrx_clkor.sv",
  "rtl/bbrx_clkswitch.sv",
  "rtl/bbrx_fifo_ram.sv",
  "rtl/bbrx_icg.sv",
  "rtl/bbrx_ingest.sv",
  "rtl/bbrx_mf.sv",
  "rtl/bbrx_mf_corr.sv",
  "rtl/bbrx_mf_dwell.sv",
  "rtl/bbrx_mf_line.sv",
  "rtl/bbrx_mf_seq.sv",
  "rtl/bbrx_mf_square.sv",
  "rtl/bbrx_opif.sv",
  "rtl/bbrx_reset_sync.sv",
  "rtl/bbrx_slice.sv",
  "rtl/bbrx_slice_alu.sv",
  "rtl/bbrx_slice_mul.sv",
  "rtl/bbrx_slice_shift.sv",
  "rtl/bbrx_store.sv",
  "rtl/bbrx_symout.sv",
  "rtl/bbrx_sync.sv",
  "rtl/bbrx_trig.sv",
  "rtl/bbrx_vbank.sv",
  "rtl/bbrx_vmem.sv",
  "rtl/bbrx_xbar.sv",
  "rtl/bbrx_xchg.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_wl",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "clk_cl",
   "period_ns": 1.302,
   "target_ns": 1.302
  },
  {
   "port": "clk_smp",
   "period_ns": 22.727,
   "target_ns": 22.727
  },
  {
   "port": "hclk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "smp_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "bbrx_tb",
  "files": [
   "tb/bbrx_model.sv",
   "tb/bbrx_tb_ahb.sv",
   "tb/bbrx_tb_sequencer.sv",
   "tb/bbrx_tb_decoder.sv",
   "tb/bbrx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=workload_cell",
   "+test=switch",
   "+test=switch_stress",
   "+test=acquire_wlan",
   "+test=acquire_cell",
   "+test=resets",
   "+test=overflow",
   "+test=backpressure",
   "+test=random_ops",
   "+test=jitter",
   "+test=edge_cases"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/bbrx_model.sv",
 "macros": [
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/wlan.sdc",
   "constraints/cellular.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_vector_ops_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Software Reconfigurable Baseband ASSP for Dual Mode UMTS/WLAN 802.11b Receiver"
  ]
 }
}
