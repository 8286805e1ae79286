include = ["signoff/bbrx24_rev2.limits.toml", "signoff/bbrx24_rev2.power.toml"]
design = "designs/bbrx24_rev2.json"

[files]
synth = "build/bbrx24_rev2/flow/synth/synth.v"
def = "build/bbrx24_rev2/flow/11_final.def"
gds = "build/bbrx24_rev2/flow/bbrx.gds"

# FOOTPRINT
# The revision takes the place of bbrx24_eco1 in the chip, so its ports, pins, pin order and
# outline are those of bbrx24's final layout.
[frozen]
start = "build/bbrx24/flow/5_stitched.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision 2 is a new layout of bbrx24 that drops into the chip in place of release 1.2's bbrx24_eco1, so it keeps bbrx24's ports, pin shapes and places, pin order and outline"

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
# Each fault writes its bad input over the one that the check reads by default, in the copy of
# the build that the fault gets, so the same command passes on a clean copy and fails here.
[[fault]]
name = "turned_bank"
needs = ["build/bbrx24_rev2/flow/5_stitched.def"]
build = "tclsh tests/cases/turn_macro.tcl build/bbrx24_rev2/flow/5_stitched.def build/bbrx24_rev2/flow/5_stitched.def"
command = "make check-floorplan CONFIG=bbrx24_rev2"
says = "not N or FN"

[[fault]]
name = "moved_pin"
needs = ["build/bbrx24_rev2/flow/5_stitched.def"]
build = "tclsh tests/cases/move_pin.tcl build/bbrx24_rev2/flow/5_stitched.def build/bbrx24_rev2/flow/5_stitched.def"
command = "make check-floorplan CONFIG=bbrx24_rev2"
says = "not the west edge"

[[fault]]
name = "unfixed_spare"
needs = ["build/bbrx24_rev2/flow/5_stitched.def"]
build = "tclsh tests/cases/unfix_spare.tcl build/bbrx24_rev2/flow/5_stitched.def build/bbrx24_rev2/flow/5_stitched.def"
command = "make check-floorplan CONFIG=bbrx24_rev2"
says = "is not fixed"

[[fault]]
name = "symbol_queue_without_reset"
patch = "tests/cases/symout_no_reset.patch"
command = "make reset-check CONFIG=bbrx24_rev2"
says = "RESET FAIL"

[[fault]]
name = "switch_count_kept_while_shut"
patch = "tests/cases/switch_shut_count.patch"
command = "make bench-run TEST=switch CONFIG=bbrx24_rev2"
says = "quiet check: wl_quiet"

[[fault]]
name = "cut_scan_chain"
needs = ["build/bbrx24_rev2/flow/5_stitched.v", "build/bbrx24_rev2/flow/5_stitched.log"]
build = "make scan-fault FAULT=cut CONFIG=bbrx24_rev2 && cp build/bbrx24_rev2/flow/fault_scan_cut.v build/bbrx24_rev2/flow/5_stitched.v"
command = "make scan-check CONFIG=bbrx24_rev2"
says = "SCAN FAIL"

[[fault]]
name = "delayed_wlan_branch"
needs = ["build/bbrx24_rev2/flow/7_cts.odb"]
build = "make clock-fault FAULT=branch CONFIG=bbrx24_rev2 && cp build/bbrx24_rev2/flow/fault_clock_branch.odb build/bbrx24_rev2/flow/7_cts.odb"
command = "make clock-check CLOCK_CORNERS=SS CONFIG=bbrx24_rev2"
says = "MISS:"

[[fault]]
name = "delayed_clock_root"
needs = ["build/bbrx24_rev2/flow/11_final.odb"]
build = "make clock-fault FAULT=root CONFIG=bbrx24_rev2 CHECK_DB=build/bbrx24_rev2/flow/11_final.odb && cp build/bbrx24_rev2/flow/fault_clock_root.odb build/bbrx24_rev2/flow/11_final.odb"
command = "make clock-check CLOCK_CORNERS=SS CONFIG=bbrx24_rev2 CHECK_DB=build/bbrx24_rev2/flow/11_final.odb CLOCK_PARASITICS=extracted"
says = "mean port-register latency"

[[fault]]
name = "slvt_over_share"
needs = ["build/bbrx24_rev2/flow/7_cts.odb"]
build = "make vt-fault FAULT=share CONFIG=bbrx24_rev2 && cp build/bbrx24_rev2/flow/fault_vt_share.odb build/bbrx24_rev2/flow/7_cts.odb"
command = "make vt-check CONFIG=bbrx24_rev2"
says = "MISS: SLVT"

[[fault]]
name = "final_gate_swapped"
needs = ["build/bbrx24_rev2/views/bbrx.v", "build/bbrx24_rev2/flow/5_stitched.v"]
build = "tclsh tests/cases/swap_gate.tcl build/bbrx24_rev2/views/bbrx.v build/bbrx24_rev2/views/bbrx.v"
command = "make equivalence-final CONFIG=bbrx24_rev2"
says = "equivalence-final: FAIL"

[[fault]]
name = "late_operation_inputs"
needs = ["build/bbrx24_rev2/flow/11_final.odb"]
patch = "tests/cases/late_operation_inputs.patch"
command = "make paths CONFIG=bbrx24_rev2"
says = "VIOLATED"

[[fault]]
name = "late_wlan_gate_enable"
needs = ["build/bbrx24_rev2/switch/bbrx_slow.sdf", "build/bbrx24_rev2/views/bbrx.v", "build/bbrx24_rev2/views/bbrx.spef", "build/bbrx24_rev2/flow/11_final.odb"]
build = "make switch-fault CONFIG=bbrx24_rev2"
command = "make switch-delays SWITCH_CORNERS=slow SWITCH_RUN=build/bbrx24_rev2/switch/fault CONFIG=bbrx24_rev2"
says = "DELAYS ERROR"

# The revision bits' wrapper with its select turned round: the bench's read-back of HWCFG must
# catch it.
[[fault]]
name = "hwcfg_revision_inverted"
patch = "tests/cases/hwcfg_revision_inverted.patch"
command = "make bench-run TEST=random_ops CONFIG=bbrx24_rev2"
says = "HWCFG: register 04c reads"

# COVERAGE
[[coverage.exclude]]
module = "bbrx_trig"
text = ["end else if (cmd_arm) begin"]
reason = "the enclosing condition requires an arm or a stop, so the else arm of the arm test is never taken"

[[coverage.exclude]]
module = "bbrx_ingest"
text = ["default: begin"]
reason = "the two unused codes of write_state can only come from its power-up value, which no reset-free simulation from zeros produces"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_capture.status_toggle", "u_ahb.u_load.update_ack", "u_ahb.u_status.status_ack", "u_ahb.u_update.update_request", "u_clkctl.u_switch.applied", "u_clkctl.u_switch.cl_keep", "u_clkctl.u_switch.cl_on", "u_clkctl.u_switch.wl_keep", "u_clkctl.u_switch.wl_on", "u_ingest.acknowledge", "u_ingest.opened", "u_ingest.overflow_acknowledge", "u_ingest.overflow_flag", "u_ingest.read_binary[6]", "u_ingest.read_gray_low", "u_ingest.write_binary[6]", "u_ingest.write_gray_low", "u_ingest.write_state[2]"]
reason = "two-stage synchronizers: the update and status handshakes, the applied select and the branch states of the clock switch, and the FIFO's Gray pointers, flags and reset handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_clkctl.u_reset_core.stage2", "u_clkctl.branch_run"]
reason = "the asynchronous core reset is released through a synchronizer in every domain, and its released copy is seen by the sample and bus sides through synchronizers. The switch branches are released through their own synchronizers from branch_run, which follows the bus-side copy by one hclk edge and is cleared at once by the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.cfg_thr1", "u_ahb.u_regs.cfg_thr2", "u_ahb.u_regs.cfg_window", "u_ahb.u_regs.cfg_write_mode", "u_ahb.u_regs.cfg_store_antenna", "u_ahb.u_regs.cfg_last_row", "u_ahb.u_regs.cfg_delay", "u_ahb.u_regs.cfg_base_row", "u_ahb.u_regs.cfg_dwell_segments", "u_ahb.u_regs.cfg_pass_count", "u_ahb.u_regs.cfg_antenna", "u_ahb.u_regs.g_code[*].word0", "u_ahb.u_regs.g_code[*].word1", "u_ahb.u_update.update_command"]
reason = "configuration registers are held with wait states while an update is pending, and the core copies load on cfg_load, which follows the update request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_capture.hold_sync_index", "u_ahb.u_capture.hold_rows", "u_ahb.u_capture.hold_peak_mag", "u_ahb.u_capture.hold_peak_info", "u_ahb.u_capture.hold_passes", "u_ahb.u_capture.hold_flags", "u_ahb.u_capture.hold_cuts"]
reason = "the status holding register is held until the bus side acknowledges, and the bus copy loads when the status toggle's synchronizer shows a change"

[[crossing]]
scheme = "other"
from = ["u_clkctl.u_switch.cl_count", "u_clkctl.u_switch.u_sel_cl.stage2", "u_clkctl.u_switch.wl_count", "u_clkctl.u_switch.u_sel_wl.stage2"]
to = ["u_opif.op_ready_q", "u_symout.sym_valid_q"]
reason = "each half of the quiet signal comes from one synthesizer branch. The testbench's quiet port checker asserts that a half changes only at an edge that its own gate passes to clk_core or while clk_core is stopped (quiet_wl_edge, quiet_cl_edge), and that the half of a shut branch holds still between clk_core edges of the other branch (quiet_wl_shut, quiet_cl_shut). They hold in all twelve bench runs in four-state simulation (make bench-run TEST=NAME) and fail on the planted fault switch_count_kept_while_shut"

[[allow]]
what = "unread_input"
names = ["op_data[16]", "op_data[17]", "op_data[18]", "op_data[19]"]
reason = "immediate bits 19 to 16 of the operation word are used by no operation"
