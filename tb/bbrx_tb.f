rtl/bbrx_pkg.sv
rtl/bbrx_sync.sv
rtl/bbrx_reset_sync.sv
rtl/bbrx_icg.sv
rtl/bbrx_clkor.sv
rtl/bbrx_clkmux.sv
rtl/bbrx_clkswitch.sv
rtl/bbrx_clkctl.sv
rtl/bbrx_fifo_ram.sv
rtl/bbrx_ingest.sv
rtl/bbrx_mf_line.sv
rtl/bbrx_mf_corr.sv
rtl/bbrx_mf_square.sv
rtl/bbrx_mf_dwell.sv
rtl/bbrx_mf_seq.sv
rtl/bbrx_mf.sv
rtl/bbrx_trig.sv
rtl/bbrx_store.sv
rtl/bbrx_vbank.sv
rtl/bbrx_vmem.sv
rtl/bbrx_xbar.sv
rtl/bbrx_opif.sv
rtl/bbrx_slice_alu.sv
rtl/bbrx_slice_mul.sv
rtl/bbrx_slice_shift.sv
rtl/bbrx_slice.sv
rtl/bbrx_xchg.sv
rtl/bbrx_symout.sv
rtl/bbrx_ahb_regs.sv
rtl/bbrx_ahb_update.sv
rtl/bbrx_ahb_status.sv
rtl/bbrx_ahb_capture.sv
rtl/bbrx_ahb_load.sv
rtl/bbrx_ahb.sv
rtl/bbrx.sv
sim/AO22x2_ASAP7_75t_R.sv
sim/ICGx2_ASAP7_75t_R.sv
sim/OR3x4_ASAP7_75t_R.sv
sim/fakeram7_256x32.sv
sim/fakeregfile_64x64.sv
tb/bbrx_model.sv
tb/bbrx_tb_ahb.sv
tb/bbrx_tb_sequencer.sv
tb/bbrx_tb_decoder.sv
tb/bbrx_tb.sv
tb/bbrx_tb_quiet.sv
