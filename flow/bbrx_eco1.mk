# bbrx_eco1: bbrx with the HWCFG register in its base layers, on the footprint of bbrx.
include flow/bbrx.mk

# SOURCES
# ECO 1's patches with revision 1, and testbench neighbours that drive as late as a neighbour
# balanced to the port-register latency may (runs/bbrx24_rev2).
ECO_PATCHES := eco/hwcfg_rtl.patch eco/hwcfg_tb.patch eco/rev2_neighbour_drive.patch
ECO_ADDED := rtl/bbrx_revision_bit.sv
HWCFG_REVISION := 1

DESIGN := designs/bbrx_eco1.json
SIGNOFF_CONFIG := signoff/bbrx_eco1.toml

# SIGN-OFF
# The floorplan of bbrx for the frozen footprint check.
FOOTPRINT_CONFIG := bbrx

# Build folders.
BUILD := build/bbrx_eco1/flow
VIEWS := build/bbrx_eco1/views
BENCH_OUT := build/bbrx_eco1/bench
SWITCH_OUT := build/bbrx_eco1/switch
SOURCES_OUT := build/bbrx_eco1/signoff-sources
SIGNOFF_OUT := build/bbrx_eco1/signoff-full
