# bbrx24: the derivative with 24-tap correlators, on its own outline.
TAPS := 24
DESIGN := designs/bbrx24.json
SIGNOFF_CONFIG := signoff/bbrx24.toml
POWER_TOML := signoff/bbrx24.power.toml

# Outline: a 3:2 bounding box without its north-east quarter, sized in the outline's run record.
DIE_WIDTH := 230.904
DIE_HEIGHT := 153.9

# Build folders.
BUILD := build/bbrx24/flow
VIEWS := build/bbrx24/views
BENCH_OUT ?= build/bbrx24/bench
SWITCH_OUT ?= build/bbrx24/switch
SOURCES_OUT ?= build/bbrx24/signoff-sources
SIGNOFF_OUT ?= build/bbrx24/signoff-full
