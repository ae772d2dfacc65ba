# ==============================================================================
# sch64.mk
# Derivative chonburi_sch64: 64 aggregates from the released sources
# ==============================================================================

SCH64         := chonburi_sch64
SCH64_DIR     := build/sch64
SCH64_SRC     := $(SCH64_DIR)/src
SCH64_FLOW    := $(SCH64_DIR)/flow
SCH64_CHECKS  := $(SCH64_DIR)/checks
SCH64_CONFIG  := signoff/$(SCH64).toml
SCH64_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch fix/rtl.patch $(wildcard fix/model.patch fix/tb.patch) \
                 sch64/rtl.patch $(wildcard sch64/tb.patch)
SCH64_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/scan/*.sv))
SCH64_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("sch64/design.json"))["files"]))')

# The refresh pointer's reset value, NUM_AGGREGATES - 1
SCH64_POINTER := 63

# The released Makefile, called for the derivative's level, build folder
# and sources. Every stage, check and table of 1.0 then runs on the
# derivative with the settings under flow/chonburi_sch64.
SCH64_MAKE     = $(MAKE) --no-print-directory TOP=$(SCH64) FLOW_DIR=$(SCH64_FLOW) RTL_FILES="$(SCH64_RTL)" \
    CHECK_DIR=$(SCH64_CHECKS) SIGNOFF_OUT=build/signoff/$(SCH64) XRESET_POINTER=$(SCH64_POINTER) \
    FLOORPLAN_OPTIONS=--stage-boxes

# The rules below stand only in the outer call
ifneq ($(TOP),$(SCH64))

# ==============================================================================
# Patched sources
# ==============================================================================

# The released sources with the ECO's patches and then the derivative's,
# made again whenever a patch or a source changes in content
INPUTS_sch64_src := $(SCH64_PATCHES) $(SCH64_SOURCES)

# Each call writes its own temporary list, since two targets of the
# derivative may run at once.
$(SCH64_DIR)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(INPUTS_$*) > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SCH64_SRC)/applied: $(SCH64_DIR)/sch64_src.sum
	@rm -rf $(SCH64_SRC)
	@mkdir -p $(SCH64_SRC)
	cp -r rtl model tb $(SCH64_SRC)/
	for patch in $(SCH64_PATCHES); do patch -p1 -s -d $(SCH64_SRC) < $$patch || exit 1; done
	@touch $@

sch64-src: $(SCH64_SRC)/applied

# ==============================================================================
# Stages and checks of the released flow
# ==============================================================================

SCH64_STAGES := tech synth floorplan pdn place cts route eco finish views picture
SCH64_CHECKS_RUN := gate gate-bad check-floorplan check-band figures bus-crossing bus-crossing-routed place-probe rc-band-split equiv check-scan check-xreset check-rc layer-rc \
    check-margins signoff-early

$(addprefix sch64-,$(SCH64_STAGES) $(SCH64_CHECKS_RUN)): sch64-%: $(SCH64_SRC)/applied
	$(SCH64_MAKE) $*

# ==============================================================================
# Views
# ==============================================================================

# The abstract and models of the derivative are committed beside those of
# the releases, and the check reads the committed copies.
SCH64_VIEW_VARS = VIEW_COMMITTED=views/$(SCH64) VIEW_CONFIG=$(SCH64_CONFIG) \
    VIEW_TABLE=doc/integration_timing_$(SCH64).rst VIEW_TITLE="9.3 Port timing of the models of the derivative"

sch64-views-commit: $(SCH64_SRC)/applied
	$(SCH64_MAKE) views-commit $(SCH64_VIEW_VARS) VIEW_CHECKED=views/$(SCH64)

sch64-check-views: $(SCH64_SRC)/applied
	$(SCH64_MAKE) check-views $(SCH64_VIEW_VARS) VIEW_CHECKED=views/$(SCH64)

endif

.PHONY: sch64-src $(addprefix sch64-,$(SCH64_STAGES) $(SCH64_CHECKS_RUN)) sch64-views-commit sch64-check-views

include flow/sch64_checks.mk
