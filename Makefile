# ==============================================================================
# Makefile
# Build targets of chonburi_sch
# ==============================================================================

TOP       := chonburi_sch
FLOW_DIR  ?= build/flow
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Layout scripts and settings of the block, by default those of its top
BLOCK     ?= flow/$(TOP)

TECH      := $(FLOW_DIR)/tech/platform.tcl
KIT_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ESTIMATE_RULES := $(FLOW_DIR)/tech/estimate.rules
ESTIMATE_SCALE := $(BLOCK)/estimate_scale.tcl
NETLIST   := $(FLOW_DIR)/synth/$(TOP).v

# The layout scripts find their inputs through these
export FLOW_DIR
export FLOW_BLOCK   = $(TOP)
export FLOW_BLOCK_DIR = $(BLOCK)
export FLOW_SDC     = $(FUNC_SDC)
export FLOW_TECH    = $(TECH)
export FLOW_NETLIST = $(NETLIST)
export FLOW_THREADS = $(THREADS)
export FLOW_ESTIMATE_RULES = $(ESTIMATE_RULES)

all: place

include tools/tools.mk
include flow/ci.mk
include flow/signoff.mk

# ==============================================================================
# Stage inputs
# ==============================================================================

# A stage runs again only when the content of its inputs changes. Each
# stage's .sum file lists their checksums and is rewritten only when they
# differ, so its time stamp follows the content and not the file dates.
# Each call writes a temporary list of its own, so that two targets can run
# at once.
LAYOUT_LIB   := flow/lib/common.tcl $(BLOCK)/setup.tcl $(wildcard $(BLOCK)/layer_rc.tcl) $(FLOW_ESTIMATE) $(ESTIMATE_RULES)
INPUTS_tech      := flow/tech/setup.tcl
INPUTS_synth     := $(TECH) tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
INPUTS_floorplan := $(NETLIST) $(LAYOUT_LIB) $(BLOCK)/floorplan.tcl flow/lib/scan_swap.tcl $(BLOCK)/settings/floorplan.tcl $(FUNC_SDC)
INPUTS_pdn       := $(FLOW_DIR)/2_floorplan.odb $(LAYOUT_LIB) flow/lib/pdn.tcl $(BLOCK)/settings/pdn.tcl
INPUTS_place     := $(FLOW_DIR)/3_pdn.odb $(LAYOUT_LIB) flow/lib/place.tcl $(wildcard $(BLOCK)/regions.tcl) flow/lib/scan_stitch.tcl $(BLOCK)/settings/place.tcl $(FUNC_SDC)
INPUTS_cts       := $(FLOW_DIR)/4_place.odb $(LAYOUT_LIB) flow/lib/corners.tcl $(BLOCK)/clock.tcl $(BLOCK)/settings/cts.tcl $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_route     := $(FLOW_DIR)/5_cts.odb $(LAYOUT_LIB) flow/lib/corners.tcl flow/lib/route.tcl $(BLOCK)/settings/route.tcl $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_eco       := $(FLOW_DIR)/6_route.odb $(LAYOUT_LIB) flow/lib/corners.tcl $(BLOCK)/eco.tcl $(BLOCK)/settings/eco.tcl $(FUNC_SDC) $(SHIFT_SDC)
INPUTS_finish    := $(FLOW_DIR)/6_eco.odb $(LAYOUT_LIB) flow/lib/corners.tcl flow/lib/finish.tcl $(BLOCK)/settings/finish.tcl flow/lib/gds_merge.py
.SECONDEXPANSION:
$(FLOW_DIR)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(INPUTS_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# ==============================================================================
# Technology
# ==============================================================================

$(TECH): $(FLOW_DIR)/tech.sum
	tclsh flow/tech/setup.tcl $(FLOW_DIR)/tech

# Extraction rules with the block's factors, for the forecast estimates
$(ESTIMATE_RULES): $(TECH) $(ESTIMATE_SCALE) scripts/wire_rc.py
	python3 scripts/wire_rc.py rules --kit $(KIT_RULES) --scale $(ESTIMATE_SCALE) --output $@

# ==============================================================================
# Layout stages
# ==============================================================================

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	FLOW_STAGE=floorplan $(PNR_RUN) $(FLOW_DIR)/floorplan.log $(BLOCK)/floorplan.tcl > /dev/null
	@grep -h "^floorplan:\|^scan swap:" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.sum
	FLOW_STAGE=pdn $(PNR_RUN) $(FLOW_DIR)/pdn.log flow/lib/pdn.tcl > /dev/null

$(FLOW_DIR)/4_place.odb $(FLOW_DIR)/4_place.v &: $(FLOW_DIR)/place.sum
	FLOW_STAGE=place $(PNR_RUN) $(FLOW_DIR)/place.log flow/lib/place.tcl > /dev/null
	@head -3 $(FLOW_DIR)/reports/4_place.rpt

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/cts.sum
	FLOW_STAGE=cts $(PNR_RUN) $(FLOW_DIR)/cts.log $(BLOCK)/clock.tcl > /dev/null
	@head -3 $(FLOW_DIR)/reports/5_cts.rpt
	@cat $(FLOW_DIR)/reports/5_cts_clocks.rpt

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/route.sum
	FLOW_STAGE=route $(PNR_RUN) $(FLOW_DIR)/route.log flow/lib/route.tcl > /dev/null
	@head -3 $(FLOW_DIR)/reports/6_route.rpt

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.sum
	FLOW_STAGE=eco $(PNR_RUN) $(FLOW_DIR)/eco.log $(BLOCK)/eco.tcl > /dev/null
	@grep -h "^eco:" $(FLOW_DIR)/eco.log
	@head -3 $(FLOW_DIR)/reports/6_eco.rpt

# The GDS is the DEF with the kit's cell layouts merged in
KIT_GDS := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds &: $(FLOW_DIR)/finish.sum
	FLOW_STAGE=finish $(PNR_RUN) $(FLOW_DIR)/finish.log flow/lib/finish.tcl > /dev/null
	klayout -zz -r flow/lib/gds_merge.py -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd def_file=$(FLOW_DIR)/6_final.def -rd gds=$(FLOW_DIR)/6_final.gds \
	    -rd lefs="$$(echo 'source $(TECH); puts [concat $$::tech(lef_tech) $$::tech(lef_cells) $$::tech(lef_macros)]' | tclsh)" \
	    -rd gds_in="$(KIT_GDS)" > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	@grep -h "^gds:" $(FLOW_DIR)/gds.log

# Hand-off views of the final layout, one corner a session. The abstract
# and the models start with VIEW_HEADER in place of the router's stamp, so
# that their committed copies can equal the built ones.
VIEW_CORNERS := slow typical fast
VIEW_DIR     := $(FLOW_DIR)/views
VIEW_HEADER  := Generated by make views from the final layout, not to be edited
VIEW_SHARED  := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
view_tech     = $(shell echo 'source $(TECH); puts $$::tech($(1))' | tclsh)
view_cover    = $(shell echo 'source $(BLOCK)/settings/views.tcl; puts $$::settings(view_cover)' | tclsh)

# The ECO builds its final layout by rules of its own and leaves the
# inputs empty.
VIEW_INPUTS ?= $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds

views: $(VIEW_INPUTS)
	@rm -rf $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	    FLOW_STAGE=views VIEW_CORNER=$$corner $(PNR_RUN) $(FLOW_DIR)/views_$$corner.log flow/lib/views.tcl > /dev/null \
	        || { tail -5 $(FLOW_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    FLOW_STAGE=views VIEW_MODE=$$mode VIEW_SDC=constraints/$$mode.sdc $(PNR_RUN) $(FLOW_DIR)/views_$$mode.log \
	        flow/lib/views_sdc.tcl > /dev/null || { tail -5 $(FLOW_DIR)/views_$$mode.log; exit 1; }; \
	done
	python3 flow/lib/abstract_cover.py --abstract $(FLOW_DIR)/views_cover.lef --tech $(call view_tech,lef_tech) \
	    --cover $(view_cover) --header "$(VIEW_HEADER)" --output $(VIEW_DIR)/$(TOP).lef
	for corner in $(VIEW_CORNERS); do \
	    sed -i '1s|^/\* generated-by: .* \*/$$|/* $(VIEW_HEADER) */|' $(VIEW_DIR)/$(TOP)_$$corner.lib; \
	    head -1 $(VIEW_DIR)/$(TOP)_$$corner.lib | grep -qx '/\* $(VIEW_HEADER) \*/' || exit 1; \
	done
	cp $(FLOW_DIR)/6_final.v $(VIEW_DIR)/$(TOP).v
	cp $(FLOW_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	python3 flow/lib/views_manifest.py --views $(VIEW_DIR) --top $(TOP) --rules $(call view_tech,rcx_rules) \
	    --output $(VIEW_DIR)/manifest.tsv
	@grep -v "^#" $(VIEW_DIR)/manifest.tsv | cut -f1,3,4 | column -t -s "$$(printf '\t')"

# The abstract and the timing models are committed under views/, with the
# port timing table of the integration notes, so that the top can read them
# without the flow. A new final layout is carried over by this one target.
VIEW_COMMITTED ?= views
VIEW_CONFIG    ?= signoff/$(TOP).toml
VIEW_TABLE     ?= doc/integration_timing.rst
VIEW_TITLE     ?= 5.1 Port timing of the models

views-commit: views
	@mkdir -p $(VIEW_COMMITTED)
	cp $(addprefix $(VIEW_DIR)/,$(VIEW_SHARED)) $(VIEW_COMMITTED)/
	python3 scripts/views_budget.py --views $(VIEW_DIR) --top $(TOP) --sdc $(FUNC_SDC) \
	    --config $(VIEW_CONFIG) --rst $(VIEW_TABLE) --title "$(VIEW_TITLE)"
	$(MAKE) --no-print-directory check-views

.PHONY: views views-commit

tech: $(TECH)
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/6_final.gds

.PHONY: all tech synth floorplan pdn place cts route eco finish

# ==============================================================================
# Pictures
# ==============================================================================

# Floorplan over the routing of a saved stage, without the power mesh
PICTURE_STAGE ?= 4_place
PICTURE_DEF   ?= $(FLOW_DIR)/$(PICTURE_STAGE).def
PICTURE_PNG   ?= $(FLOW_DIR)/$(PICTURE_STAGE).png
PICTURE_WIDTH ?= 1600

picture: $(PICTURE_DEF)
	@mkdir -p $(FLOW_DIR) $(dir $(PICTURE_PNG))
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(PICTURE_DEF) \
	    -rd png=$(PICTURE_PNG) -rd width=$(PICTURE_WIDTH) \
	    -rd lefs="$$(echo 'source $(TECH); puts [concat $$::tech(lef_tech) $$::tech(lef_cells) $$::tech(lef_macros)]' | tclsh)" \
	    > $(FLOW_DIR)/picture.log 2>&1 || (grep -v "^Warning" $(FLOW_DIR)/picture.log | tail -20; exit 1)
	@grep -h "^picture: wrote" $(FLOW_DIR)/picture.log

.PHONY: picture

# ==============================================================================
# Document tables
# ==============================================================================

# Cells, registers and area by unit, for the plan
unit-table: $(NETLIST) $(FLOW_DIR)/synth_units/modules.rpt
	python3 scripts/unit_table.py --flat $(FLOW_DIR)/synth/modules.rpt \
	    --units $(FLOW_DIR)/synth_units/modules.rpt --netlist $(FLOW_DIR)/synth_units/$(TOP).v \
	    --registers $(FLOW_DIR)/synth/registers.tsv --output doc/plan_units.rst

# Outline, pins and supply straps of a final DEF, for the integration notes
PIN_DEF ?= $(FLOW_DIR)/6_final.def

pin-table: $(PIN_DEF)
	python3 scripts/pin_table.py --def $(PIN_DEF) --source $(notdir $(PIN_DEF)) \
	    --output doc/integration_pins.rst

.PHONY: unit-table pin-table

# ==============================================================================
# Own checks
# ==============================================================================

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEFS    := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_64x256.lef

# Floorplan and scan targets of the placed design
# FLOORPLAN_OPTIONS adds targets that a level's floorplan has, such as
# --stage-boxes for a layout whose bus stage registers are fenced
FLOORPLAN_OPTIONS ?=

check-floorplan: $(FLOW_DIR)/4_place.odb
	python3 scripts/floorplan_check.py --netlist $(NETLIST) --placed $(FLOW_DIR)/4_place.def --lef $(LEFS) \
	    --settings $(BLOCK) $(FLOORPLAN_OPTIONS)

# The same check on a layout that breaks the targets, which it must refuse
check-floorplan-bad:
	python3 scripts/floorplan_check.py --netlist tests/cases/floorplan_bad.v \
	    --placed tests/cases/floorplan_bad.def --lef $(LEFS) > $(FLOW_DIR)/floorplan_bad.log; \
	    status=$$?; cat $(FLOW_DIR)/floorplan_bad.log; test $$status -eq 1
	grep -q "do not face each other" $(FLOW_DIR)/floorplan_bad.log
	grep -q "pins on a wrong side or layer" $(FLOW_DIR)/floorplan_bad.log
	grep -q "chain 0 does not run" $(FLOW_DIR)/floorplan_bad.log

# The stage boxes on the same layout, whose first-stage register stands in
# the band and whose second-stage register stands in the west box
check-floorplan-stages-bad:
	python3 scripts/floorplan_check.py --netlist tests/cases/floorplan_bad.v --stage-boxes \
	    --placed tests/cases/floorplan_bad.def --lef $(LEFS) > $(FLOW_DIR)/floorplan_stages_bad.log; \
	    status=$$?; cat $(FLOW_DIR)/floorplan_stages_bad.log; test $$status -eq 1
	grep -q "1 first-stage registers outside the west stage box" $(FLOW_DIR)/floorplan_stages_bad.log
	grep -q "1 second-stage registers outside the east stage box" $(FLOW_DIR)/floorplan_stages_bad.log

# Cells, area, utilization and Vt shares of the placed design
figures: $(FLOW_DIR)/4_place.odb
	python3 scripts/layout_figures.py --def $(FLOW_DIR)/4_place.def --lef $(LEFS) --max-slvt 32

# Cells in the bus band of the last layout before fill
check-band: $(FLOW_DIR)/6_eco.odb
	python3 scripts/band_check.py --def $(FLOW_DIR)/6_eco.def --lef $(LEFS) --settings $(BLOCK)

# The same check on a band that holds a register, logic gates, buffers of
# core nets and a tie cell, which it must refuse, and on the same layout
# with those cells moved to a core row, which it must pass
check-band-bad:
	@mkdir -p $(FLOW_DIR)
	python3 scripts/band_check.py --def tests/cases/band_bad.def --lef $(LEFS) > $(FLOW_DIR)/band_bad.log; \
	    status=$$?; cat $(FLOW_DIR)/band_bad.log; test $$status -eq 1
	grep -q "FAIL 1 registers in the bus band" $(FLOW_DIR)/band_bad.log
	grep -q "FAIL 2 logic gates in the bus band" $(FLOW_DIR)/band_bad.log
	grep -q "FAIL 1 buffers of core nets in the bus band" $(FLOW_DIR)/band_bad.log
	grep -q "FAIL 1 tie cells in the bus band" $(FLOW_DIR)/band_bad.log
	sed -f tests/cases/band_clean.sed tests/cases/band_bad.def > $(FLOW_DIR)/band_clean.def
	python3 scripts/band_check.py --def $(FLOW_DIR)/band_clean.def --lef $(LEFS)

.PHONY: check-floorplan check-floorplan-bad check-floorplan-stages-bad check-band check-band-bad figures

# Delay of the pass-through bus from its first to its second stage, placed
bus-crossing: $(FLOW_DIR)/4_place.odb
	FLOW_STAGE=place CROSSING_STAGE=4_place $(PNR_RUN) $(FLOW_DIR)/bus_crossing.log scripts/bus_crossing.tcl > /dev/null
	@grep -h "^bus crossing:\|^bus stage:\|^bus ports:" $(FLOW_DIR)/bus_crossing.log

.PHONY: bus-crossing

# The same on the ECO's routed database, with its extraction and the built
# clock trees
bus-crossing-routed: $(FLOW_DIR)/6_eco.odb
	FLOW_STAGE=route CROSSING_STAGE=6_eco CROSSING_SPEF=$(FLOW_DIR)/6_eco.spef \
	    $(PNR_RUN) $(FLOW_DIR)/bus_crossing_routed.log scripts/bus_crossing.tcl > /dev/null
	@grep -h "^bus crossing:\|^bus stage:\|^bus ports:" $(FLOW_DIR)/bus_crossing_routed.log

.PHONY: bus-crossing-routed

# The place stage step by step from the power grid's database, with a
# table of every cell's group and place after each step, and the cells
# that legalization moved far, with the steps that put them there. A region
# script other than the block's is named by PROBE_REGIONS.
PROBE_NAME    ?= block
PROBE_REGIONS ?=
PROBE_OUT      = $(FLOW_DIR)/probe_$(PROBE_NAME)

place-probe: $(FLOW_DIR)/3_pdn.odb
	@rm -rf $(PROBE_OUT)
	@mkdir -p $(PROBE_OUT)
	FLOW_STAGE=place PROBE_OUT=$(PROBE_OUT) PROBE_REGIONS=$(PROBE_REGIONS) \
	    $(PNR_RUN) $(PROBE_OUT)/probe.log scripts/place_probe.tcl > /dev/null
	@grep -h "^probe: clk\|^place:" $(PROBE_OUT)/probe.log
	python3 scripts/legal_moves.py $(PROBE_OUT)

.PHONY: place-probe

# The wire RC capacitance share of the check in RC_DIR, split between the
# nets that cells of the bus band's groups drive and the rest, after make
# check-rc and make place-probe on the same layout
rc-band-split:
	python3 scripts/rc_band_split.py --estimates $(RC_DIR) --cells $(PROBE_OUT)/cells_7_legalized.tsv

.PHONY: rc-band-split

# Abstract pins and covers against the pin plan and the final DEF, and the
# timing models against the port budgets
VIEW_CHECKED ?= $(VIEW_DIR)
VIEW_BAD     := $(FLOW_DIR)/views_bad
view_budget   = python3 scripts/views_budget.py --views $(1) --clocks $(VIEW_DIR) --top $(TOP) \
    --sdc $(FUNC_SDC) --config $(VIEW_CONFIG)

check-views:
	python3 scripts/views_pins.py --lef $(VIEW_CHECKED)/$(TOP).lef --def $(FLOW_DIR)/6_final.def \
	    --tech $(call view_tech,lef_tech)
	$(call view_budget,$(VIEW_CHECKED))

# A bus pin moved to the east edge and dec_ready with a 900 ps setup arc,
# which the checks must refuse
check-views-bad:
	@rm -rf $(VIEW_BAD)
	@mkdir -p $(VIEW_BAD)
	sed -f tests/cases/views_pin_moved.sed $(VIEW_DIR)/$(TOP).lef > $(VIEW_BAD)/$(TOP).lef
	! cmp -s $(VIEW_DIR)/$(TOP).lef $(VIEW_BAD)/$(TOP).lef
	! python3 scripts/views_pins.py --lef $(VIEW_BAD)/$(TOP).lef --def $(FLOW_DIR)/6_final.def \
	    --tech $(call view_tech,lef_tech) > $(VIEW_BAD)/pins.log
	cat $(VIEW_BAD)/pins.log
	grep -q "^FAIL 1 pins differ from the DEF in layer or place, such as \['fab_in_data\[7\]'\]" $(VIEW_BAD)/pins.log
	grep -q "^FAIL 1 pins off the pin plan, such as \['fab_in_data\[7\] (east, M4" $(VIEW_BAD)/pins.log
	cp $(foreach corner,typical fast,$(VIEW_DIR)/$(TOP)_$(corner).lib) $(VIEW_BAD)
	sed -f tests/cases/views_setup_long.sed $(VIEW_DIR)/$(TOP)_slow.lib > $(VIEW_BAD)/$(TOP)_slow.lib
	! cmp -s $(VIEW_DIR)/$(TOP)_slow.lib $(VIEW_BAD)/$(TOP)_slow.lib
	! $(call view_budget,$(VIEW_BAD)) > $(VIEW_BAD)/budget.log
	cat $(VIEW_BAD)/budget.log
	grep -q "^FAIL dec_\* input at slow: takes .* (dec_ready)" $(VIEW_BAD)/budget.log
	test $$(grep -c "^FAIL" $(VIEW_BAD)/budget.log) -eq 1

.PHONY: check-views check-views-bad

# ==============================================================================
# Sign-off
# ==============================================================================

# Constraints and taps of the placed layout, before routing
signoff-early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/4_place.def

.PHONY: signoff-early

# ==============================================================================
# Netlist checks
# ==============================================================================

CHECK_DIR   := build/checks
CELL_MODELS := $(CHECK_DIR)/cells/cells.f
SRAM_MODELS := sim/fakeram_256x128.v sim/fakeram7_64x256.v

INPUTS_cells := scripts/cell_models.py

$(CHECK_DIR)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(INPUTS_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Cell models for the LVT and SLVT names, copied from the kit's RVT models
$(CELL_MODELS): $(CHECK_DIR)/cells.sum
	python3 scripts/cell_models.py --out $(@D)

# Both testbenches instantiate chonburi_sch as dut. For another top, such
# as the derivative's, a run takes a copy of its testbench with that line
# renamed and stops if no line was. Words: testbench, top, folder.
BENCH_DUT  := chonburi_sch
bench_file  = $(if $(filter $(BENCH_DUT),$(2)),$(1),$(3)/$(notdir $(1)))
bench_copy  = $(if $(filter $(BENCH_DUT),$(2)),,sed 's/^\( *\)$(BENCH_DUT) dut /\1$(2) dut /' $(1) > $(3)/$(notdir $(1)) \
    && grep -q "^ *$(2) dut " $(3)/$(notdir $(1)) || { echo "bench: no $(BENCH_DUT) dut to rename in $(1)"; exit 1; })

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_REPORT  ?= $(FLOW_DIR)/reports/scan_chains.rpt
SCAN_DIR     ?= $(CHECK_DIR)/scan
SCAN_TOP     ?= $(TOP)
SCAN_BENCH   := tb/scan/scan_shift_tb.sv

# The trace may fail and the shift still runs, with the lengths of the
# report, so that a broken chain shows in both.
check-scan: $(CELL_MODELS)
	@rm -rf $(SCAN_DIR)
	@mkdir -p $(SCAN_DIR)
	$(call bench_copy,$(SCAN_BENCH),$(SCAN_TOP),$(SCAN_DIR))
	-python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --map $(SCAN_DIR)/chains.map --plusargs $(SCAN_DIR)/chains.f | tee $(SCAN_DIR)/trace.log
	timeout 900 $(call sim_netlist,$(SCAN_DIR)/shift.log,scan_shift_tb,$(CELL_MODELS) \
	    $(SCAN_DIR)/chains.f $(SRAM_MODELS) $(SCAN_NETLIST) $(call bench_file,$(SCAN_BENCH),$(SCAN_TOP),$(SCAN_DIR))); \
	    status=$$?; grep "^scan shift: chain.*checked" $(SCAN_DIR)/shift.log; exit $$status
	grep -q "^scan chains: 16 of 16 chains traced" $(SCAN_DIR)/trace.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log

# A copy of the netlist with the scan input of one APB flop tied low,
# which the check must refuse in the trace and in the shift
check-scan-bad:
	@mkdir -p $(CHECK_DIR)/scan_bad
	sed -f tests/cases/scan_broken.sed $(SCAN_NETLIST) > $(CHECK_DIR)/scan_bad/netlist.v
	! cmp -s $(SCAN_NETLIST) $(CHECK_DIR)/scan_bad/netlist.v
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(CHECK_DIR)/scan_bad/netlist.v \
	    SCAN_DIR=$(CHECK_DIR)/scan_bad/run > $(CHECK_DIR)/scan_bad/check.log 2>&1
	grep "^scan chains: chain 15 stops" $(CHECK_DIR)/scan_bad/check.log
	grep "^scan shift: chain 15 .* [1-9][0-9]* wrong" $(CHECK_DIR)/scan_bad/check.log

.PHONY: check-scan check-scan-bad

# ------------------------------------------------------------------------------
# Outputs after reset
# ------------------------------------------------------------------------------

XRESET_NETLIST ?= $(FLOW_DIR)/6_final.v
XRESET_SOURCES ?= $(CELL_MODELS) $(XRESET_NETLIST) $(XRESET_SOURCES_MORE)
XRESET_DIR     ?= $(CHECK_DIR)/xreset
XRESET_CYCLES  ?= 400
XRESET_RTL     ?= $(or $(RTL_FILES),rtl/sch_pkg.sv $(filter-out rtl/sch_pkg.sv,$(sort $(wildcard rtl/*.sv))))
XRESET_TOP     ?= $(TOP)
XRESET_BENCH   := tests/xreset_tb.sv

# Refresh pointer of 1.1 and later, NUM_AGGREGATES - 1 after reset. Its
# check counts wherever the sources bind it.
XRESET_POINTER       ?= 47
XRESET_POINTER_CHECK := tests/xreset_pointer.sv
xreset_pointer        = $(filter %$(notdir $(XRESET_POINTER_CHECK)),$(XRESET_SOURCES))

# From an unknown start, with unknown memories, each reset held for its
# minimum length
check-xreset: $(CELL_MODELS)
	@rm -rf $(XRESET_DIR)
	@mkdir -p $(XRESET_DIR)
	$(call bench_copy,$(XRESET_BENCH),$(XRESET_TOP),$(XRESET_DIR))
	timeout 900 $(call sim_netlist,$(XRESET_DIR)/xreset.log,xreset_tb,$(SRAM_MODELS) $(XRESET_SOURCES) \
	    $(call bench_file,$(XRESET_BENCH),$(XRESET_TOP),$(XRESET_DIR)) +cycles=$(XRESET_CYCLES) \
	    $(if $(xreset_pointer),+pointer=$(XRESET_POINTER))); \
	    status=$$?; grep "^xreset: .* samples" $(XRESET_DIR)/xreset.log; exit $$status
	grep -q "^XRESET PASS" $(XRESET_DIR)/xreset.log
	$(if $(xreset_pointer),grep -q "^XRESET POINTER PASS" $(XRESET_DIR)/xreset.log)

# An RTL copy whose event FIFO occupancy has lost its reset, which the
# check must refuse
XRESET_BAD := $(CHECK_DIR)/xreset_bad

check-xreset-bad:
	@rm -rf $(XRESET_BAD)
	@mkdir -p $(XRESET_BAD)/rtl
	for file in $(XRESET_RTL); do sed -f tests/cases/xreset_no_reset.sed $$file > $(XRESET_BAD)/rtl/$$(basename $$file); done
	! cmp -s rtl/sch_intake.sv $(XRESET_BAD)/rtl/sch_intake.sv
	! $(MAKE) --no-print-directory check-xreset XRESET_DIR=$(XRESET_BAD)/run \
	    XRESET_SOURCES="sim/ICGx1_ASAP7_75t_R.v $(addprefix $(XRESET_BAD)/rtl/,$(notdir $(XRESET_RTL)))" \
	    > $(XRESET_BAD)/check.log 2>&1
	grep "^xreset: *evt_ready .* [1-9][0-9]* unknown" $(XRESET_BAD)/check.log

.PHONY: check-xreset check-xreset-bad

# ------------------------------------------------------------------------------
# Wire values
# ------------------------------------------------------------------------------

RC_FIT_LAYOUT ?= $(FLOW_DIR)/6_final.odb
RC_LAYOUT     ?= $(FLOW_DIR)/6_final.odb
RC_VALUES     ?= $(BLOCK)/layer_rc.tcl
RC_KIT        := $(dir $(TECH))layer_rc.tcl
RC_PATHS      := 200
RC_DIR        ?= $(CHECK_DIR)/rc

layer-rc check-rc: THREADS = 4

# Layer values fitted to the extraction of the routed layout
layer-rc: $(TECH)
	test -f $(RC_FIT_LAYOUT)
	@rm -rf $(CHECK_DIR)/rc_fit
	@mkdir -p $(CHECK_DIR)/rc_fit
	python3 scripts/wire_rc.py rules --kit $(KIT_RULES) --output $(CHECK_DIR)/rc_fit/rules_base.rules
	for layer in M2 M3 M4 M5 M6 M7; do \
	    python3 scripts/wire_rc.py rules --kit $(KIT_RULES) --double $$layer \
	        --output $(CHECK_DIR)/rc_fit/rules_$$layer.rules || exit 1; \
	done
	RC_LAYOUT=$(RC_FIT_LAYOUT) RC_OUT=$(CHECK_DIR)/rc_fit RC_MODE=fit \
	    $(PNR_RUN) $(CHECK_DIR)/rc_fit/estimates.log scripts/wire_rc.tcl > /dev/null \
	    || (tail -5 $(CHECK_DIR)/rc_fit/estimates.log; exit 1)
	python3 scripts/wire_rc.py fit --estimates $(CHECK_DIR)/rc_fit --kit $(RC_KIT) \
	    --layout $(notdir $(RC_FIT_LAYOUT)) --output $(BLOCK)/layer_rc.tcl --scale-output $(ESTIMATE_SCALE)

# Estimates of the final layout against its extraction
check-rc: $(TECH) $(ESTIMATE_RULES)
	test -f $(RC_LAYOUT)
	@rm -rf $(RC_DIR)
	@mkdir -p $(RC_DIR)
	RC_LAYOUT=$(RC_LAYOUT) RC_OUT=$(RC_DIR) RC_MODE=check RC_VALUES=$(RC_VALUES) RC_PATHS=$(RC_PATHS) \
	    $(PNR_RUN) $(RC_DIR)/estimates.log scripts/wire_rc.tcl > /dev/null \
	    || (tail -5 $(RC_DIR)/estimates.log; exit 1)
	python3 scripts/wire_rc.py check --estimates $(RC_DIR) --paths $(RC_PATHS)

# Layer values and forecast factors with twice the capacitance, which the
# check must refuse
check-rc-bad: $(TECH)
	python3 scripts/wire_rc.py rules --kit $(KIT_RULES) --scale tests/cases/estimate_scale_double.tcl \
	    --output $(CHECK_DIR)/rc_bad.rules
	! $(MAKE) --no-print-directory check-rc RC_LAYOUT=$(RC_FIT_LAYOUT) RC_VALUES=tests/cases/layer_rc_double.tcl \
	    FLOW_ESTIMATE_RULES=$(CHECK_DIR)/rc_bad.rules RC_DIR=$(CHECK_DIR)/rc_bad > $(CHECK_DIR)/rc_bad.log 2>&1
	grep "FAIL capacitance within 10% on [0-9]\.[0-9]% " $(CHECK_DIR)/rc_bad.log

# Spread of the estimate over the extraction, by net class and by cause,
# with the worst paths timed again on clock nets scaled to their extraction
RC_SPLIT_DIR ?= $(CHECK_DIR)/rc_split
RC_SPLIT_ENV  = RC_LAYOUT=$(RC_LAYOUT) RC_OUT=$(RC_SPLIT_DIR) RC_VALUES=$(RC_VALUES) RC_PATHS=$(RC_PATHS)

rc-split: THREADS = 4
rc-split: $(TECH)
	test -f $(RC_LAYOUT)
	@rm -rf $(RC_SPLIT_DIR)
	@mkdir -p $(RC_SPLIT_DIR)
	$(RC_SPLIT_ENV) RC_MODE=split $(PNR_RUN) $(RC_SPLIT_DIR)/estimates.log scripts/wire_rc.tcl > /dev/null \
	    || (tail -5 $(RC_SPLIT_DIR)/estimates.log; exit 1)
	python3 scripts/wire_rc.py scale --estimates $(RC_SPLIT_DIR)
	$(RC_SPLIT_ENV) RC_MODE=retime $(PNR_RUN) $(RC_SPLIT_DIR)/retime.log scripts/wire_rc.tcl > /dev/null \
	    || (tail -5 $(RC_SPLIT_DIR)/retime.log; exit 1)
	python3 scripts/wire_rc.py analyse --estimates $(RC_SPLIT_DIR) --values $(RC_VALUES) > $(RC_SPLIT_DIR)/split.txt
	@cat $(RC_SPLIT_DIR)/split.txt

.PHONY: layer-rc check-rc check-rc-bad rc-split

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------

# The newest sign-off report, unless another final report is named
MARGIN_FINAL ?= $(firstword $(shell ls -t build/signoff-*/report.json build/signoff/$(TOP)/report.json 2>/dev/null))

check-margins:
	python3 scripts/stage_margins.py --margins $(BLOCK)/margins.tcl --reports $(FLOW_DIR)/reports \
	    --final $(MARGIN_FINAL)

# Stage reports whose sign-off slack lost 16 ps after routing, which the
# check must refuse
check-margins-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/stage_margins.py --margins $(BLOCK)/margins.tcl --reports tests/cases/margins_bad \
	    --final tests/cases/margins_bad/report.json > $(CHECK_DIR)/margins_bad.log 2>&1
	cat $(CHECK_DIR)/margins_bad.log
	grep -q "6_route .* FAIL" $(CHECK_DIR)/margins_bad.log

.PHONY: check-margins check-margins-bad

# ==============================================================================
# Releases of 48 aggregates after 1.0
# ==============================================================================

include flow/eco1.mk

# ==============================================================================
# Mutant proofs
# ==============================================================================

include flow/mutants.mk

# ==============================================================================
# Derivative of 64 aggregates
# ==============================================================================

include flow/sch64.mk
