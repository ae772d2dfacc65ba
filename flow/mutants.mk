# ==============================================================================
# mutants.mk
# Equivalence proofs of the surviving mutants
# ==============================================================================

MUTANT_DIR := build/mutants
MUTANT_RAM := rtl/sch_sram_256x128.sv rtl/sch_sram_64x256.sv

# Released sources: 1.0 in rtl/, and under the name 1.1 the patched copy of
# the latest release of 48 aggregates, which holds the change of 1.1
MUTANT_SOURCE_1.0 := .
MUTANT_SOURCE_1.1 := $(ECO1_SRC)

# ==============================================================================
# Copies
# ==============================================================================

# The sweep bound functions cut from the engine into the wrapper's include
# file, released and changed by a sed file. Words: folder, source folder,
# sed file.
sweep_bound_copy = rm -rf $(1) && mkdir -p $(1)/released $(1)/mutant && \
    sed -n '/Sweep bounds/,/writes_class_rows/{/writes_class_rows/!p}' $(2)/rtl/sch_decide.sv \
        > $(1)/released/sweep_bound.svh && \
    test $$(grep -c "^  endfunction" $(1)/released/sweep_bound.svh) -eq 3 && \
    cp $(2)/rtl/sch_pkg.sv tests/mutants/sweep_bound_check.sv $(1)/released/ && \
    cp $(1)/released/* $(1)/mutant/ && \
    sed -i -f tests/cases/$(3).sed $(1)/mutant/sweep_bound.svh && \
    test $$(diff $(1)/released/sweep_bound.svh $(1)/mutant/sweep_bound.svh | grep -c '^>') -eq 2

# The core registers in the index wrapper, released and with sch_cfg.sv
# changed by a sed file. Words: folder, source folder, sed file.
command_index_copy = rm -rf $(1) && mkdir -p $(1)/released $(1)/mutant && \
    cp $(addprefix $(2)/rtl/,sch_pkg.sv sch_sync.sv sch_cfg.sv) tests/mutants/command_index_check.sv $(1)/released/ && \
    cp $(1)/released/* $(1)/mutant/ && \
    sed -i -f tests/cases/$(3).sed $(1)/mutant/sch_cfg.sv && \
    ! cmp -s $(1)/released/sch_cfg.sv $(1)/mutant/sch_cfg.sv

# The whole RTL with the macro pins held at 0 while unused, released and
# with sch_cfg.sv changed by a sed file. Words: folder, source folder, sed
# file.
time_decode_copy = rm -rf $(1) && mkdir -p $(1)/released $(1)/mutant && \
    cp -r $(2)/rtl $(1)/released/ && \
    sed -i -f tests/cases/mutant_ram_pins.sed $(addprefix $(1)/released/,$(MUTANT_RAM)) && \
    for file in $(MUTANT_RAM); do \
        test $$(diff $(2)/$$file $(1)/released/$$file | grep -c '^>') -eq 3 || exit 1; \
    done && \
    cp -r $(1)/released/rtl $(1)/mutant/ && \
    sed -i -f tests/cases/$(3).sed $(1)/mutant/rtl/sch_cfg.sv && \
    ! cmp -s $(1)/released/rtl/sch_cfg.sv $(1)/mutant/rtl/sch_cfg.sv

# The whole RTL with the macro pins held at 0 while unused and a spare
# index port, released and with the engine reading that port in place of
# the command index where a sed file says. Words: folder, source folder, sed
# file.
free_index_copy = rm -rf $(1) && mkdir -p $(1)/released $(1)/mutant && \
    cp -r $(2)/rtl $(1)/released/ && \
    sed -i -f tests/cases/mutant_ram_pins.sed $(addprefix $(1)/released/,$(MUTANT_RAM)) && \
    for file in $(MUTANT_RAM); do \
        test $$(diff $(2)/$$file $(1)/released/$$file | grep -c '^>') -eq 3 || exit 1; \
    done && \
    sed -i -f tests/cases/mutant_index_port.sed $(1)/released/rtl/chonburi_sch.sv && \
    test $$(diff $(2)/rtl/chonburi_sch.sv $(1)/released/rtl/chonburi_sch.sv | grep -c '^>') -eq 2 && \
    cp -r $(1)/released/rtl $(1)/mutant/ && \
    sed -i -f tests/cases/$(3).sed $(1)/mutant/rtl/chonburi_sch.sv && \
    test $$(diff $(1)/released/rtl/chonburi_sch.sv $(1)/mutant/rtl/chonburi_sch.sv | grep -c '^>') -eq 1

# The engine alone in its index wrapper, with the macro pins and the summary
# bus held at 0 while unused, released and with the engine reading a spare
# port in place of the command index where a sed file says. A release that
# adds a port to the engine gives the wrapper that port with a sed file of
# its own. Words: folder, source folder, sed file, port sed file.
decide_index_copy = rm -rf $(1) && mkdir -p $(1)/released $(1)/mutant && \
    cp $(addprefix $(2)/rtl/,$(MUTANT_DECIDE_RTL)) tests/mutants/decide_index_check.sv $(1)/released/ && \
    $(if $(4),sed -i -f tests/cases/$(4).sed $(1)/released/decide_index_check.sv && \
    test $$(diff tests/mutants/decide_index_check.sv $(1)/released/decide_index_check.sv | grep -c '^>') -eq 1 &&) \
    cp $(1)/released/* $(1)/mutant/ && \
    sed -i -f tests/cases/$(3).sed $(1)/mutant/decide_index_check.sv && \
    test $$(diff $(1)/released/decide_index_check.sv $(1)/mutant/decide_index_check.sv | grep -c '^>') -eq 1

MUTANT_DECIDE_RTL := sch_pkg.sv sch_curve_update.sv sch_summary_build.sv sch_decide.sv
MUTANT_DECIDE_PORTS_1.1 := decide_refresh_port

# ==============================================================================
# Proofs
# ==============================================================================

# Words: release, sed file
sweep_bound_proof = $(call sweep_bound_copy,$(MUTANT_DIR)/$(1)/$(2),$(MUTANT_SOURCE_$(1)),$(2)) && \
    $(call mutant_equiv,$(MUTANT_DIR)/$(1)/$(2),sweep_bound_check,function,120,sch_pkg.sv sweep_bound_check.sv)

command_index_proof = $(call command_index_copy,$(MUTANT_DIR)/$(1)/$(2),$(MUTANT_SOURCE_$(1)),$(2)) && \
    $(call mutant_equiv,$(MUTANT_DIR)/$(1)/$(2),command_index_check,unit,300,sch_pkg.sv sch_sync.sv sch_cfg.sv command_index_check.sv)

time_decode_proof = $(call time_decode_copy,$(MUTANT_DIR)/$(1)/$(2)_block,$(MUTANT_SOURCE_$(1)),$(2)) && \
    $(call mutant_equiv,$(MUTANT_DIR)/$(1)/$(2)_block,$(TOP),block,900,$(RTL_FILES))

# The engine's reading of the command index, on a copy of the whole RTL
# whose engine reads a spare port in place of the index while the last
# command is a TIME write. Words: release, sed file.
free_index_proof = $(call free_index_copy,$(MUTANT_DIR)/$(1)/$(2)_block,$(MUTANT_SOURCE_$(1)),$(2)) && \
    $(call mutant_equiv,$(MUTANT_DIR)/$(1)/$(2)_block,$(TOP),block,$(MUTANT_INDEX_BUDGET),$(RTL_FILES))

MUTANT_INDEX_BUDGET ?= 5400

# The same question put to the engine alone, which is far smaller than the
# block. Words: release, sed file.
decide_index_proof = $(call decide_index_copy,$(MUTANT_DIR)/$(1)/$(2),$(MUTANT_SOURCE_$(1)),$(2),$(MUTANT_DECIDE_PORTS_$(1))) && \
    $(call mutant_equiv,$(MUTANT_DIR)/$(1)/$(2),decide_index_check,unit,$(MUTANT_DECIDE_BUDGET),$(MUTANT_DECIDE_RTL) decide_index_check.sv)

MUTANT_DECIDE_BUDGET ?= 1800

# The sweep bound in both releases, and the TIME decode's command index at
# the core registers, each of which must be proven
mutant-proofs: $(TECH) $(ECO1_SRC)/applied
	$(call sweep_bound_proof,1.0,mutant_sweep_bound)
	$(call sweep_bound_proof,1.1,mutant_sweep_bound)
	$(call command_index_proof,1.0,mutant_time_decode)
	$(call command_index_proof,1.1,mutant_time_decode)

# The same proofs on mutants that change an output, which the checker must
# refuse with a difference. Words: log, proof.
mutant_refused = { $(2); } > $(1); status=$$?; cat $(1); test $$status -eq 1 && \
    grep -q "^mutant check: EQUIVALENT" $(1) && grep -q "^mutant proof: NOT-EQUIVALENT (exit 1)" $(1)

mutant-proofs-bad: $(TECH) $(ECO1_SRC)/applied
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_refused,$(MUTANT_DIR)/sweep_bound_bad.log,$(call sweep_bound_proof,1.0,mutant_sweep_bound_bad))
	$(call mutant_refused,$(MUTANT_DIR)/time_decode_bad.log,$(call command_index_proof,1.0,mutant_time_decode_bad))

# The TIME decode at the block's ports, with the macro pins held at 0 while
# unused. The proof ends undecided within its budget and fails, so it stays
# out of mutant-proofs and the integration run.
mutant-block-proof: $(TECH)
	$(call time_decode_proof,1.0,mutant_time_decode)

# The second half of a proof of the TIME decode at the block's ports: with
# the index proven equal at sch_cfg whenever the last command is not a TIME
# write, the survivor changes no port if the engine ignores the index after
# a TIME write, whatever its value. This proof asks that of the released
# RTL, and a copy that takes the spare port on a class read, where the
# index counts, must be refused. Both ended undecided within their budgets
# in run 22, so they stay out of mutant-proofs too.
mutant-index-proof: $(TECH)
	$(call free_index_proof,1.0,mutant_index_free)

mutant-index-proof-bad: $(TECH)
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_refused,$(MUTANT_DIR)/index_free_bad.log,$(call free_index_proof,1.0,mutant_index_free_bad))

# The second half at the engine's ports, in both releases: the engine
# ignores the command index after a TIME write. A copy that takes the spare
# port on a class read must be refused. The proof ends undecided in both
# releases, with budgets of 1800 s and about 3000 s alike, so it stays out
# of mutant-proofs.
mutant-decide-proof: $(TECH) $(ECO1_SRC)/applied
	$(call decide_index_proof,1.0,decide_index_free)
	$(call decide_index_proof,1.1,decide_index_free)

mutant-decide-proof-bad: $(TECH)
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_refused,$(MUTANT_DIR)/decide_index_free_bad.log,$(call decide_index_proof,1.0,decide_index_free_bad))

# The same second half by a taint model in place of the equivalence checker,
# whose proof above ends undecided. In the engine's index wrapper whose
# engine reads the spare port while the last command is a TIME write, the
# spare port carries a taint in every cycle, each gate passes it on where
# the clean values let it change the gate's output, and the model checker
# is asked that no taint reaches a port, from any power-up state after one
# reset cycle (scripts/taint_proof.sh). The copy that reads the spare port
# on a class read must be refused with a trace. Words: release, sed file,
# mode.
decide_taint_proof = $(call decide_index_copy,$(MUTANT_DIR)/$(1)/$(2)_taint,$(MUTANT_SOURCE_$(1)),$(2),$(MUTANT_DECIDE_PORTS_$(1))) && \
    sh scripts/taint_proof.sh $(MUTANT_DIR)/$(1)/$(2)_taint $(3) decide_index_check free_index rst \
        $(MUTANT_TAINT_BUDGET) $(MUTANT_DECIDE_RTL) decide_index_check.sv

MUTANT_TAINT_BUDGET ?= 3600

mutant-decide-taint: mutant-decide-taint-1.0 mutant-decide-taint-1.1

mutant-decide-taint-1.0: $(TECH)
	$(call decide_taint_proof,1.0,decide_index_free,prove)

mutant-decide-taint-1.1: $(TECH) $(ECO1_SRC)/applied
	$(call decide_taint_proof,1.1,decide_index_free,prove)

mutant-decide-taint-bad: $(TECH)
	@mkdir -p $(MUTANT_DIR)
	{ $(call decide_taint_proof,1.0,decide_index_free_bad,refute); } > $(MUTANT_DIR)/decide_taint_bad.log; \
	    status=$$?; cat $(MUTANT_DIR)/decide_taint_bad.log; test $$status -eq 1 && \
	    grep -q "^taint proof: REFUTED" $(MUTANT_DIR)/decide_taint_bad.log

# The search units' reading of the summary bus, by the same taint model:
# each unit in its wrapper takes the bus on a rebuild and spare ports in
# every other cycle, reset included, and the proof asks that the spare
# ports reach none of its results while their valid bits are high. The
# clock gates are read as register enables, and the scan enable is held at
# 0. A copy that gives the real-time search the spare port on a rebuild
# must be refused. Words: folder, source folder, release, unit, sed file of
# the wrapper or nothing.
select_bus_copy = rm -rf $(1) && mkdir -p $(1)/mutant && \
    cp $(addprefix $(2)/rtl/,sch_pkg.sv sch_rt_select.sv sch_ls_select.sv) tests/mutants/clock_gate_unread.sv \
        tests/mutants/select_bus_check.sv $(1)/mutant/ && \
    sed -i -f tests/cases/select_gate_enable.sed $(1)/mutant/sch_rt_select.sv $(1)/mutant/sch_ls_select.sv && \
    test $$(grep -c "always_ff @(posedge clk) if (enable || scan_en) begin" $(1)/mutant/sch_rt_select.sv) -eq 1 && \
    test $$(grep -c "always_ff @(posedge clk) if (enable || scan_en) begin" $(1)/mutant/sch_ls_select.sv) -eq 1 && \
    ! grep -q "posedge gated_clk" $(1)/mutant/sch_rt_select.sv $(1)/mutant/sch_ls_select.sv && \
    $(if $(filter 1.1,$(3)),sed -i -f tests/cases/select_refresh_port.sed $(1)/mutant/select_bus_check.sv && \
    test $$(diff tests/mutants/select_bus_check.sv $(1)/mutant/select_bus_check.sv | grep -c '^>') -eq 1 &&) \
    $(if $(5),cp $(1)/mutant/select_bus_check.sv $(1)/wrapper.sv && sed -i -f tests/cases/$(5).sed $(1)/mutant/select_bus_check.sv && \
    test $$(diff $(1)/wrapper.sv $(1)/mutant/select_bus_check.sv | grep -c '^>') -eq 1 &&) true

# Words: release, unit (rt or ls), mode, sed file of the wrapper or nothing
select_taint_proof = $(call select_bus_copy,$(MUTANT_DIR)/$(1)/select_$(2)$(if $(4),_$(4)),$(MUTANT_SOURCE_$(1)),$(1),$(2),$(4)) && \
    sh scripts/taint_proof.sh $(MUTANT_DIR)/$(1)/select_$(2)$(if $(4),_$(4)) $(3) $(2)_bus_check free_agg,free_$(2) rst \
        $(MUTANT_TAINT_BUDGET) sch_pkg.sv clock_gate_unread.sv sch_$(2)_select.sv select_bus_check.sv

mutant-select-taint: mutant-select-taint-1.0-rt mutant-select-taint-1.0-ls mutant-select-taint-1.1-rt \
    mutant-select-taint-1.1-ls

mutant-select-taint-1.0-%: $(TECH)
	$(call select_taint_proof,1.0,$*,prove)

mutant-select-taint-1.1-%: $(TECH) $(ECO1_SRC)/applied
	$(call select_taint_proof,1.1,$*,prove)

mutant-select-taint-bad: $(TECH)
	@mkdir -p $(MUTANT_DIR)
	{ $(call select_taint_proof,1.0,rt,refute,select_bus_read); } > $(MUTANT_DIR)/select_taint_bad.log; \
	    status=$$?; cat $(MUTANT_DIR)/select_taint_bad.log; test $$status -eq 1 && \
	    grep -q "^taint proof: REFUTED" $(MUTANT_DIR)/select_taint_bad.log

# The engine and both search units together (tests/mutants/core_index_check.sv),
# with the summary bus and the searches' results inside, so that no contract
# between them is assumed: the spare port, read by the engine while the last
# command is a TIME write, must reach none of their ports. Words: release,
# sed file of the engine's wrapper, mode.
core_taint_copy = $(call decide_index_copy,$(1),$(2),$(3),$(4)) && \
    cp $(addprefix $(2)/rtl/,sch_rt_select.sv sch_ls_select.sv) tests/mutants/clock_gate_unread.sv \
        tests/mutants/core_index_check.sv $(1)/mutant/ && \
    sed -i -f tests/cases/select_gate_enable.sed $(1)/mutant/sch_rt_select.sv $(1)/mutant/sch_ls_select.sv && \
    ! grep -q "posedge gated_clk" $(1)/mutant/sch_rt_select.sv $(1)/mutant/sch_ls_select.sv && \
    sed -i -f tests/cases/decide_bus_raw.sed $(1)/mutant/decide_index_check.sv && \
    test $$(grep -c "^  assign build_[a-z]* *= engine_build_[a-z]*;$$" $(1)/mutant/decide_index_check.sv) -eq 3

core_taint_proof = $(call core_taint_copy,$(MUTANT_DIR)/$(1)/$(2)_core,$(MUTANT_SOURCE_$(1)),$(2),$(MUTANT_DECIDE_PORTS_$(1))) && \
    sh scripts/taint_proof.sh $(MUTANT_DIR)/$(1)/$(2)_core $(3) core_index_check free_index rst \
        $(MUTANT_CORE_BUDGET) $(MUTANT_DECIDE_RTL) clock_gate_unread.sv sch_rt_select.sv sch_ls_select.sv \
        decide_index_check.sv core_index_check.sv

MUTANT_CORE_BUDGET ?= 7200

mutant-core-taint: mutant-core-taint-1.0 mutant-core-taint-1.1

mutant-core-taint-1.0: $(TECH)
	$(call core_taint_proof,1.0,decide_index_free,prove)

mutant-core-taint-1.1: $(TECH) $(ECO1_SRC)/applied
	$(call core_taint_proof,1.1,decide_index_free,prove)

mutant-core-taint-bad: $(TECH)
	@mkdir -p $(MUTANT_DIR)
	{ $(call core_taint_proof,1.0,decide_index_free_bad,refute); } > $(MUTANT_DIR)/core_taint_bad.log; \
	    status=$$?; cat $(MUTANT_DIR)/core_taint_bad.log; test $$status -eq 1 && \
	    grep -q "^taint proof: REFUTED" $(MUTANT_DIR)/core_taint_bad.log

.PHONY: mutant-core-taint mutant-core-taint-1.0 mutant-core-taint-1.1 mutant-core-taint-bad
.PHONY: mutant-select-taint mutant-select-taint-bad
.PHONY: mutant-proofs mutant-proofs-bad mutant-block-proof mutant-index-proof mutant-index-proof-bad \
    mutant-decide-proof mutant-decide-proof-bad mutant-decide-taint mutant-decide-taint-1.0 \
    mutant-decide-taint-1.1 mutant-decide-taint-bad
