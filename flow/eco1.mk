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
# Synthesis of the patched sources
# ==============================================================================

ECO1_FLOW    := $(ECO1_DIR)/flow
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST := $(ECO1_FLOW)/synth/$(TOP).v

INPUTS_eco1_synth := $(TECH) tools/synth.tcl $(FUNC_SDC) $(ECO1_SRC)/applied $(ECO1_PATCHES)

# A call of the released stages in the ECO's folder (the finish below) has
# rules of its own there, so the ECO's rules stand only in the outer call.
ifneq ($(FLOW_DIR),$(ECO1_FLOW))

$(ECO1_NETLIST): $(ECO1_DIR)/eco1_synth.sum
	@$(call synth_run,$(ECO1_FLOW)/synth,$(ECO1_RTL))

eco1-synth: $(ECO1_NETLIST)

endif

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

.PHONY: eco1-before eco1-after eco1-bench-bad

# ==============================================================================
# Cones of the changed registers
# ==============================================================================

ECO1_BLOCK   := flow/$(ECO1)
ECO1_CONES   := $(ECO1_FLOW)/eco1_cones.tsv
ECO1_LIBERTY  = $(shell echo 'source $(TECH); puts $$::tech(lib_slow)' | tclsh)

ifneq ($(FLOW_DIR),$(ECO1_FLOW))

# Files written beside the netlists that name them
$(FLOW_DIR)/synth/registers.tsv: $(NETLIST)
$(ECO1_FLOW)/synth/registers.tsv: $(ECO1_NETLIST)

INPUTS_eco1_cones  := $(ECO1_NETLIST) $(ECO1_FLOW)/synth/registers.tsv $(NETLIST) $(FLOW_DIR)/synth/registers.tsv \
                      $(TECH) scripts/eco_cones.py $(ECO1_BLOCK)/settings.tcl

# The cones of the changed registers, after a comparison of every other
# endpoint between the released and the changed netlist. Words: settings,
# cone table.
eco1_cones = python3 scripts/eco_cones.py --new $(ECO1_NETLIST) --new-registers $(ECO1_FLOW)/synth/registers.tsv \
    --old $(NETLIST) --old-registers $(FLOW_DIR)/synth/registers.tsv --settings $(1) \
    --lef $(LEFS) --liberty $(ECO1_LIBERTY) --output $(2)

$(ECO1_CONES): $(ECO1_DIR)/eco1_cones.sum
	@mkdir -p $(@D)
	$(call eco1_cones,$(ECO1_BLOCK)/settings.tcl,$@)

# The same comparison with one changed register left off the list, which
# it must refuse without writing a table
ECO1_CONES_BAD := $(ECO1_DIR)/cones_bad

eco1-cones-bad: $(INPUTS_eco1_cones)
	@rm -rf $(ECO1_CONES_BAD)
	@mkdir -p $(ECO1_CONES_BAD)
	sed -f tests/cases/eco1_register_unlisted.sed $(ECO1_BLOCK)/settings.tcl > $(ECO1_CONES_BAD)/settings.tcl
	! cmp -s $(ECO1_BLOCK)/settings.tcl $(ECO1_CONES_BAD)/settings.tcl
	! $(call eco1_cones,$(ECO1_CONES_BAD)/settings.tcl,$(ECO1_CONES_BAD)/cones.tsv) > $(ECO1_CONES_BAD)/check.log
	grep "FAIL" $(ECO1_CONES_BAD)/check.log
	grep -q "^eco cones: FAIL 1 cones differ outside the listed registers, such as \['u_apb.rdata_reg\[1\]" \
	    $(ECO1_CONES_BAD)/check.log
	test ! -e $(ECO1_CONES_BAD)/cones.tsv

eco1-cones: $(ECO1_CONES)

endif

.PHONY: eco1-cones eco1-cones-bad

# ==============================================================================
# Layout of the ECO
# ==============================================================================

# Each stage saves its database under the ECO's folder. The first reads the
# released final layout, which is not built again here while its sums match.
ECO1_START   := $(FLOW_DIR)/6_final.odb
ECO1_RUN     := FLOW_DIR=$(ECO1_FLOW) FLOW_NETLIST=$(ECO1_NETLIST) $(PNR_RUN)
ECO1_LIB     := $(LAYOUT_LIB) flow/lib/corners.tcl $(ECO1_BLOCK)/settings.tcl $(ECO1_BLOCK)/eco_steps.tcl

ifneq ($(FLOW_DIR),$(ECO1_FLOW))

$(FLOW_DIR)/reports/scan_chains.rpt: $(FLOW_DIR)/4_place.odb

INPUTS_eco1_edit   := $(ECO1_START) $(FLOW_DIR)/reports/scan_chains.rpt $(ECO1_CONES) $(ECO1_LIB) \
                      $(ECO1_BLOCK)/edit.tcl $(BLOCK)/settings/cts.tcl $(FUNC_SDC)
INPUTS_eco1_route  := $(ECO1_FLOW)/6_eco1_edit.odb $(ECO1_LIB) $(ECO1_BLOCK)/route.tcl $(BLOCK)/settings/route.tcl \
                      $(FUNC_SDC)
INPUTS_eco1_repair := $(ECO1_FLOW)/6_eco1_route.odb $(ECO1_LIB) $(ECO1_BLOCK)/repair.tcl $(BLOCK)/settings/eco.tcl \
                      $(FUNC_SDC) $(SHIFT_SDC)

# Cones copied in, dead cells removed, the new cells placed and repaired
# on the placement forecast at the margins of the tree stage
$(ECO1_FLOW)/6_eco1_edit.odb: $(ECO1_DIR)/eco1_edit.sum
	FLOW_STAGE=cts ECO_START=$(ECO1_START) ECO_CONES=$(ECO1_CONES) \
	    $(ECO1_RUN) $(ECO1_FLOW)/edit.log $(ECO1_BLOCK)/edit.tcl > /dev/null
	@grep -h "^eco edit:" $(ECO1_FLOW)/edit.log | grep -v "clocked by"
	@head -3 $(ECO1_FLOW)/reports/6_eco1_edit.rpt

$(ECO1_FLOW)/6_eco1_route.odb: $(ECO1_DIR)/eco1_route.sum
	FLOW_STAGE=route $(ECO1_RUN) $(ECO1_FLOW)/route.log $(ECO1_BLOCK)/route.tcl > /dev/null
	@grep -h "^eco route:\|DRT-0199" $(ECO1_FLOW)/route.log | tail -2

$(ECO1_FLOW)/6_eco.odb: $(ECO1_DIR)/eco1_repair.sum
	FLOW_STAGE=eco $(ECO1_RUN) $(ECO1_FLOW)/repair.log $(ECO1_BLOCK)/repair.tcl > /dev/null
	@grep -h "^eco repair:" $(ECO1_FLOW)/repair.log
	@head -3 $(ECO1_FLOW)/reports/6_eco.rpt

# Fill, final files and GDS by the released finish stage in the ECO's
# folder. Its database is given as old, so that this call never looks at
# the stages before it there.
eco1-finish: $(ECO1_FLOW)/6_eco.odb
	$(MAKE) --no-print-directory finish FLOW_DIR=$(ECO1_FLOW) -o $(ECO1_FLOW)/6_eco.odb

eco1-edit: $(ECO1_FLOW)/6_eco1_edit.odb
eco1-route: $(ECO1_FLOW)/6_eco1_route.odb
eco1-repair: $(ECO1_FLOW)/6_eco.odb

endif

.PHONY: eco1-edit eco1-route eco1-repair eco1-finish

# ==============================================================================
# Frozen layout
# ==============================================================================

# The except list of sign-off's frozen layout table follows the cell names
# of the ECO's stages, so it is generated into a committed file that the
# configuration includes
ECO1_FROZEN  := signoff/$(ECO1).frozen.toml
ECO1_CHANGES := $(ECO1_FLOW)/reports/eco1_edit_cells.tsv $(ECO1_FLOW)/reports/eco1_repair_cells.tsv
ECO1_KEEP    := ports pins pin_order outline placement clock_tree
ECO1_PREFIX   = $(shell echo 'source $(ECO1_BLOCK)/settings.tcl; puts $$::eco(prefix)' | tclsh)

ifneq ($(FLOW_DIR),$(ECO1_FLOW))

eco1-frozen: eco1-finish scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --changes $(ECO1_CHANGES) --prefix $(ECO1_PREFIX) \
	    --start $(FLOW_DIR)/6_final.def --final $(ECO1_FLOW)/6_final.def --keep $(ECO1_KEEP) --output $(ECO1_FROZEN)

endif

.PHONY: eco1-frozen

# ==============================================================================
# Picture
# ==============================================================================

# The ECO's region of the final layout, with every added cell highlighted
ECO1_PICTURE := $(ECO1_FLOW)/eco1_region.png
ECO1_MARKED   = $(ECO1_PREFIX)* u_rt_select.refresh_pointer*

ifneq ($(FLOW_DIR),$(ECO1_FLOW))

eco1-picture: eco1-finish
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(ECO1_FLOW)/6_final.def \
	    -rd png=$(ECO1_PICTURE) -rd width=$(PICTURE_WIDTH) -rd window=highlight -rd highlight="$(ECO1_MARKED)" \
	    -rd lefs="$$(echo 'source $(TECH); puts [concat $$::tech(lef_tech) $$::tech(lef_cells) $$::tech(lef_macros)]' | tclsh)" \
	    > $(ECO1_FLOW)/picture.log 2>&1 || (grep -v "^Warning" $(ECO1_FLOW)/picture.log | tail -20; exit 1)
	@grep -h "^picture: wrote\|^picture: .* highlighted" $(ECO1_FLOW)/picture.log

endif

.PHONY: eco1-picture
