# bbrx: release 1.0, with 16-tap correlators, as signed off.
TAPS := 16
DESIGN := design.json
SIGNOFF_CONFIG := signoff/bbrx.toml
POWER_TOML := signoff/bbrx.power.toml

# Outline: a 223.56 x 149.04 um bounding box (3:2) without its north-east quarter.
DIE_WIDTH := 223.56
DIE_HEIGHT := 149.04

# Build folders.
BUILD := build/flow
VIEWS := build/views
BENCH_OUT ?= build/bench
SWITCH_OUT ?= build/switch
SOURCES_OUT ?= build/signoff-sources
SIGNOFF_OUT ?= build/signoff-full
