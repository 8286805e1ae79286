# needs: gatesyn laypnr poppy eqcheck
# SYNTHESIS
# $(call synthesize,OUT,SDC,SOURCES)
synthesize = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# LAYOUT
# $(call layout,SCRIPT,LOG): one stage of flow/, in OpenROAD's commands. The thread count is
# pinned so that runs repeat exactly.
layout = laypnr -threads 8 -no_splash -exit -log $(2) $(1) > /dev/null

# EQUIVALENCE
# The reference is the RTL as read, without the scan outputs, which the RTL ties low. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one folder below.
EQUIVALENCE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# $(call equivalence,FOLDER,NETLIST,STAGES): NETLIST without its scan outputs, STAGES from synthesis.
equivalence = rm -rf $(1) && mkdir -p $(1)/in \
  && gatesyn ref --top bbrx $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
       --findings $(1)/in/ref.found -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 \
  && cp $(2) $(1)/in/net.v && cp -r $(3) $(1)/in/stages \
  && sed -e "s|@LIBS@|$(foreach lib,$(EQUIVALENCE_LIBS),\"$(lib)\",)|; s|,]|]|" tools/equivalence.yaml > $(1)/job.yaml \
  && (cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1) \
  || (tail -20 $(1)/eqcheck.log $(1)/ref.log; false)

# CHECKS
# $(call check,SCRIPT): a check of the project's, in OpenROAD's commands, printing its report.
check = laypnr -threads 8 -no_splash -exit $(1)

# SIMULATION
# $(call simulate,FILELIST,TOP,LOG): a four-state simulation from an unknown start; it fails on
# $error or a failed assertion.
simulate = poppy sim -f $(1) --top $(2) > $(3) 2>&1

# $(call simulate_netlist,FILELIST,TOP,LOG): a gate-level netlist with the cells' timing left
# out, from an unknown start; it fails on $error.
simulate_netlist = poppy sim -nospecify --timescale 1ns/1ps --threads 4 -f $(1) --top $(2) > $(3) 2>&1

# $(call check_database,SCRIPT): a check of the project's, or the builder of one of its faults,
# that reads a database itself, in OpenROAD's commands.
check_database = laypnr -threads 4 -no_splash -exit $(1)
