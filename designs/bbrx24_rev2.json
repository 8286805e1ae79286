{
 "top": "bbrx",
 "files": [
  "build/bbrx24_rev2/src/rtl/bbrx_pkg.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_revision_bit.sv",
  "build/bbrx24_rev2/src/rtl/bbrx.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ahb.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ahb_capture.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ahb_load.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ahb_regs.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ahb_status.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ahb_update.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_clkctl.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_clkmux.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_clkor.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_clkswitch.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_fifo_ram.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_icg.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_ingest.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_mf.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_mf_corr.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_mf_dwell.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_mf_line.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_mf_seq.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_mf_square.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_opif.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_reset_sync.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_slice.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_slice_alu.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_slice_mul.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_slice_shift.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_store.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_symout.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_sync.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_trig.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_vbank.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_vmem.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_xbar.sv",
  "build/bbrx24_rev2/src/rtl/bbrx_xchg.sv"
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
   "build/bbrx24_rev2/src/tb/bbrx_model.sv",
   "build/bbrx24_rev2/src/tb/bbrx_tb_ahb.sv",
   "build/bbrx24_rev2/src/tb/bbrx_tb_sequencer.sv",
   "build/bbrx24_rev2/src/tb/bbrx_tb_decoder.sv",
   "build/bbrx24_rev2/src/tb/bbrx_tb.sv"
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
  ],
  "defines": [
   "BBRX_TAPS=24"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/bbrx24_rev2/src/tb/bbrx_model.sv",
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
 },
 "defines": [
  "BBRX_TAPS=24"
 ]
}
