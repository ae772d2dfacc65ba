# ==============================================================================
# eco1.mk
# Refresh order ECO on the routed 1.0 database
# ==============================================================================

ECO1         := $(TOP)_eco1
ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch)
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/scan/*.sv))

# ==============================================================================
# Patched sources
# ==============================================================================

# The released sources stay as they are. The patches apply to a copy, which
# is made again whenever a patch or a source changes in content.
INPUTS_eco1_src := $(ECO1_PATCHES) $(ECO1_SOURCES)

$(ECO1_DIR)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/applied: $(ECO1_DIR)/eco1_src.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	@touch $@

eco1-src: $(ECO1_SRC)/applied

.PHONY: eco1-src

# ==============================================================================
# Synthesis of the patched sources
# ==============================================================================

ECO1_FLOW    := $(ECO1_DIR)/flow
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST := $(ECO1_FLOW)/synth/$(TOP).v

INPUTS_eco1_synth := $(TECH) tools/synth.tcl $(FUNC_SDC) $(ECO1_SRC)/applied $(ECO1_PATCHES)

$(ECO1_NETLIST): $(ECO1_DIR)/eco1_synth.sum
	@$(call synth_run,$(ECO1_FLOW)/synth,$(ECO1_RTL))

eco1-synth: $(ECO1_NETLIST)

.PHONY: eco1-synth

# ==============================================================================
# Bench figures before and after the ECO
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

# The wait must pass the bound on the 1.0 sources, and the bench must say so
eco1-before: $(ECO1_BEFORE)/applied
	-$(call eco1_eligibility,$(ECO1_BEFORE),$(ECO1_BENCH)/before_run)
	-$(call eco1_apb,$(ECO1_BEFORE),$(ECO1_BENCH)/before_run)
	@grep -h "FIGURE refresh_wait_intervals\|refresh wait of .* bound" $(ECO1_BENCH)/before_run/eligibility.log
	@grep -h "reference worlds" $(ECO1_BENCH)/before_run/apb.log
	grep -q "BENCH FAIL .*refresh wait of [0-9]* intervals, bound" $(ECO1_BENCH)/before_run/eligibility.log

# Both runs must pass on the patched sources
eco1-after: $(ECO1_SRC)/applied
	-$(call eco1_eligibility,$(ECO1_SRC),$(ECO1_BENCH)/after_run)
	-$(call eco1_apb,$(ECO1_SRC),$(ECO1_BENCH)/after_run)
	@grep -h "FIGURE refresh_wait_intervals\|refresh slot of aggregate" $(ECO1_BENCH)/after_run/eligibility.log
	@grep -h "reference worlds" $(ECO1_BENCH)/after_run/apb.log
	grep "^BENCH" $(ECO1_BENCH)/after_run/eligibility.log | tail -1 | grep -q "^BENCH PASS"
	grep "^BENCH" $(ECO1_BENCH)/after_run/apb.log | tail -1 | grep -q "^BENCH PASS"
	! grep -q "BENCH FAIL" $(ECO1_BENCH)/after_run/eligibility.log $(ECO1_BENCH)/after_run/apb.log

# Patched RTL copies whose refresh pointer also moves on table commands, or
# in every AUX slot, which the eligibility run must refuse
ECO1_BAD_CASES := eco1_pointer_on_commands eco1_pointer_every_slot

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

.PHONY: eco1-before eco1-after eco1-bench-bad
