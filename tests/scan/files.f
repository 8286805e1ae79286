sim/ICGx2_ASAP7_75t_R.sv
sim/fakeram7_256x32.sv
sim/fakeregfile_64x64.sv
tests/scan/bbrx_scan_tb.sv
