# ==============================================================================
# eco1.mk
# Releases of 48 aggregates after 1.0
# ==============================================================================

ECO1         := $(TOP)_eco1
ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch fix/rtl.patch $(wildcard fix/model.patch fix/tb.patch)
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/scan/*.sv))

# ==============================================================================
# Patched sources
# ==============================================================================

# The released sources stay as they are. The patches apply to a copy, which
# is made again whenever a patch or a source changes in content.
INPUTS_eco1_src := $(ECO1_PATCHES) $(ECO1_SOURCES)

$(ECO1_DIR)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(INPUTS_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO1_SRC)/applied: $(ECO1_DIR)/eco1_src.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	@touch $@

eco1-src: $(ECO1_SRC)/applied

.PHONY: eco1-src

# ==============================================================================
# Bench figures before and after the refresh order change
# ==============================================================================

ECO1_BENCH   := $(ECO1_DIR)/bench
ECO1_BEFORE  := $(ECO1_BENCH)/before
BENCH_TOP    := $(TOP)_tb
BENCH_MODELS := sim/fakeram_256x128.v sim/fakeram7_64x256.v sim/ICGx1_ASAP7_75t_R.v
CORE_PERIOD  := 1.111

# The ECO's bench on the released sources, with the 1.0 ID
$(ECO1_BEFORE)/applied: $(ECO1_DIR)/eco1_src.sum
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl model tb $(@D)/
	patch -p1 -s -d $(@D) < eco/tb.patch
	sed -i "s/SLICE_ID = 32'h5343_4802;/SLICE_ID = 32'h5343_4801;/" $(@D)/tb/$(BENCH_TOP).sv
	grep -q "SLICE_ID = 32'h5343_4801;" $(@D)/tb/$(BENCH_TOP).sv
	@touch $@

# Eligibility run in the simulator. Words: source folder, run folder.
eco1_eligibility = mkdir -p $(2) && $(call sim_bench,$(2)/eligibility.log,$(BENCH_TOP),$(1)/tb,$(BENCH_MODELS) \
    $(addprefix $(1)/,$(RTL_FILES)) $(1)/model/sch_model.sv $(1)/tb/$(BENCH_TOP).sv,+test=eligibility +period_ns=$(CORE_PERIOD))

# The simulator fails the released apb run with 50 reference worlds (see
# tools/README.rst), so the apb run is built and run in Verilator, as in
# the sign-off bench. Words: source folder, run folder.
eco1_apb = mkdir -p $(2) && verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module $(BENCH_TOP) -I$(1)/tb -Mdir $(2)/apb_build $(BENCH_MODELS) $(addprefix $(1)/,$(RTL_FILES)) \
    $(1)/model/sch_model.sv $(1)/tb/$(BENCH_TOP).sv > $(2)/apb_build.log 2>&1 \
    || (tail -20 $(2)/apb_build.log; exit 1); \
    $(2)/apb_build/V$(BENCH_TOP) +test=apb +period_ns=$(CORE_PERIOD) > $(2)/apb.log 2>&1

# Both waits must pass the bound on the 1.0 sources, and the bench must say so
eco1-before: $(ECO1_BEFORE)/applied
	-$(call eco1_eligibility,$(ECO1_BEFORE),$(ECO1_BENCH)/before_run)
	-$(call eco1_apb,$(ECO1_BEFORE),$(ECO1_BENCH)/before_run)
	@grep -h "FIGURE refresh_wait_intervals\|refresh wait of .* bound" $(ECO1_BENCH)/before_run/eligibility.log
	@grep -h "copies before the hidden classes\|reference worlds" $(ECO1_BENCH)/before_run/apb.log
	grep -q "BENCH FAIL .*refresh wait of [0-9]* intervals, bound" $(ECO1_BENCH)/before_run/eligibility.log
	grep -q "BENCH FAIL .*refresh wait of [0-9]* intervals under back-to-back reads, bound" \
	    $(ECO1_BENCH)/before_run/eligibility.log

# Both runs must pass on the patched sources
eco1-after: $(ECO1_SRC)/applied
	-$(call eco1_eligibility,$(ECO1_SRC),$(ECO1_BENCH)/after_run)
	-$(call eco1_apb,$(ECO1_SRC),$(ECO1_BENCH)/after_run)
	@grep -h "FIGURE refresh_wait_intervals\|refresh wait of\|refresh slot of aggregate" $(ECO1_BENCH)/after_run/eligibility.log
	@grep -h "copies before the hidden classes\|reference worlds" $(ECO1_BENCH)/after_run/apb.log
	grep "^BENCH" $(ECO1_BENCH)/after_run/eligibility.log | tail -1 | grep -q "^BENCH PASS"
	grep "^BENCH" $(ECO1_BENCH)/after_run/apb.log | tail -1 | grep -q "^BENCH PASS"
	! grep -q "BENCH FAIL" $(ECO1_BENCH)/after_run/eligibility.log $(ECO1_BENCH)/after_run/apb.log

# Patched RTL copies whose refresh pointer also moves on table commands, or
# in every AUX slot, which the eligibility run must refuse, and a model copy
# that merges reference copies whatever their pointers, which the apb run
# must refuse
ECO1_BAD_CASES := eco1_pointer_on_commands eco1_pointer_every_slot
ECO1_BAD_MODEL := eco1_merge_without_pointer

eco1-bench-bad: $(ECO1_SRC)/applied
	@for case in $(ECO1_BAD_CASES); do \
	    rm -rf $(ECO1_BENCH)/$$case && mkdir -p $(ECO1_BENCH)/$$case && \
	    cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_BENCH)/$$case/ && \
	    sed -i -f tests/cases/$$case.sed $(ECO1_BENCH)/$$case/rtl/sch_decide.sv && \
	    ! cmp -s $(ECO1_SRC)/rtl/sch_decide.sv $(ECO1_BENCH)/$$case/rtl/sch_decide.sv || exit 1; \
	    $(call eco1_eligibility,$(ECO1_BENCH)/$$case,$(ECO1_BENCH)/$$case/run); \
	    echo "$$case:"; grep -h -m 2 "BENCH FAIL" $(ECO1_BENCH)/$$case/run/eligibility.log || exit 1; \
	    ! grep -q "^BENCH PASS" $(ECO1_BENCH)/$$case/run/eligibility.log || exit 1; \
	done
	@rm -rf $(ECO1_BENCH)/$(ECO1_BAD_MODEL) && mkdir -p $(ECO1_BENCH)/$(ECO1_BAD_MODEL)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_BENCH)/$(ECO1_BAD_MODEL)/
	sed -i -f tests/cases/$(ECO1_BAD_MODEL).sed $(ECO1_BENCH)/$(ECO1_BAD_MODEL)/model/sch_model.sv
	! cmp -s $(ECO1_SRC)/model/sch_model.sv $(ECO1_BENCH)/$(ECO1_BAD_MODEL)/model/sch_model.sv
	-$(call eco1_apb,$(ECO1_BENCH)/$(ECO1_BAD_MODEL),$(ECO1_BENCH)/$(ECO1_BAD_MODEL)/run)
	@echo "$(ECO1_BAD_MODEL):"; grep -h -m 2 "BENCH FAIL" $(ECO1_BENCH)/$(ECO1_BAD_MODEL)/run/apb.log
	grep -q "BENCH FAIL .*ports differ from the model" $(ECO1_BENCH)/$(ECO1_BAD_MODEL)/run/apb.log
	! grep -q "^BENCH PASS" $(ECO1_BENCH)/$(ECO1_BAD_MODEL)/run/apb.log

# ==============================================================================
# Tests of the flush and activation repair on the design before it
# ==============================================================================

# The bench and model of 1.3 on the sources of 1.2, with the 1.2 ID. The
# tests of both faults must fail there with their own messages.
ECO1_UNFIXED := $(ECO1_BENCH)/unfixed

$(ECO1_UNFIXED)/applied: $(ECO1_DIR)/eco1_src.sum
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl model tb $(@D)/
	for patch in $(filter-out fix/rtl.patch,$(ECO1_PATCHES)); do patch -p1 -s -d $(@D) < $$patch || exit 1; done
	sed -i "s/SLICE_ID = 32'h5343_4803;/SLICE_ID = 32'h5343_4802;/" $(@D)/tb/$(BENCH_TOP).sv
	grep -q "SLICE_ID = 32'h5343_4802;" $(@D)/tb/$(BENCH_TOP).sv
	@touch $@

# One run of the bench in the simulator. Words: source folder, run folder,
# test, more plusargs.
eco1_test = mkdir -p $(2) && $(call sim_bench,$(2)/$(3).log,$(BENCH_TOP),$(1)/tb,$(BENCH_MODELS) \
    $(addprefix $(1)/,$(RTL_FILES)) $(1)/model/sch_model.sv $(1)/tb/$(BENCH_TOP).sv,+test=$(3) $(4) +period_ns=$(CORE_PERIOD))

eco1-fix-before: $(ECO1_UNFIXED)/applied
	-$(call eco1_test,$(ECO1_UNFIXED),$(ECO1_BENCH)/unfixed_run,events,+seed=2)
	-$(call eco1_test,$(ECO1_UNFIXED),$(ECO1_BENCH)/unfixed_run,activation)
	@grep -h "BENCH FAIL" $(ECO1_BENCH)/unfixed_run/events.log $(ECO1_BENCH)/unfixed_run/activation.log | head -8
	grep -q "BENCH FAIL .*stale decision taken as current: 0x006a4064 of class 169" $(ECO1_BENCH)/unfixed_run/events.log
	grep -q "BENCH FAIL .*activation after a rejected enqueue: first decision of class 150 is 0x006583e8 by link sharing" \
	    $(ECO1_BENCH)/unfixed_run/activation.log

# The same runs on the repaired sources, which must pass
eco1-fix-after: $(ECO1_SRC)/applied
	-$(call eco1_test,$(ECO1_SRC),$(ECO1_BENCH)/fixed_run,events,+seed=2)
	-$(call eco1_test,$(ECO1_SRC),$(ECO1_BENCH)/fixed_run,activation)
	grep "^BENCH" $(ECO1_BENCH)/fixed_run/events.log | tail -1 | grep -q "^BENCH PASS"
	grep "^BENCH" $(ECO1_BENCH)/fixed_run/activation.log | tail -1 | grep -q "^BENCH PASS"
	! grep -q "BENCH FAIL" $(ECO1_BENCH)/fixed_run/events.log $(ECO1_BENCH)/fixed_run/activation.log

.PHONY: eco1-before eco1-after eco1-bench-bad eco1-fix-before eco1-fix-after

# ==============================================================================
# Layout
# ==============================================================================

# The patched sources are synthesized and laid out by the released Makefile
# in their own build folder, with the scripts and settings under
# flow/chonburi_sch48. Every stage and check of 1.0 then runs on them.
ECO1_FLOW     := $(ECO1_DIR)/flow
ECO1_RTL       = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST  := $(ECO1_FLOW)/synth/$(TOP).v
ECO1_FINAL    := $(ECO1_FLOW)/6_final
ECO1_BLOCK    := flow/chonburi_sch48
ECO1_CONFIG   := signoff/$(ECO1).toml
ECO1_SIGNOFF_OUT ?= build/signoff/$(ECO1)

ECO1_MAKE      = $(MAKE) --no-print-directory BLOCK=$(ECO1_BLOCK) FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" \
    CHECK_DIR=$(ECO1_DIR)/checks SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) FLOORPLAN_OPTIONS=--stage-boxes \
    XRESET_SOURCES_MORE=$(XRESET_POINTER_CHECK)

# The rules below stand only in the outer call
ifneq ($(FLOW_DIR),$(ECO1_FLOW))

ECO1_STAGES     := tech synth floorplan pdn place cts route eco finish views picture
ECO1_CHECKS_RUN := gate gate-bad check-floorplan check-band figures bus-crossing bus-crossing-routed equiv check-scan \
    check-scan-bad check-xreset check-rc layer-rc signoff-early

$(addprefix eco1-,$(ECO1_STAGES) $(ECO1_CHECKS_RUN)): eco1-%: $(ECO1_SRC)/applied
	$(ECO1_MAKE) $*

# The sign-off slack against the margins of each stage
eco1-check-margins: $(ECO1_SRC)/applied
	$(ECO1_MAKE) check-margins MARGIN_FINAL=$(ECO1_SIGNOFF_OUT)/report.json

# A copy of the netlist whose pointer bit 0 has an undriven input, which the
# pointer check must refuse
ECO1_XRESET_BAD := $(ECO1_DIR)/checks/xreset_bad

eco1-check-xreset-bad: $(ECO1_SRC)/applied
	@rm -rf $(ECO1_XRESET_BAD)
	@mkdir -p $(ECO1_XRESET_BAD)
	sed -f tests/cases/xreset_pointer_open.sed $(ECO1_FINAL).v > $(ECO1_XRESET_BAD)/netlist.v
	! cmp -s $(ECO1_FINAL).v $(ECO1_XRESET_BAD)/netlist.v
	! $(ECO1_MAKE) check-xreset XRESET_NETLIST=$(ECO1_XRESET_BAD)/netlist.v XRESET_DIR=$(ECO1_XRESET_BAD)/run \
	    > $(ECO1_XRESET_BAD)/check.log 2>&1
	grep "^xreset: refresh_pointer .* [1-9][0-9]* unknown" $(ECO1_XRESET_BAD)/check.log

# ==============================================================================
# Views
# ==============================================================================

# The abstract and models of the latest release of 48 aggregates are
# committed beside those of 1.0, and the check reads the committed copies.
ECO1_VIEW_VARS = VIEW_COMMITTED=views/$(ECO1) VIEW_CONFIG=$(ECO1_CONFIG) \
    VIEW_TABLE=doc/integration_timing_$(ECO1).rst VIEW_TITLE="5.2 Port timing of the models of release 1.3"

eco1-views-commit: $(ECO1_SRC)/applied
	$(ECO1_MAKE) views-commit $(ECO1_VIEW_VARS)

eco1-check-views: $(ECO1_SRC)/applied
	$(ECO1_MAKE) check-views $(ECO1_VIEW_VARS) VIEW_CHECKED=views/$(ECO1)

endif

.PHONY: $(addprefix eco1-,$(ECO1_STAGES) $(ECO1_CHECKS_RUN)) eco1-check-margins eco1-check-xreset-bad
.PHONY: eco1-views-commit eco1-check-views
