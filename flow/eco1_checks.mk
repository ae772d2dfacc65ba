# ==============================================================================
# eco1_checks.mk
# Equivalence and own checks on the ECO database
# ==============================================================================

ECO1_FINAL   := $(ECO1_FLOW)/6_final
ECO1_CHECKS  := $(CHECK_DIR)/eco1
ECO1_CONFIG  := signoff/$(ECO1).toml
ECO1_VIEWS   := $(ECO1_FLOW)/views

# ==============================================================================
# Equivalence
# ==============================================================================

# The ECO's final netlist against the patched RTL
eco1-equiv: $(ECO1_FINAL).odb $(ECO1_NETLIST)
	$(call equiv_run,$(realpath $(ECO1_FLOW))/equiv,$(ECO1_FINAL).odb,$(ECO1_RTL),$(ECO1_FLOW)/synth/stages)

.PHONY: eco1-equiv

# ==============================================================================
# Own checks
# ==============================================================================

# Both on the ECO's last database before fill. The repairs of 1.0's later
# stages left cells in the bus band, which 1.0 judged at placement, so the
# band is judged on the cells that the ECO added or moved.
ECO1_PLACED := $(ECO1_FLOW)/6_eco.def

eco1-check-floorplan:
	test -f $(ECO1_PLACED)
	python3 scripts/floorplan_check.py --netlist $(ECO1_NETLIST) --placed $(ECO1_PLACED) --lef $(LEFS) \
	    --released $(FLOW_DIR)/6_eco.def

eco1-figures:
	test -f $(ECO1_PLACED)
	python3 scripts/layout_figures.py --def $(ECO1_PLACED) --lef $(LEFS) --max-slvt 32

# Constraints, macros and supplies of the ECO's final layout in both modes,
# by the placement gate of 1.0, which make gate-bad shows refusing bad inputs
eco1-gate:
	test -f $(ECO1_FINAL).odb
	@mkdir -p $(ECO1_CHECKS)/gate
	$(call gate_run,$(ECO1_CHECKS)/gate/gate.log,$(ECO1_FINAL).odb,$(GATE_MODES)); \
	    status=$$?; grep -h "^gate:" $(ECO1_CHECKS)/gate/gate.log; exit $$status

eco1-check-scan:
	test -f $(ECO1_FINAL).v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO1_FINAL).v \
	    SCAN_REPORT=$(ECO1_FLOW)/reports/scan_chains.rpt SCAN_DIR=$(ECO1_CHECKS)/scan

# Outputs after reset, and the refresh pointer of 1.1 at its reset value
ECO1_XRESET_NETLIST ?= $(ECO1_FINAL).v
ECO1_XRESET_DIR     ?= $(ECO1_CHECKS)/xreset

eco1-check-xreset: $(CELL_MODELS)
	test -f $(ECO1_XRESET_NETLIST)
	$(MAKE) --no-print-directory check-xreset XRESET_NETLIST=$(ECO1_XRESET_NETLIST) XRESET_DIR=$(ECO1_XRESET_DIR) \
	    XRESET_SOURCES="$(CELL_MODELS) $(ECO1_XRESET_NETLIST) tests/xreset_pointer.sv"
	grep "^xreset: refresh_pointer" $(ECO1_XRESET_DIR)/xreset.log
	grep -q "^XRESET POINTER PASS" $(ECO1_XRESET_DIR)/xreset.log

# A copy of the netlist whose pointer bit 0 has an undriven input, which the
# pointer check must refuse
eco1-check-xreset-bad: $(CELL_MODELS)
	@mkdir -p $(ECO1_CHECKS)/xreset_bad
	sed -f tests/cases/xreset_pointer_open.sed $(ECO1_FINAL).v > $(ECO1_CHECKS)/xreset_bad/netlist.v
	! cmp -s $(ECO1_FINAL).v $(ECO1_CHECKS)/xreset_bad/netlist.v
	! $(MAKE) --no-print-directory eco1-check-xreset ECO1_XRESET_NETLIST=$(ECO1_CHECKS)/xreset_bad/netlist.v \
	    ECO1_XRESET_DIR=$(ECO1_CHECKS)/xreset_bad/run > $(ECO1_CHECKS)/xreset_bad/check.log 2>&1
	grep "^xreset: refresh_pointer .* [1-9][0-9]* unknown" $(ECO1_CHECKS)/xreset_bad/check.log

eco1-check-rc:
	$(MAKE) --no-print-directory check-rc RC_LAYOUT=$(ECO1_FINAL).odb RC_DIR=$(ECO1_CHECKS)/rc

# The ECO's wire RC capacitance figure split by nets that kept their wires
# and nets that the ECO routed, with the routed nets' length on each layer
# by guide and by wire, and the kept nets that changed sides of the
# tolerance against the released layout (or the check folders in
# ECO1_SPLIT_WITH). An analysis that judges nothing; it reads the folders of
# make check-rc, eco1-check-rc and eco1-check-nets.
ECO1_SPLIT_LAYOUT ?= $(ECO1_FINAL).odb
ECO1_SPLIT_RC     ?= $(ECO1_CHECKS)/rc
ECO1_SPLIT_WITH   ?= $(RC_DIR)

eco1-rc-split:
	test -f $(ECO1_SPLIT_LAYOUT)
	test -f $(ECO1_NETS_DIR)/rerouted.tsv
	GUIDE_DB=$(ECO1_SPLIT_LAYOUT) GUIDE_NETS=$(ECO1_NETS_DIR)/rerouted.tsv GUIDE_OUT=$(ECO1_CHECKS)/guides.txt \
	    $(PNR_RUN) $(ECO1_CHECKS)/guides.log scripts/eco_guides.tcl > /dev/null \
	    || (tail -5 $(ECO1_CHECKS)/guides.log; exit 1)
	python3 scripts/eco_rc_split.py --rc $(ECO1_SPLIT_RC) --released-rc $(RC_DIR) \
	    --rerouted $(ECO1_NETS_DIR)/rerouted.tsv --guides $(ECO1_CHECKS)/guides.txt \
	    $(addprefix --compare ,$(ECO1_SPLIT_WITH))

# Every net whose wires changed against the released layout, by the stage
# that changed its pins. A net rerouted with no pin change fails.
ECO1_NETS_FINAL ?= $(ECO1_FINAL).def
ECO1_NETS_DIR   ?= $(ECO1_CHECKS)/nets

eco1-check-nets:
	test -f $(ECO1_NETS_FINAL)
	@mkdir -p $(ECO1_NETS_DIR)
	python3 scripts/eco_nets.py --start $(FLOW_DIR)/6_final.def --stage edit=$(ECO1_FLOW)/6_eco1_edit.def \
	    --stage route=$(ECO1_FLOW)/6_eco1_route.def --stage repair=$(ECO1_FLOW)/6_eco.def \
	    --final $(ECO1_NETS_FINAL) --output $(ECO1_NETS_DIR)/rerouted.tsv

# A copy of the final layout with one held net given a new wire, which
# the check must refuse
eco1-check-nets-bad:
	@mkdir -p $(ECO1_CHECKS)/nets_bad
	sed -f tests/cases/eco1_net_rerouted.sed $(ECO1_FINAL).def > $(ECO1_CHECKS)/nets_bad/6_final.def
	! cmp -s $(ECO1_FINAL).def $(ECO1_CHECKS)/nets_bad/6_final.def
	! $(MAKE) --no-print-directory eco1-check-nets ECO1_NETS_FINAL=$(ECO1_CHECKS)/nets_bad/6_final.def \
	    ECO1_NETS_DIR=$(ECO1_CHECKS)/nets_bad > $(ECO1_CHECKS)/nets_bad/check.log 2>&1
	grep "^eco nets: FAIL 1 nets rerouted with no pin change, such as \['net190'\]" $(ECO1_CHECKS)/nets_bad/check.log

# Nets of the paths that missed the wire RC delay target in release 1.1,
# with their estimated and extracted values, on one routed layout and the
# extraction of its wire RC check. Words: layout, extraction, table.
ECO1_TRACE_PATHS := flow/$(ECO1)/trace_paths.txt

eco1_trace = RC_VALUES=$(RC_VALUES) TRACE_LAYOUT=$(1) TRACE_SPEF=$(2) TRACE_PATHS=$(ECO1_TRACE_PATHS) TRACE_OUT=$(3) \
    $(PNR_RUN) $(basename $(3)).log scripts/eco_trace.tcl > /dev/null || (tail -5 $(basename $(3)).log; exit 1)

eco1-trace: $(TECH)
	test -f $(CHECK_DIR)/rc/extracted.spef -a -f $(ECO1_CHECKS)/rc/extracted.spef
	@mkdir -p $(ECO1_CHECKS)/trace
	$(call eco1_trace,$(FLOW_DIR)/6_final.odb,$(CHECK_DIR)/rc/extracted.spef,$(ECO1_CHECKS)/trace/release.tsv)
	$(call eco1_trace,$(ECO1_FINAL).odb,$(ECO1_CHECKS)/rc/extracted.spef,$(ECO1_CHECKS)/trace/eco.tsv)
	python3 scripts/eco_trace.py --release $(ECO1_CHECKS)/trace/release.tsv --eco $(ECO1_CHECKS)/trace/eco.tsv \
	    --nets $(ECO1_NETS_DIR)/rerouted.tsv

# The ECO's sign-off slack against the last stage of 1.0 and its margin
ECO1_SIGNOFF_OUT ?= build/signoff/$(ECO1)

eco1-check-margins:
	python3 scripts/stage_margins.py --margins flow/$(ECO1)/margins.tcl --reports $(FLOW_DIR)/reports \
	    --final $(ECO1_SIGNOFF_OUT)/report.json

.PHONY: eco1-gate eco1-check-floorplan eco1-figures eco1-check-scan eco1-check-xreset eco1-check-xreset-bad eco1-check-rc
.PHONY: eco1-rc-split eco1-check-margins eco1-check-nets eco1-check-nets-bad eco1-trace

# ==============================================================================
# Views
# ==============================================================================

# The views of the ECO release come from the ECO's final layout by the same
# rules, and its abstract and models are committed beside those of 1.0.
ECO1_VIEW_VARS = FLOW_DIR=$(ECO1_FLOW) VIEW_INPUTS= VIEW_COMMITTED=views/$(ECO1) \
    VIEW_CONFIG=$(ECO1_CONFIG) VIEW_TABLE=doc/integration_timing_$(ECO1).rst \
    VIEW_TITLE="5.2 Port timing of the models of release 1.2"

eco1-views:
	test -f $(ECO1_FINAL).odb -a -f $(ECO1_FINAL).gds
	$(MAKE) --no-print-directory views $(ECO1_VIEW_VARS)

eco1-views-commit:
	test -f $(ECO1_FINAL).odb -a -f $(ECO1_FINAL).gds
	$(MAKE) --no-print-directory views-commit $(ECO1_VIEW_VARS)

eco1-check-views:
	$(MAKE) --no-print-directory check-views $(ECO1_VIEW_VARS) VIEW_CHECKED=views/$(ECO1)

.PHONY: eco1-views eco1-views-commit eco1-check-views
