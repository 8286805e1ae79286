SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# CONFIGURATION
# CONFIG picks the configuration: bbrx (16-tap correlators, release 1.0) by default, or bbrx24
# (24 taps). Its settings file gives the correlator length TAPS, which reaches synthesis,
# simulation, equivalence and the layout alike, and the build folders, the outline, the design
# description and the sign-off configuration.
CONFIG ?= bbrx
CONFIG_FILE := flow/$(CONFIG).mk

# Settings that only some configurations give, empty for the others whatever the shell holds.
CLOCK_MERGE :=
CLOCK_ROOT_BUFFER :=
CLOCK_LEAF_FLAVOR :=
CLOCK_PORT_LEAF :=
SPARE_AREA :=
PORT_LATENCY :=
FOOTPRINT_CONFIG :=
ifeq ($(wildcard $(CONFIG_FILE)),)
$(error no settings file $(CONFIG_FILE) for CONFIG=$(CONFIG))
endif
include $(CONFIG_FILE)
export BUILD PLATFORM_DIR TAPS DIE_WIDTH DIE_HEIGHT POWER_TOML
export CLOCK_MERGE CLOCK_ROOT_BUFFER CLOCK_LEAF_FLAVOR CLOCK_PORT_LEAF SPARE_AREA PORT_LATENCY

RTL_FILES := rtl/bbrx_pkg.sv $(filter-out rtl/bbrx_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_ADDED)))
BENCH_LIST := tb/bbrx_tb.f
MODELS := sim

# PATCHED SOURCES
# The delivered levels build from rtl/ and tb/ with the patches of eco/ applied to a copy in their
# build folder: the HWCFG register, and for revision 2 its clock merge. HWCFG_REVISION sets the
# revision that HWCFG reads in the copy of the package and of the testbench.
ifdef ECO_PATCHES
ECO_SRC := build/$(CONFIG)/src
SOURCES := eco-sources
RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
BENCH_LIST := $(ECO_SRC)/tb/bbrx_tb.f
MODELS := $(ECO_SRC)/sim
endif
RTL ?= $(RTL_FILES)
SDC := constraints/flow.sdc constraints/clocks.sdc
SETUP := flow/setup.tcl flow/cells.tcl $(SDC) $(CONFIG_FILE)

include tools/tools.mk

# STAGES
# $(call stage,NAME,INPUTS,COMMAND) runs COMMAND unless the content of INPUTS and the command
# itself are what they were at the last run that passed, as kept in BUILD/NAME.hash.
define stage
@mkdir -p $(BUILD)
@sum=$$( (sha256sum $(2); echo '$(subst ','',$(3)) $(PLATFORM_DIR)') | sha256sum | cut -c1-32); \
if [ -f $(BUILD)/$(1).hash ] && [ "$$(cat $(BUILD)/$(1).hash)" = "$$sum" ]; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(BUILD)/$(1).hash; echo "$(1): running"; start=$$(date +%s); \
  $(3); \
  echo "$$sum" > $(BUILD)/$(1).hash; echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

layout_stage = $(call stage,$(1),$(2) flow/$(3).tcl $(SETUP),$(call layout,flow/$(3).tcl,$(BUILD)/$(1).log))

# The copy is made again at every call and replaces the old one only when its content differs,
# in the file list too, whose paths move into the copy.
.PHONY: eco-sources
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco-sources: $(CONFIG) has no patched sources"; exit 1; }
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb sim $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@sed -i -E "s/(localparam logic \[3:0\] HWCFG_REVISION = )4'd1;/\14'd$(HWCFG_REVISION);/" $(ECO_SRC).new/rtl/bbrx_pkg.sv
	@sed -i -E "s/(localparam bit \[31:0\] HWCFG_VALUE = \{20'h0, )4'd1,(.*)revision 1 in/\14'd$(HWCFG_REVISION),\2revision $(HWCFG_REVISION) in/" \
	  $(ECO_SRC).new/tb/bbrx_model.sv
	@grep -q "HWCFG_REVISION = 4'd$(HWCFG_REVISION);" $(ECO_SRC).new/rtl/bbrx_pkg.sv \
	  && grep -q "HWCFG_VALUE = {20'h0, 4'd$(HWCFG_REVISION)," $(ECO_SRC).new/tb/bbrx_model.sv \
	  || { echo "eco-sources: revision $(HWCFG_REVISION) was not set in the package and the testbench"; exit 1; }
	@sed -i -E 's#^(rtl|tb|sim)/#$(ECO_SRC)/\1/#' $(ECO_SRC).new/tb/bbrx_tb.f
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC) && echo "eco-sources: $(ECO_PATCHES) applied in $(ECO_SRC)"; \
	fi

.PHONY: all synth floorplan global place picture cts repair global-route detail-route finish gds \
  routed-picture power-sources views ci ci-flow equivalence early check-floorplan reset-check restart-probe \
  bench test clean

all: place picture gds routed-picture power-sources views

synth: $(SOURCES)
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(RTL) tools/synth.tcl flow/cells.tcl $(SDC),TAPS=$(TAPS) $(call synthesize,$(BUILD)/synth,constraints/flow.sdc,$(RTL)))
	@grep -h "^cells\|^registers\|^area" $(BUILD)/synth/synth_results.txt

floorplan: synth
	$(call layout_stage,1_floorplan,$(BUILD)/synth/synth.v $(if $(SPARE_AREA),flow/spares.tcl),floorplan)
	$(call layout_stage,2_power,$(BUILD)/1_floorplan.odb,power)
	$(call layout_stage,3_scan,$(BUILD)/2_power.odb,scan_swap)

global: floorplan
	$(call layout_stage,4_global,$(BUILD)/3_scan.odb,global_place)
	$(call layout_stage,5_stitched,$(BUILD)/4_global.odb,scan_stitch)

place: global
	$(call layout_stage,6_placed,$(BUILD)/5_stitched.odb,detail_place)
	$(call stage,timing_wlan,$(BUILD)/6_placed.odb flow/report_timing.tcl constraints/wlan.sdc $(SETUP), \
	  MODE=wlan $(call layout,flow/report_timing.tcl,$(BUILD)/timing_wlan.log))
	$(call stage,timing_cellular,$(BUILD)/6_placed.odb flow/report_timing.tcl constraints/cellular.sdc $(SETUP), \
	  MODE=cellular $(call layout,flow/report_timing.tcl,$(BUILD)/timing_cellular.log))
	@grep -h "^placed" $(BUILD)/timing_wlan.rpt $(BUILD)/timing_cellular.rpt

# The correlator's register classes on the placed design, which grow with TAPS.
.PHONY: correlator-paths
correlator-paths: place
	$(call stage,correlator_paths,$(BUILD)/6_placed.odb flow/report_correlator.tcl constraints/wlan.sdc $(SETUP), \
	  $(call layout,flow/report_correlator.tcl,$(BUILD)/correlator_paths.log))
	@grep -h "^correlator" $(BUILD)/correlator_paths.log

# CLOCK TREE, REPAIR AND ROUTING
# Each database is timed in every sign-off mode at every corner. The modes of one corner run in
# a row, so that cellular can compare its port registers with wlan.
MODES := wlan cellular shift
CORNERS := slow typical fast
MODE_SDC := $(addprefix constraints/,$(addsuffix .sdc,$(MODES)))
ROUTE_SETUP := flow/modes.tcl $(MODE_SDC)

# $(call reports,STAGE)
reports = $(call stage,$(1)_reports,$(BUILD)/$(1).odb flow/report_stage.tcl $(MODE_SDC) $(SETUP), \
  $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),STAGE=$(1) MODE=$(mode) CORNER=$(corner) \
    $(call layout,flow/report_stage.tcl,$(BUILD)/$(1)_$(mode)_$(corner).log) &&)) true)
summary = @grep -h "^$(1)_.*: \|^$(1)_.* clock: " $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),$(BUILD)/$(1)_$(mode)_$(corner).rpt))

cts: place
	$(call layout_stage,7_cts,$(BUILD)/6_placed.odb,cts)
	$(call reports,7_cts)
	$(call summary,7_cts)

repair: cts
	$(call layout_stage,8_repaired,$(BUILD)/7_cts.odb $(ROUTE_SETUP),repair)
	$(call reports,8_repaired)
	$(call summary,8_repaired)

global-route: repair
	$(call layout_stage,9_groute,$(BUILD)/8_repaired.odb $(ROUTE_SETUP),global_route)
	$(call reports,9_groute)
	$(call summary,9_groute)

detail-route: global-route
	$(call layout_stage,10_routed,$(BUILD)/9_groute.odb $(ROUTE_SETUP),detail_route)

finish: detail-route
	$(call layout_stage,11_final,$(BUILD)/10_routed.odb,finish)
	$(call reports,11_final)
	$(call summary,11_final)

# The layout of a revision with its spare groups and its clock merge marked, whole and around the
# merge.
.PHONY: revision-picture
revision-picture: finish
	PICTURE_DEF=$(BUILD)/11_final.def PICTURE_PNG=$(BUILD)/revision.png PICTURE_ZOOM_PNG=$(BUILD)/revision_merge.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/revision_picture.tcl > $(BUILD)/revision_picture.log 2>&1
	convert $(BUILD)/revision.png -resize 900x -colors 32 -strip -define png:exclude-chunks=date,time doc/$(CONFIG).png
	convert $(BUILD)/revision_merge.png -resize 700x -colors 32 -strip -define png:exclude-chunks=date,time \
	  doc/$(CONFIG)_merge.png
	@ls -l doc/$(CONFIG).png doc/$(CONFIG)_merge.png

# GDS
# The final DEF streamed by KLayout with the kit's cell layouts; the memories stay black boxes.
gds: finish
	$(call stage,gds,$(BUILD)/11_final.def flow/gds.py,klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/11_final.def \
	  -rd gds_file=$(BUILD)/bbrx.gds -rd top_cell=bbrx > $(BUILD)/gds.log 2>&1)
	@tail -1 $(BUILD)/gds.log

# HAND-OFF VIEWS
# Abstract, netlists and parasitics of the final database, then a timing model of each mode at
# each corner, one session apiece, and the constraints of each mode as the timer holds them.
views: gds
	@mkdir -p $(VIEWS)
	$(call stage,views_abstract,$(BUILD)/11_final.odb $(BUILD)/11_final.def flow/views.tcl flow/lef_outline.py $(SETUP), \
	  VIEW=abstract VIEW_DIR=$(VIEWS) $(call layout,flow/views.tcl,$(VIEWS)/abstract.log) \
	  && python3 flow/lef_outline.py $(BUILD)/11_final.def $(VIEWS)/bbrx_abstract.lef $(VIEWS)/bbrx.lef)
	$(call stage,views_timing,$(VIEWS)/bbrx.spef flow/views.tcl $(MODE_SDC) $(SETUP), \
	  $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),VIEW=timing VIEW_DIR=$(VIEWS) MODE=$(mode) CORNER=$(corner) \
	    $(call layout,flow/views.tcl,$(VIEWS)/timing_$(mode)_$(corner).log) &&)) true)
	cp $(BUILD)/bbrx.gds $(VIEWS)/bbrx.gds
	@ls $(VIEWS)/*.gds $(VIEWS)/*.lef $(VIEWS)/*.lib $(VIEWS)/*.v $(VIEWS)/*.spef $(VIEWS)/*.sdc

# POWER SOURCES
# The bumps on the M9 straps that feed the sign-off drop analysis.
power-sources: finish
	$(call layout_stage,power_sources,$(BUILD)/11_final.odb,power_sources)
	@grep -h "^power sources" $(BUILD)/power_sources.log

# PICTURE
# The placed layout with cells and macros, drawn by OpenROAD from the DEF.
picture: place
	PICTURE_DEF=$(BUILD)/6_placed.def PICTURE_PNG=$(BUILD)/bbrx_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	convert $(BUILD)/bbrx_placed.png -resize 900x -colors 32 doc/$(CONFIG)_placed.png
	@ls -l doc/$(CONFIG)_placed.png

routed-picture: finish
	PICTURE_DEF=$(BUILD)/11_final.def PICTURE_PNG=$(BUILD)/bbrx_routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/routed_picture.log 2>&1
	convert $(BUILD)/bbrx_routed_full.png -resize 1200x -colors 16 PNG8:$(BUILD)/bbrx_routed.png
	@ls -l $(BUILD)/bbrx_routed.png

# CONTINUOUS INTEGRATION
# Through global placement and stitching. Every stage stops on a constraint that names or does
# nothing, and the checks stop on an unconstrained endpoint, an illegal macro or a supply pin
# that is not on its net.
ci-flow: global
	$(call stage,checks,$(BUILD)/5_stitched.odb flow/check_flow.tcl $(SETUP), \
	  $(call layout,flow/check_flow.tcl,$(BUILD)/checks.log))

equivalence: global
	$(call stage,equivalence,$(RTL) $(BUILD)/5_stitched.functional.v tools/equivalence.yaml, \
	  $(call equivalence,$(BUILD)/equivalence,$(BUILD)/5_stitched.functional.v,$(BUILD)/synth/stages))

# FINAL NETLIST EQUIVALENCE
# The final netlist of the hand-off views against the stitched one, register by register. The
# chains are the same in both, so scan_en is left free and the scan outputs are compared, which
# also covers the hold buffers that repair puts into the chains. With the equivalence stage
# above, this carries the proof from the RTL to the final netlist. It builds nothing: make views
# writes FINAL_NETLIST.
STITCHED_NETLIST ?= $(BUILD)/5_stitched.v
FINAL_NETLIST ?= $(VIEWS)/bbrx.v

.PHONY: equivalence-final
equivalence-final:
	@for input in $(STITCHED_NETLIST) $(FINAL_NETLIST); do \
	  test -f $$input || { echo "equivalence-final: no $$input"; exit 1; }; \
	done
	$(call stage,equivalence_final,$(STITCHED_NETLIST) $(FINAL_NETLIST) tools/equivalence_final.yaml, \
	  $(call equivalence_final,$(BUILD)/equivalence_final,$(STITCHED_NETLIST),$(FINAL_NETLIST),equivalence-final))
	@$(call equivalence_result,$(BUILD)/equivalence_final,equivalence-final)

early: global
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_stitched.def

# The check reads whatever DEF it is given and builds nothing, so a planted fault can run it on a
# copy of the build. CI runs the flow first.
CHECK_DEF ?= $(BUILD)/5_stitched.def
check-floorplan:
	@test -f $(CHECK_DEF) || { echo "check-floorplan: no $(CHECK_DEF)"; exit 1; }
	PLACED_DEF=$(CHECK_DEF) $(call check,flow/check_floorplan.tcl)

ci: ci-flow equivalence early check-floorplan

# RESET CHECK
# Four-state simulation of the RTL from an unknown start: every control output is known once the
# resets have acted.
reset-check: $(SOURCES)
	@mkdir -p $(BUILD)/reset
	@printf '%s\n' +define+BBRX_TAPS=$(TAPS) $(RTL) $(MODELS)/*.sv tests/reset/bbrx_reset_tb.sv > $(BUILD)/reset/files.f
	@$(call simulate,$(BUILD)/reset/files.f,bbrx_reset_tb,$(BUILD)/reset/reset.log) \
	  || { grep -m5 "RESET FAIL\|rror" $(BUILD)/reset/reset.log; false; }
	@grep "^RESET PASS" $(BUILD)/reset/reset.log

# RESTART PROBE
# The first sample taken after a core reset, alone or with smp_rst_n also low, at both sample
# rates: random resets after a power-on in one run per rate and seed (the last two seeds with
# core resets of at most two clk_smp cycles), and power-on resets from a random sample-side start,
# one per run. The tally checks every result against the rules of the interface description.
RESTART_OUT = $(BUILD)/restart
RESTART_RATES := 44 15.36
RESTART_SEEDS := 1 2 3 4
RESTART_STARTS := 40
.PHONY: restart-probe
restart-probe: $(SOURCES)
	@rm -rf $(RESTART_OUT) && mkdir -p $(RESTART_OUT)
	@printf '%s\n' +define+BBRX_TAPS=$(TAPS) $(RTL) $(MODELS)/*.sv tests/reset/bbrx_restart_probe.sv \
	  > $(RESTART_OUT)/files.f
	@failed=0; \
	for rate in $(RESTART_RATES); do \
	  for seed in $(RESTART_SEEDS); do \
	    cycles=$$([ $$seed -le 2 ] && echo 8 || echo 2); \
	    $(call simulate_run,$(RESTART_OUT)/files.f,bbrx_restart_probe,+rate_msps=$$rate +seed=$$seed \
	      +tries=1500 +max_cycles=$$cycles,$(RESTART_OUT)/tries_$${rate}_$$seed.log) || failed=1; \
	  done; \
	  for start in $$(seq 1 $(RESTART_STARTS)); do \
	    $(call simulate_run,$(RESTART_OUT)/files.f,bbrx_restart_probe,+rate_msps=$$rate +seed=$$start \
	      +poweron,$(RESTART_OUT)/start_$${rate}_$$start.log) || failed=1; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "restart-probe: a simulation failed"; false; }
	@python3 tests/reset/restart_tally.py $(RESTART_OUT)/tries_*.log $(RESTART_OUT)/start_*.log

# BENCH RUN
# One run of the testbench in four-state simulation, named by TEST (TEST=switch runs +test=switch).
# It fails on an error, a failed assertion or a last line other than BENCH PASS.
TEST ?= switch
.PHONY: bench-run
bench-run: $(SOURCES)
	@mkdir -p $(BENCH_OUT)
	@$(call simulate_run,$(BENCH_LIST),bbrx_tb,+define+BBRX_TAPS=$(TAPS) +test=$(TEST),$(BENCH_OUT)/$(TEST).log) \
	  || { grep -m5 "ERROR\|BENCH FAIL" $(BENCH_OUT)/$(TEST).log; false; }
	@tail -1 $(BENCH_OUT)/$(TEST).log | grep "^BENCH PASS" || { grep -m5 "ERROR\|BENCH FAIL" $(BENCH_OUT)/$(TEST).log; false; }

# Every run of the sign-off bench in four-state simulation, with the quiet port checker that the
# sign-off bench can't carry, since it binds into the switch.
BENCH_TESTS = $(shell python3 -c 'import json; print(*(arg.split("=")[1] for arg in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))')
.PHONY: bench-runs
bench-runs:
	@test -n "$(BENCH_TESTS)" || { echo "bench-runs: no runs in $(DESIGN)"; exit 1; }
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-run TEST=$$test > /dev/null || { echo "bench-runs: $$test FAIL"; failed=1; }; \
	done; \
	grep -h "^FIGURE switch_\|^FIGURE .*phase" $(addprefix $(BENCH_OUT)/,$(addsuffix .log,$(BENCH_TESTS))) || true; \
	echo "bench-runs: $(words $(BENCH_TESTS)) runs, $$failed failed"; \
	[ $$failed -eq 0 ]

# SCAN SHIFT
# Every chain of a stitched or routed netlist shifts in four-state simulation, against the
# lengths and end flops in the stitcher's report. The kit models only the R flavor, and the L and
# SL cells behave alike, so they are simulated from renamed copies. The clock gate's model comes
# from sim/, as in the RTL simulation, so the kit's is dropped.
SCAN_NETLIST ?= $(BUILD)/5_stitched.v
SCAN_REPORT ?= $(BUILD)/5_stitched.log
SCAN_OUT ?= $(BUILD)/scan
SCAN_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-check scan-fault clock-check clock-fault vt-check vt-fault

scan-check:
	@for input in $(SCAN_NETLIST) $(SCAN_REPORT); do \
	  test -f $$input || { echo "scan-check: no $$input"; exit 1; }; \
	done
	@rm -rf $(SCAN_OUT) && mkdir -p $(SCAN_OUT)/cells
	@for flavor in R L SL; do \
	  for model in $(SCAN_MODELS); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e '/^module ICGx2_ASAP7_75t_R /,/^endmodule/d' \
	      $$model > $(SCAN_OUT)/cells/$${flavor}_$$(basename $$model); \
	  done; \
	done
	@tclsh tests/scan/chains.tcl $(SCAN_REPORT) $(SCAN_OUT)
	@{ echo $(SCAN_NETLIST); ls $(SCAN_OUT)/cells/*.v; echo -f tests/scan/files.f; \
	  echo +incdir+$(SCAN_OUT); echo +chains=$(SCAN_OUT)/chains.txt; } > $(SCAN_OUT)/files.f
	@$(call simulate_netlist,$(SCAN_OUT)/files.f,bbrx_scan_tb,$(SCAN_OUT)/scan.log) \
	  || { grep -v ": warning:" $(SCAN_OUT)/scan.log | tail -25; false; }
	@sed -n '/^chain  flops/,$$p' $(SCAN_OUT)/scan.log

# A copy of SCAN_NETLIST with one chain cut (FAULT=cut) or two chains crossed (FAULT=cross), in
# $(BUILD)/fault_scan_KIND.v.
scan-fault:
	tclsh tests/cases/break_chain.tcl $(FAULT) $(SCAN_NETLIST) $(BUILD)/fault_scan_$(FAULT).v

# SWITCH WITH LAYOUT DELAYS
# The testbench's switch test on the final netlist with the final layout's delays, the late ones
# at SS and the early ones at FF. The probe in tests/switch measures the clk_core phases at the
# merge gate and at the clock pins of the op_ready and sym_valid registers, and checks the ports
# around each switch against the clock edges at those registers. The testbench credits a port
# edge to a clock edge at the same instant and wants sym_valid to rise after op_ready in time,
# which holds at zero delay only, so those of its errors are left to the probe. Any other error
# fails the run, as does a timing check missed after power-on outside a synchronizer's first
# stage.
# Checks with negative limits are classified by group of registers, and the switch and port
# registers are timed on the run's own delays in every mode.
SWITCH_RUN ?= $(SWITCH_OUT)
SWITCH_CORNERS ?= slow fast
SWITCH_DB := $(BUILD)/11_final.odb
SWITCH_NETLIST ?= $(VIEWS)/bbrx.v
SWITCH_BENCH = $(firstword $(RTL)) $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["files"])')
SWITCH_ZERO_DELAY := on a clock edge of source -1\|sym_valid rose inside a switch gap
# A two-stage merge is probed at its second gate.
SWITCH_MERGE_DEFINE = $(if $(findstring u_out,$(CLOCK_MERGE)),+define+BBRX_MERGE_OUT)

.PHONY: switch-delays switch-fault

# The stage keeps its hash with the outputs, away from the flow's own.
switch-delays: BUILD = $(SWITCH_OUT)
switch-delays: $(SOURCES)
	$(call stage,switch_sdf,$(SWITCH_DB) $(VIEWS)/bbrx.spef flow/sdf.tcl flow/setup.tcl flow/cells.tcl, \
	  $(foreach corner,$(SWITCH_CORNERS),CORNER=$(corner) DATABASE=$(SWITCH_DB) SPEF=$(VIEWS)/bbrx.spef \
	    SDF_FILE=$(SWITCH_OUT)/bbrx_$(corner).sdf $(call write_delays,flow/sdf.tcl,$(SWITCH_OUT)/sdf_$(corner).log) &&) true)
	@grep -h "^sdf" $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_OUT)/sdf_$(corner).log)
	@rm -rf $(SWITCH_OUT)/cells && tclsh tests/switch/cells.tcl $(PLATFORM_DIR)/verilog/stdcell $(SWITCH_OUT)/cells
	@{ echo $(SWITCH_NETLIST); ls $(SWITCH_OUT)/cells/*.v; echo sim/fakeram7_256x32.sv sim/fakeregfile_64x64.sv; \
	  printf '%s\n' +define+BBRX_TAPS=$(TAPS) $(SWITCH_MERGE_DEFINE) $(SWITCH_BENCH) tests/switch/bbrx_switch_probe.sv +test=switch \
	    +period_ns=0.909; } \
	  > $(SWITCH_OUT)/files.f
	@mkdir -p $(SWITCH_RUN)
	@failed=0; \
	for corner in $(SWITCH_CORNERS); do \
	  values=$$([ $$corner = fast ] && echo min || echo max); \
	  log=$(SWITCH_RUN)/switch_$$corner.log; \
	  checks=$(SWITCH_RUN)/checks_$$corner.txt; \
	  sdf=$(SWITCH_RUN)/bbrx_$$corner.sdf; \
	  [ -f $$sdf ] || sdf=$(SWITCH_OUT)/bbrx_$$corner.sdf; \
	  echo "switch at $$corner with $$sdf"; \
	  start=$$(date +%s); \
	  $(call simulate_delays,$(SWITCH_OUT)/files.f,bbrx_tb bbrx_switch_probe,$$log,bbrx_tb.dut,$$sdf,$$values,$$checks) \
	    || failed=1; \
	  echo "switch at $$corner, $$values delays, $$(( $$(date +%s) - start )) s"; \
	  $(call delays_annotated,$$log) || failed=1; \
	  grep -h "^FIGURE switch_.*_ns \|^checks \|^DELAYS" $$log || failed=1; \
	  left=$$(grep " ERROR " $$log | grep -v "DELAYS ERROR" | grep -c "$(SWITCH_ZERO_DELAY)" || true); \
	  counted=$$(grep " ERROR " $$log | grep -v "DELAYS ERROR" | grep -vc "$(SWITCH_ZERO_DELAY)" || true); \
	  late=$$($(call delays_missed,$$checks,100000,stage1)); \
	  echo "switch at $$corner: $$counted testbench errors, $$left left to the probe, $$late timing checks missed after power-on"; \
	  grep -q "^DELAYS PASS" $$log && grep -q "^checks .* end at" $$log && [ $$counted -eq 0 ] && [ $$late -eq 0 ] \
	    || failed=1; \
	  python3 tests/switch/shared_checks.py groups $$sdf $(SWITCH_RUN)/groups_$$corner.tsv \
	    && $(call delays_sharing,$$sdf,$$values,$(SWITCH_OUT)/cells,$(SWITCH_RUN)/groups_$$corner.tsv,$$log, \
	      $(SWITCH_RUN)/sharing_$$corner,$(SWITCH_RUN)/sharing_$$corner.tsv) || failed=1; \
	  for mode in $(MODES); do \
	    MODE=$$mode CORNER=$$corner DATABASE=$(SWITCH_DB) DELAYS=$$sdf REPORT=$(SWITCH_RUN)/registers_$${mode}_$$corner.tsv \
	      $(call check_database,tests/switch/register_timing.tcl) > $(SWITCH_RUN)/registers_$${mode}_$$corner.log 2>&1 \
	      || { tail -3 $(SWITCH_RUN)/registers_$${mode}_$$corner.log; failed=1; }; \
	  done; \
	done; \
	python3 tests/switch/shared_checks.py judge \
	  --sharing $(foreach corner,$(SWITCH_CORNERS),$(corner)=$(SWITCH_RUN)/sharing_$(corner).tsv) \
	  --timing $(foreach corner,$(SWITCH_CORNERS),$(foreach mode,$(MODES),$(corner)=$(SWITCH_RUN)/registers_$(mode)_$(corner).tsv)) \
	  || failed=1; \
	[ $$failed -eq 0 ]

# A copy of the SS delays with the WLAN clock gate's enable 4 ns late, in $(SWITCH_OUT)/fault,
# which make switch-delays SWITCH_CORNERS=slow SWITCH_RUN=$(SWITCH_OUT)/fault refuses. A run
# folder without delay files of its own takes those of SWITCH_OUT.
switch-fault:
	tclsh tests/cases/delay_enable.tcl $(SWITCH_OUT)/bbrx_slow.sdf $(SWITCH_OUT)/fault/bbrx_slow.sdf

# SWITCH WITH LAYOUT DELAYS ON A 1 FS GRID
# The switch run of switch-delays again on a 1 fs grid, with delays written to 0.001 ps and a
# copy of the testbench that runs clk_wl at exactly 909.091 ps (454.546 ps high, 454.545 ps low).
# The shortest phases at the merge gate are printed against half the clk_wl period but do not
# fail the run. The rest is judged as in switch-delays, whose shared checks and register timing
# are not repeated here.
SWITCH_FINE_OUT ?= $(SWITCH_OUT)-fine
SWITCH_FINE_PERIOD := 0.909091
SWITCH_FINE_LIMIT := 454.545
# Power-on ends at 100 ns, counted in the check report's femtoseconds.
SWITCH_FINE_POWER_ON := 100000000
SWITCH_FINE_BENCH = $(patsubst %/bbrx_tb.sv,$(SWITCH_FINE_OUT)/bbrx_tb.sv,$(SWITCH_BENCH))

.PHONY: switch-fine

switch-fine: BUILD = $(SWITCH_FINE_OUT)
switch-fine: $(SOURCES)
	$(call stage,switch_fine_sdf,$(SWITCH_DB) $(VIEWS)/bbrx.spef flow/sdf.tcl flow/setup.tcl flow/cells.tcl, \
	  $(foreach corner,$(SWITCH_CORNERS),CORNER=$(corner) DATABASE=$(SWITCH_DB) SPEF=$(VIEWS)/bbrx.spef SDF_DIGITS=3 \
	    SDF_FILE=$(SWITCH_FINE_OUT)/bbrx_$(corner).sdf \
	    $(call write_delays,flow/sdf.tcl,$(SWITCH_FINE_OUT)/sdf_$(corner).log) &&) true)
	@grep -h "^sdf" $(foreach corner,$(SWITCH_CORNERS),$(SWITCH_FINE_OUT)/sdf_$(corner).log)
	@rm -rf $(SWITCH_FINE_OUT)/cells && tclsh tests/switch/cells.tcl $(PLATFORM_DIR)/verilog/stdcell $(SWITCH_FINE_OUT)/cells
	@tclsh tests/switch/exact_source.tcl $(filter %/bbrx_tb.sv,$(SWITCH_BENCH)) $(SWITCH_FINE_OUT)/bbrx_tb.sv
	@{ echo $(SWITCH_NETLIST); ls $(SWITCH_FINE_OUT)/cells/*.v; echo sim/fakeram7_256x32.sv sim/fakeregfile_64x64.sv; \
	  printf '%s\n' +define+BBRX_TAPS=$(TAPS) $(SWITCH_MERGE_DEFINE) $(SWITCH_FINE_BENCH) tests/switch/bbrx_switch_probe.sv +test=switch \
	    +period_ns=$(SWITCH_FINE_PERIOD) +grid_ps=0.001 +phase_limit_ps=$(SWITCH_FINE_LIMIT); } \
	  > $(SWITCH_FINE_OUT)/files.f
	@failed=0; \
	for corner in $(SWITCH_CORNERS); do \
	  values=$$([ $$corner = fast ] && echo min || echo max); \
	  log=$(SWITCH_FINE_OUT)/switch_$$corner.log; \
	  checks=$(SWITCH_FINE_OUT)/checks_$$corner.txt; \
	  sdf=$(SWITCH_FINE_OUT)/bbrx_$$corner.sdf; \
	  echo "switch at $$corner with $$sdf on a 1 fs grid"; \
	  start=$$(date +%s); \
	  $(call simulate_delays_fine,$(SWITCH_FINE_OUT)/files.f,bbrx_tb bbrx_switch_probe,$$log,bbrx_tb.dut,$$sdf,$$values,$$checks) \
	    || failed=1; \
	  echo "switch at $$corner, $$values delays, $$(( $$(date +%s) - start )) s"; \
	  $(call delays_annotated,$$log) || failed=1; \
	  grep -h "^FIGURE switch_.*_ns \|^FIGURE switch_symbol_\|^checks \|^DELAYS" $$log || failed=1; \
	  left=$$(grep " ERROR " $$log | grep -v "DELAYS ERROR" | grep -c "$(SWITCH_ZERO_DELAY)" || true); \
	  counted=$$(grep " ERROR " $$log | grep -v "DELAYS ERROR" | grep -vc "$(SWITCH_ZERO_DELAY)" || true); \
	  late=$$($(call delays_missed,$$checks,$(SWITCH_FINE_POWER_ON),stage1)); \
	  echo "switch at $$corner: $$counted testbench errors, $$left left to the probe, $$late timing checks missed after power-on"; \
	  grep -q "^DELAYS PASS" $$log && grep -q "^checks .* end at" $$log && [ $$counted -eq 0 ] && [ $$late -eq 0 ] \
	    || failed=1; \
	  awk -v corner=$$corner -v limit=$(SWITCH_FINE_LIMIT) ' \
	    $$1 == "DELAYS" && $$2 == "merge" && NF == 6 { \
	      if (!rows++ || $$5 + 0 < high) high = $$5 + 0; \
	      if (rows == 1 || $$6 + 0 < low) low = $$6 + 0; \
	    } \
	    END { \
	      if (!rows) { print "switch at " corner ": no phases of the merge gate in the log"; exit 1 } \
	      printf "FIGURE switch_fine_%s_merge_min_high_ps %.3f\n", corner, high; \
	      printf "FIGURE switch_fine_%s_merge_min_low_ps %.3f\n", corner, low; \
	      short = high < low ? high : low; \
	      verdict = short < limit ? sprintf("MISS by %.3f ps", limit - short) : "PASS"; \
	      printf "switch at %s: merge phases of %.3f ps high and %.3f ps low against %.3f ps: %s\n", \
	        corner, high, low, limit, verdict; \
	    }' $$log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# CLOCK TREE
# Insertion delay, its split at the switch's merge gate, skew and the mode match at the port
# registers, in both functional modes, one corner a session. CLOCK_PARASITICS is placement,
# global_routing or, on a routed database, extracted.
CHECK_DB ?= $(BUILD)/7_cts.odb
CLOCK_CORNERS ?= SS TT FF
CLOCK_PARASITICS ?= placement
CLOCK_OUT ?= $(BUILD)/clocks

clock-check:
	@mkdir -p $(CLOCK_OUT)
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(CLOCK_OUT)/clocks_$$corner.log; \
	  CHECK_DB=$(CHECK_DB) CORNER=$$corner PARASITICS=$(CLOCK_PARASITICS) \
	    $(call check_database,flow/check_clocks.tcl) > $$log 2>&1 || failed=1; \
	  sed -n '/^clock check at/,$$p' $$log | grep . || tail -5 $$log; \
	done; \
	[ $$failed -eq 0 ]

# A copy of CHECK_DB with a delay cell before one port register (FAULT=register), in the WLAN
# branch ahead of the merge gate (FAULT=branch) or before the root buffer (FAULT=root), in
# $(BUILD)/fault_clock_KIND.odb.
clock-fault:
	FAULT=$(FAULT) GOOD_DB=$(CHECK_DB) BAD_DB=$(BUILD)/fault_clock_$(FAULT).odb \
	  $(call check_database,tests/cases/delay_clock.tcl)

# WORST PATHS AND PORT SLACK
# The final database in every sign-off mode at every corner, one session each, then a session
# with the flow constraints, which time the switch's scan clock gate that case analysis holds in
# every sign-off mode. The flow session of a corner reads what its modes found at the gates.
PATHS_REPORTS = $(foreach corner,$(CORNERS),$(foreach mode,$(MODES) flow,$(BUILD)/paths_$(mode)_$(corner).rpt))

.PHONY: paths
paths:
	@test -f $(BUILD)/11_final.odb || { echo "paths: no $(BUILD)/11_final.odb"; exit 1; }
	$(call stage,paths,$(BUILD)/11_final.odb flow/report_paths.tcl $(MODE_SDC) $(SETUP), \
	  rm -f $(BUILD)/paths_*.rpt $(BUILD)/paths_*.gates; failed=0; \
	  $(foreach corner,$(CORNERS),$(foreach mode,$(MODES) flow,MODE=$(mode) CORNER=$(corner) \
	    $(call check_database,flow/report_paths.tcl) > $(BUILD)/paths_$(mode)_$(corner).log 2>&1 || failed=1;)) \
	  [ $$failed -eq 0 ] || { for report in $(PATHS_REPORTS); do [ ! -f $$report ] || cat $$report; done; \
	    grep -h "^Error\|^paths:" $(BUILD)/paths_*.log || true; false; })
	@cat $(PATHS_REPORTS)

# SCAN ENABLE AND CLOCK EDGES
# The final database with scan_en free under the shift constraints, and the rise and fall of
# every cell from the synthesizer pins through the merge gate to the port registers, at SS and
# FF, one corner a session.
ANALYSIS_DB ?= $(BUILD)/11_final.odb
ANALYSIS_OUT ?= $(BUILD)/analysis
ANALYSIS_CORNERS ?= slow fast

# $(call analysis,NAME,TITLE): flow/report_NAME.tcl at each corner, printing its lines that begin
# with TITLE.
analysis = @test -f $(ANALYSIS_DB) || { echo "$(1): no $(ANALYSIS_DB)"; exit 1; }; \
  mkdir -p $(ANALYSIS_OUT); failed=0; \
  for corner in $(ANALYSIS_CORNERS); do \
    log=$(ANALYSIS_OUT)/$(1)_$$corner.log; \
    CORNER=$$corner DATABASE=$(ANALYSIS_DB) REPORT=$(ANALYSIS_OUT)/$(1)_$$corner.rpt \
      $(call check_database,flow/report_$(1).tcl) > $$log 2>&1 || failed=1; \
    grep -h "^$(2) at" $$log || tail -5 $$log; \
  done; \
  [ $$failed -eq 0 ]

# The register pin from which the functional modes count the operation and symbol port budgets,
# and the worst setup path of each of those interfaces with its reconvergence credit, at SS, one
# mode a session.
.PHONY: port-reference
port-reference:
	@test -f $(ANALYSIS_DB) || { echo "port-reference: no $(ANALYSIS_DB)"; exit 1; }
	@mkdir -p $(ANALYSIS_OUT); failed=0; \
	for mode in wlan cellular; do \
	  MODE=$$mode CORNER=slow DATABASE=$(ANALYSIS_DB) REPORT=$(ANALYSIS_OUT)/port_reference_$${mode}_slow.rpt \
	    $(call check_database,flow/report_port_reference.tcl) > $(ANALYSIS_OUT)/port_reference_$${mode}_slow.log 2>&1 \
	    || { failed=1; tail -5 $(ANALYSIS_OUT)/port_reference_$${mode}_slow.log; continue; }; \
	  cat $(ANALYSIS_OUT)/port_reference_$${mode}_slow.rpt; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: scan-enable clock-edges
scan-enable:
	$(call analysis,scan_enable,scan enable)

clock-edges:
	$(call analysis,clock_edges,clock edges)

# SLVT SHARE
vt-check:
	CHECK_DB=$(CHECK_DB) $(call check_database,flow/check_vt.tcl)

# A copy of CHECK_DB with logic swapped to SLVT over the limit (FAULT=share) or with one SLVT
# scan flop (FAULT=flop), in $(BUILD)/fault_vt_KIND.odb.
vt-fault:
	FAULT=$(FAULT) GOOD_DB=$(CHECK_DB) BAD_DB=$(BUILD)/fault_vt_$(FAULT).odb \
	  $(call check_database,tests/cases/swap_slvt.tcl)

# SIGN-OFF OF THE SOURCES
# Lock, design description, the testbench, its mutants and, since the RTL freeze, coverage.
SOURCE_CHECKS ?= lock,design,bench,mutants,coverage
bench: $(SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only $(SOURCE_CHECKS) --out $(SOURCES_OUT)

# DESIGN DESCRIPTIONS
# The description of every other configuration is that of bbrx with its correlator length and,
# for a delivered level, its patched sources, written by designs/derive.py; the check fails if
# a committed file differs from what the script writes.
DERIVED := bbrx24:24 bbrx_eco1:16:build/bbrx_eco1/src:rtl/bbrx_revision_bit.sv \
  bbrx24_rev2:24:build/bbrx24_rev2/src:rtl/bbrx_revision_bit.sv
.PHONY: designs designs-check
designs:
	@for entry in $(DERIVED); do \
	  set -- $$(echo $$entry | tr ':' ' '); name=$$1; taps=$$2; shift 2; \
	  python3 designs/derive.py design.json $$taps designs/$$name.json.new "$$@" \
	    && mv designs/$$name.json.new designs/$$name.json; \
	done
	@ls designs/*.json

designs-check:
	@failed=0; \
	for entry in $(DERIVED); do \
	  set -- $$(echo $$entry | tr ':' ' '); name=$$1; taps=$$2; shift 2; \
	  python3 designs/derive.py design.json $$taps - "$$@" | diff -q - designs/$$name.json > /dev/null \
	    || { echo "designs-check: designs/$$name.json differs from what design.json gives; run make designs"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "designs-check: pass"

# TEST
# What continuous integration runs: each step is reported, and a failed step fails the test.
# bbrx gets every step. bbrx24 and the two delivered levels, bbrx_eco1 and bbrx24_rev2, get their
# lock, design description and bench, on their patched sources where they have them, and their
# flow through global placement with the early sign-off, the floorplan check and the equivalence
# proof. The mutants, coverage and four-state runs of the other configurations, and the layouts
# past global placement, are left to their make signoff. The groups run side by side to keep the
# test near 20 minutes; each writes its own log.
TEST_GROUPS := base derivative eco revision
TEST_STEPS_base := designs-check bench bench-runs ci-flow equivalence early check-floorplan reset-check \
  restart-probe
TEST_STEPS_derivative := bench:bbrx24 ci-flow:bbrx24 equivalence:bbrx24 early:bbrx24 check-floorplan:bbrx24
TEST_STEPS_eco := bench:bbrx_eco1 ci-flow:bbrx_eco1 equivalence:bbrx_eco1 early:bbrx_eco1 check-floorplan:bbrx_eco1
TEST_STEPS_revision := bench:bbrx24_rev2 ci-flow:bbrx24_rev2 equivalence:bbrx24_rev2 early:bbrx24_rev2 \
  check-floorplan:bbrx24_rev2
TEST_OUT := build/test
.PHONY: test $(addprefix test-,$(TEST_GROUPS))
test:
	@mkdir -p $(TEST_OUT); start=$$(date +%s); \
	for group in $(TEST_GROUPS); do \
	  $(MAKE) --no-print-directory test-$$group > $(TEST_OUT)/$$group.log 2>&1 & \
	done; \
	wait; \
	for group in $(TEST_GROUPS); do \
	  echo "--- $$group"; grep -h "^step \|^test-" $(TEST_OUT)/$$group.log || true; \
	done; \
	passed=$$(cat $(TEST_OUT)/*.log | grep -c "^step .*: pass$$" || true); \
	failed=$$(cat $(TEST_OUT)/*.log | grep -c "^step .*: FAIL$$" || true); \
	ended=$$(cat $(TEST_OUT)/*.log | grep -c "^test-.*: done$$" || true); \
	echo "test: $$passed passed, $$failed failed, $$ended of $(words $(TEST_GROUPS)) groups ended, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(foreach group,$(TEST_GROUPS),$(TEST_STEPS_$(group)))) ] \
	  || { grep -h -B20 "^step .*: FAIL$$" $(TEST_OUT)/*.log | tail -60; false; }

$(addprefix test-,$(TEST_GROUPS)): test-%:
	@for step in $(TEST_STEPS_$*); do \
	  target=$${step%%:*}; config=$${step#*:}; [ "$$config" != "$$step" ] || config=bbrx; \
	  if $(MAKE) --no-print-directory $$target CONFIG=$$config SOURCE_CHECKS=$$([ $$config = bbrx ] \
	      && echo lock,design,bench,mutants,coverage || echo lock,design,bench); then \
	    echo "step $$step: pass"; \
	  else echo "step $$step: FAIL"; fi; \
	done; \
	echo "test-$*: done"

# SIGN-OFF
# Every stage to GDS and the hand-off views, the whole sign-off command, then the project's own
# checks on the final database. The switch runs with the layout's delays first, because a
# planted fault of the sign-off command reads its delay file. The two proofs carry the
# equivalence from the RTL through the stitched netlist to the final one. The scan shift runs on
# the stitched netlist and again on the final one, with the hold buffers that repair put into
# the chains.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. A configuration adds its own last steps in
# SIGNOFF_EXTRA, and one that keeps another's footprint builds that one's floorplan and stitched
# placement first (FOOTPRINT_CONFIG), whose DEF the frozen check reads.
SIGNOFF_FLAGS ?=
SIGNOFF_EXTRA ?=
.PHONY: signoff
signoff: gds power-sources routed-picture views equivalence
	$(if $(FOOTPRINT_CONFIG),$(MAKE) --no-print-directory global CONFIG=$(FOOTPRINT_CONFIG))
	$(MAKE) --no-print-directory switch-delays
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory paths
	$(MAKE) --no-print-directory scan-check
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(VIEWS)/bbrx.v SCAN_OUT=$(BUILD)/scan_final
	$(MAKE) --no-print-directory clock-check CHECK_DB=$(BUILD)/11_final.odb CLOCK_PARASITICS=extracted
	$(MAKE) --no-print-directory vt-check CHECK_DB=$(BUILD)/11_final.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/11_final.def
	$(MAKE) --no-print-directory reset-check
	$(MAKE) --no-print-directory bench-runs
	$(foreach target,$(SIGNOFF_EXTRA),$(MAKE) --no-print-directory $(target) &&) true

clean:
	rm -rf $(BUILD)
