# needs: gatesyn laypnr poppy eqcheck
# SYNTHESIS
# $(call synthesize,OUT,SDC,SOURCES)
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage of flow/, in OpenROAD's commands. The thread count is
# pinned so that runs repeat exactly.
layout = laypnr -threads 8 -no_splash -exit -log $(2) $(1) > /dev/null

# EQUIVALENCE
# The reference is the RTL as read at the configuration's correlator length, without the scan
# outputs, which the RTL ties low. eqcheck refuses paths through links and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
EQUIVALENCE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# $(call equivalence,FOLDER,NETLIST,STAGES): NETLIST without its scan outputs, STAGES from synthesis.
equivalence = rm -rf $(1) && mkdir -p $(1)/in \
  && gatesyn ref --top bbrx -D BBRX_TAPS=$(TAPS) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
       --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
  && cp $(2) $(1)/in/net.v && cp -r $(3) $(1)/in/stages \
  && sed -e "s|@LIBS@|$(foreach lib,$(EQUIVALENCE_LIBS),\"$(lib)\",)|; s|,]|]|" tools/equivalence.yaml > $(1)/job.yaml \
  && (cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1) \
  || (tail -n 20 $(1)/eqcheck.log $(1)/ref.log; false)

# $(call equivalence_final,FOLDER,STITCHED,FINAL,NAME): two netlists of the layout, register by
# register, with scan_en free and the scan outputs compared. Exit 2 (no answer) fails like a
# difference.
equivalence_final = rm -rf $(1) && mkdir -p $(1)/in \
  && cp $(2) $(1)/in/stitched.v && cp $(3) $(1)/in/final.v \
  && sed -e "s|@LIBS@|$(foreach lib,$(EQUIVALENCE_LIBS),\"$(lib)\",)|; s|,]|]|" tools/equivalence_final.yaml > $(1)/job.yaml \
  && (cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1) \
  || ($(call equivalence_result,$(1),$(4)) || tail -5 $(1)/eqcheck.log; false)

# $(call equivalence_result,FOLDER,NAME): one line on the last run, from its report.
equivalence_result = python3 -c 'import json, sys; \
  report = json.load(open(sys.argv[1] + "/report.json")); \
  comparison = report["comparison"]; \
  points = comparison["compare_points_comparable"]; \
  found = ("at least %d" if comparison["differences_truncated"] else "%d") % comparison["differences_found"]; \
  passed = "%s: %d of %d compare points proved in %.0f s" % (sys.argv[2], points, points, report["resources"]["wall_s"]); \
  failed = "%s: FAIL, %s (exit %d): %s" % (sys.argv[2], report["verdict"], report["exit_code"], report["why"]); \
  failed += "; %s of %d compare points differ" % (found, points) if comparison["differences_found"] else ""; \
  print(passed if report["exit_code"] == 0 else failed)' $(1) $(2)

# CHECKS
# $(call check,SCRIPT): a check of the project's, in OpenROAD's commands, printing its report.
check = laypnr -threads 8 -no_splash -exit $(1)

# SIMULATION
# $(call simulate,FILELIST,TOP,LOG): a four-state simulation from an unknown start; it fails on
# $error or a failed assertion.
simulate = poppy sim -f $(1) --top $(2) > $(3) 2>&1

# $(call simulate_run,FILELIST,TOP,PLUSARGS,LOG): one run of a testbench in four states, chosen by
# its plusargs; it fails on $error or a failed assertion.
simulate_run = poppy sim --threads 4 -f $(1) --top $(2) $(3) > $(4) 2>&1

# $(call simulate_netlist,FILELIST,TOP,LOG): a gate-level netlist with the cells' timing left
# out, from an unknown start; it fails on $error.
simulate_netlist = poppy sim -nospecify --timescale 1ns/1ps --threads 4 -f $(1) --top $(2) > $(3) 2>&1

# $(call check_database,SCRIPT): a check of the project's, or the builder of one of its faults,
# that reads a database itself, in OpenROAD's commands.
check_database = laypnr -threads 4 -no_splash -exit $(1)

# SWITCH WITH LAYOUT DELAYS
# $(call write_delays,SCRIPT,LOG): a script in OpenROAD's commands that writes the delays of a
# database, on four threads.
write_delays = laypnr -threads 4 -no_splash -exit -log $(2) $(1) > /dev/null

# $(call simulate_delays,FILELIST,TOPS,LOG,SCOPE,SDF,VALUES,CHECKS): a gate-level netlist under
# SCOPE with the min or max VALUES of an SDF file, from a random start of its flops. Timing
# checks go to CHECKS and leave the flops alone.
simulate_delays = poppy sim -initreg random:1 --timescale 1ns/1ps --threads 4 -sdf $(6):$(4)=$(5) \
  -tchk_report $(7) -f $(1) $(addprefix --top ,$(2)) > $(3) 2>&1

# $(call simulate_delays_fine,FILELIST,TOPS,LOG,SCOPE,SDF,VALUES,CHECKS): simulate_delays on a
# 1 fs grid, forced on every module, since the kit's cell models declare 10 ps and the testbench
# 1 ps. Timing checks are then reported in femtoseconds.
simulate_delays_fine = poppy sim -initreg random:1 --timescale-override 1ns/1fs --threads 4 -sdf $(6):$(4)=$(5) \
  -tchk_report $(7) -f $(1) $(addprefix --top ,$(2)) > $(3) 2>&1

# $(call delays_annotated,LOG): the simulator's count of the SDF entries that it matched and applied.
delays_annotated = grep -h "^\[sdf\]" $(1)

# $(call delays_missed,CHECKS,FROM,SKIP): the number of timing checks missed at FROM ps or later,
# on instances whose names do not match SKIP.
delays_missed = awk -F'\t' 'NR > 1 && $$1 >= $(2) && $$2 !~ /$(3)/' $(1) | wc -l

# $(call delays_sharing,SDF,VALUES,MODELS,GROUPS,LOG,WORK,OUT): the simulator's own account of its
# timing checks with negative limits, by group of registers and by pin and edge, checked against
# the counts in the run's LOG.
delays_sharing = python3 tools/delay_sharing.py --sdf $(1) --values $(2) --models $(3) --groups $(4) --log $(5) \
  --work $(6) --out $(7)
