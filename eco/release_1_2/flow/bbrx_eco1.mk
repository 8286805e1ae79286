# bbrx_eco1: ECO 1 (the HWCFG register) on the released layout of bbrx.
include flow/bbrx.mk
BASE_CONFIG := bbrx
BASE_BUILD := $(BUILD)

# ECO
# The patches of eco/ on a copy of the released RTL and testbench; the revision that HWCFG reads.
ECO := eco1
ECO_PATCHES := eco/hwcfg_rtl.patch eco/hwcfg_tb.patch
ECO_ADDED := rtl/bbrx_revision_bit.sv
HWCFG_REVISION := 1

DESIGN := designs/bbrx_eco1.json
SIGNOFF_CONFIG := signoff/bbrx_eco1.toml

# Build folders.
BUILD := build/bbrx_eco1/flow
VIEWS := build/bbrx_eco1/views
BENCH_OUT := build/bbrx_eco1/bench
SWITCH_OUT := build/bbrx_eco1/switch
SOURCES_OUT := build/bbrx_eco1/signoff-sources
SIGNOFF_OUT := build/bbrx_eco1/signoff-full
