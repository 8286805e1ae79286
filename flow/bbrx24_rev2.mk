# bbrx24_rev2: revision 2 of bbrx24's base layers, on bbrx24's footprint.
include flow/bbrx24.mk

# SOURCES
# ECO 1's patches with revision 2, the two-stage clock merge, and testbench neighbours that drive
# as late as a neighbour balanced to the port-register latency may (runs/bbrx24_rev2).
ECO_PATCHES := eco/hwcfg_rtl.patch eco/hwcfg_tb.patch eco/rev2_clock_merge.patch eco/rev2_neighbour_drive.patch
ECO_ADDED := rtl/bbrx_revision_bit.sv
HWCFG_REVISION := 2

DESIGN := designs/bbrx24_rev2.json
SIGNOFF_CONFIG := signoff/bbrx24_rev2.toml
POWER_TOML := signoff/bbrx24_rev2.power.toml

# FLOORPLAN
# One spare group for every 1,200 um2 of core.
SPARE_AREA := 1200

# CLOCK TREE
# Masters of the merge's two stages and of the root buffer, matched for equal rise and fall
# delays from the clk_wl pin (runs/merge_attempts). The merge's rising edge comes 15 ps later than
# the OR3's, which SLVT leaves, and larger leaves and leaf drivers at the port registers, take back.
CLOCK_MERGE := u_cell NOR3x2_ASAP7_75t_SL u_out NOR3x2_ASAP7_75t_SL
CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
CLOCK_LEAF_FLAVOR := SL
CLOCK_PORT_LEAF := BUFx12f_ASAP7_75t_SL

# The mean port-register latency that the integration notes publish for bbrx24, in ps, which the
# clock check holds the revision to within 10 ps.
PORT_LATENCY := SS 230.1 TT 176.1 FF 147.3

# SIGN-OFF
# bbrx24's layout for the frozen footprint, the merge's edges at SS, TT and FF, the switch run
# with delays on a 1 fs grid, and the picture with the spare groups and the merge marked.
FOOTPRINT_CONFIG := bbrx24
ANALYSIS_CORNERS := slow typical fast
SIGNOFF_EXTRA := clock-edges switch-fine revision-picture

# Build folders.
BUILD := build/bbrx24_rev2/flow
VIEWS := build/bbrx24_rev2/views
BENCH_OUT := build/bbrx24_rev2/bench
SWITCH_OUT := build/bbrx24_rev2/switch
SOURCES_OUT := build/bbrx24_rev2/signoff-sources
SIGNOFF_OUT := build/bbrx24_rev2/signoff-full
