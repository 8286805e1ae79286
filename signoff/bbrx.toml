include = "signoff/bbrx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/6_placed.def"

# MODES
[[mode]]
name = "wlan"
sdc = ["constraints/wlan.sdc"]

[[mode]]
name = "cellular"
sdc = ["constraints/cellular.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x32"

# The kit's model of the register file has other ports than its views.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hsize", "haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every transfer is a whole word, so the size, the byte address and the BUSY/NONSEQ distinction are not decoded"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
workload = "test=workload"

# FAULTS
[[fault]]
name = "turned_bank"
build = "tclsh tests/faults/turn_macro.tcl"
command = "make check-floorplan CHECK_DEF=build/flow/fault_turned.def"
says = "not N or FN"

[[fault]]
name = "moved_pin"
build = "tclsh tests/faults/move_pin.tcl"
command = "make check-floorplan CHECK_DEF=build/flow/fault_moved.def"
says = "not the west edge"

[[fault]]
name = "symbol_queue_without_reset"
patch = "tests/faults/symout_no_reset.patch"
command = "make reset-check"
says = "RESET FAIL"

[[fault]]
name = "cut_scan_chain"
build = "make scan-fault FAULT=cut"
command = "make scan-check SCAN_NETLIST=build/flow/fault_scan_cut.v"
says = "SCAN FAIL"

[[fault]]
name = "delayed_wlan_branch"
build = "make clock-fault FAULT=branch"
command = "make clock-check CHECK_DB=build/flow/fault_clock_branch.odb CLOCK_CORNERS=SS"
says = "MISS:"

[[fault]]
name = "slvt_over_share"
build = "make vt-fault FAULT=share"
command = "make vt-check CHECK_DB=build/flow/fault_vt_share.odb"
says = "MISS: SLVT"
