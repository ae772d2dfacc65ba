# ==============================================================================
# tools.mk
# Tool names, command lines and tool rules
# ==============================================================================

# ==============================================================================
# Tools
# ==============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
THREADS ?= 8

# Wire estimates of the layout stages
export FLOW_ESTIMATE := tools/estimate.tcl

# A layout stage script, with its log as the first word
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS) -log

# ==============================================================================
# Synthesis
# ==============================================================================

# The netlist, its reports and the stages that guide the equivalence check,
# in a folder of its own. Words: folder, sources.
synth_run = mkdir -p $(1) && $(SYNTH) tools/synth.tcl $(TECH) $(1) $(TOP) $(FUNC_SDC) $(2) \
    > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1); grep -h "FLOW-040" $(1)/synth.log

$(NETLIST): $(FLOW_DIR)/synth.sum
	@$(call synth_run,$(FLOW_DIR)/synth,$(RTL_FILES))

# The same sources with every unit kept as a module, for the unit table only
INPUTS_synth_units := $(TECH) tools/synth_units.tcl $(FUNC_SDC) $(RTL_FILES)

$(FLOW_DIR)/synth_units/modules.rpt: $(FLOW_DIR)/synth_units.sum
	@mkdir -p $(@D)
	$(SYNTH) tools/synth_units.tcl $(TECH) $(@D) $(TOP) $(FUNC_SDC) $(RTL_FILES) \
	    > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log

# ==============================================================================
# Equivalence
# ==============================================================================

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one folder below. Words: folder,
# database, RTL sources, synthesis stages.
REF_LIBS = $(shell echo 'source $(TECH); puts [concat $$::tech(lib_slow) $$::tech(lib_macros)]' | tclsh)

equiv_run = rm -rf $(1) && mkdir -p $(1)/in && cp -r $(4) $(1)/in/stages && \
    { $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(REF_LIBS)) --remove-port scan_out -o $(1)/in/ref.v $(3) \
        > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }; } && \
    FLOW_DIR=$(FLOW_DIR) FLOW_TECH=$(TECH) EQUIV_DB=$(2) EQUIV_NETLIST=$(1)/in/net.v \
        $(PNR_RUN) $(1)/netlist.log tools/equiv_netlist.tcl > /dev/null && \
    sh tools/equiv_job.sh $(TECH) $(TOP) > $(1)/job.yaml && \
    cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
    status=$$?; tail -5 $(1)/equiv.log; exit $$status

equiv: $(FLOW_DIR)/4_place.odb $(NETLIST)
	$(call equiv_run,$(realpath $(FLOW_DIR))/equiv,$(FLOW_DIR)/4_place.odb,$(RTL_FILES),$(FLOW_DIR)/synth/stages)

.PHONY: equiv

# A mutant's netlist against its own sources and then against the released
# ones (tools/mutant_equiv.sh). Words: folder, top, kind (function or block),
# time budget in seconds, sources.
mutant_equiv = sh tools/mutant_equiv.sh $(TECH) $(1) $(2) $(3) $(4) $(5)

# ==============================================================================
# Simulation
# ==============================================================================

# A four-state run of a netlist with the kit's cell models, timing checks
# off. Words: log, top, then sources and argument files (*.f).
SIM_THREADS ?= 4
sim_netlist = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(2) \
    $(foreach file,$(3),$(if $(filter %.f,$(file)),-f $(file),$(file))) > $(1) 2>&1

# A run of the testbench from source, compiled and run at once. Words: log,
# top, include folders, sources, plusargs.
sim_bench = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(2) $(addprefix -I ,$(3)) \
    $(4) $(5) > $(1) 2>&1
