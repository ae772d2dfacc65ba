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
