# ==============================================================================
# ci.mk
# Placement gate and the integration run
# ==============================================================================

# ==============================================================================
# Placement gate
# ==============================================================================

GATE_DIR   ?= $(FLOW_DIR)/gate
GATE_BAD   := $(GATE_DIR)/bad
GATE_MODES := func $(FUNC_SDC) shift $(SHIFT_SDC)

# The gate on a database with mode and SDC pairs. Words: log, database, modes.
gate_run = FLOW_STAGE=gate GATE_DIR=$(basename $(1)) GATE_DB=$(2) GATE_MODES="$(3)" \
    $(PNR_RUN) $(1) flow/lib/gate.tcl > /dev/null

# A copy of the placed database edited by a script of tests/cases
case_db = CASE_DB=$(FLOW_DIR)/4_place.odb CASE_OUT=$(GATE_BAD)/$(1).odb \
    $(PNR_RUN) $(GATE_BAD)/$(1)_edit.log tests/cases/gate_$(1).tcl > /dev/null

# Constraints, macros and supplies of the placed layout in both modes
gate: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(GATE_DIR)
	$(call gate_run,$(GATE_DIR)/gate.log,$(FLOW_DIR)/4_place.odb,$(GATE_MODES)); \
	    status=$$?; grep -h "^gate:" $(GATE_DIR)/gate.log; exit $$status

# Four broken inputs, each of which the gate must refuse for its own reason
gate-bad: $(FLOW_DIR)/4_place.odb
	@rm -rf $(GATE_BAD)
	@mkdir -p $(GATE_BAD)
	sed -f tests/cases/gate_missing_port.sed $(FUNC_SDC) > $(GATE_BAD)/missing_port.sdc
	! $(call gate_run,$(GATE_BAD)/missing_port.log,$(FLOW_DIR)/4_place.odb,func $(GATE_BAD)/missing_port.sdc)
	grep "^gate: FAIL sdc: func: " $(GATE_BAD)/missing_port.log
	grep "port 'evt_tag' not found" $(GATE_BAD)/missing_port.log
	sed -f tests/cases/gate_no_clock.sed $(FUNC_SDC) > $(GATE_BAD)/no_clock.sdc
	! $(call gate_run,$(GATE_BAD)/no_clock.log,$(FLOW_DIR)/4_place.odb,func $(GATE_BAD)/no_clock.sdc)
	grep "^gate: FAIL endpoints: func: [0-9]* unconstrained endpoints" $(GATE_BAD)/no_clock.log
	$(call case_db,macro_moved)
	! $(call gate_run,$(GATE_BAD)/macro_moved.log,$(GATE_BAD)/macro_moved.odb,$(GATE_MODES))
	grep "^gate: FAIL macros: " $(GATE_BAD)/macro_moved.log
	grep "u_agg.u_ram overlaps u_leaf_vt.u_ram\|u_leaf_vt.u_ram overlaps u_agg.u_ram" $(GATE_BAD)/macro_moved.log
	grep "u_agg.u_ram at .* is off the" $(GATE_BAD)/macro_moved.log
	$(call case_db,vdd_open)
	! $(call gate_run,$(GATE_BAD)/vdd_open.log,$(GATE_BAD)/vdd_open.odb,$(GATE_MODES))
	grep "^gate: FAIL supplies: " $(GATE_BAD)/vdd_open.log
	grep "^gate:  *[^ ]*/VDD is on no net" $(GATE_BAD)/vdd_open.log
	@rm -f $(GATE_BAD)/*.odb

.PHONY: gate gate-bad

# ==============================================================================
# Integration run
# ==============================================================================

CI_SIGNOFF ?= build/signoff-ci

# The three levels run side by side, each with its own share of the cores,
# and the run fails if any does.
CI_THREADS       ?= 5
CI_THREADS_ECO1  ?= 5
CI_THREADS_SCH64 ?= 5

ci:
	@mkdir -p build
	$(MAKE) --no-print-directory eco1-src sch64-src
	$(MAKE) --no-print-directory ci-sch64 THREADS=$(CI_THREADS_SCH64) > build/ci-sch64.log 2>&1 & derivative=$$!; \
	    $(MAKE) --no-print-directory ci-eco1 THREADS=$(CI_THREADS_ECO1) > build/ci-eco1.log 2>&1 & latest=$$!; \
	    $(MAKE) --no-print-directory ci-released THREADS=$(CI_THREADS); released=$$?; \
	    wait $$latest; latest_status=$$?; \
	    wait $$derivative; status=$$?; \
	    echo "ci: latest release of 48 aggregates, from build/ci-eco1.log:"; cat build/ci-eco1.log; \
	    echo "ci: derivative $(SCH64), from build/ci-sch64.log:"; cat build/ci-sch64.log; \
	    test $$released -eq 0 && test $$latest_status -eq 0 && test $$status -eq 0

# Sources, bench, coverage and mutants of 1.0, the proofs of the surviving
# mutants, the flow to placement, its checks and the early sign-off run,
# stopping at the first failure. The equivalence proof is the longest step,
# so it runs last.
ci-released:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)
	$(MAKE) --no-print-directory mutant-proofs mutant-proofs-bad
	$(MAKE) --no-print-directory synth floorplan pdn place
	$(MAKE) --no-print-directory gate gate-bad
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-floorplan-stages-bad check-band-bad
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW_DIR)/4_place.def --out $(CI_SIGNOFF)-early
	$(MAKE) --no-print-directory equiv

# The same for the latest release of 48 aggregates, from its own synthesis
# in its own build folder
ci-eco1:
	$(MAKE) --no-print-directory eco1-src
	signoff run signoff/$(ECO1).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)-$(ECO1)
	$(MAKE) --no-print-directory eco1-fix-before eco1-fix-after
	$(MAKE) --no-print-directory eco1-synth eco1-floorplan eco1-pdn eco1-place
	$(MAKE) --no-print-directory eco1-gate eco1-check-floorplan
	signoff run signoff/$(ECO1).toml -j $(THREADS) --early $(ECO1_FLOW)/4_place.def --out $(CI_SIGNOFF)-$(ECO1)-early
	$(MAKE) --no-print-directory eco1-equiv

# The same for the derivative, whose flow runs in its own build folder
ci-sch64:
	$(MAKE) --no-print-directory sch64-src
	signoff run signoff/$(SCH64).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)-$(SCH64)
	$(MAKE) --no-print-directory sch64-synth sch64-floorplan sch64-pdn sch64-place
	$(MAKE) --no-print-directory sch64-gate sch64-check-floorplan
	signoff run signoff/$(SCH64).toml -j $(THREADS) --early $(SCH64_FLOW)/4_place.def --out $(CI_SIGNOFF)-$(SCH64)-early
	$(MAKE) --no-print-directory sch64-equiv

.PHONY: ci ci-released ci-eco1 ci-sch64
