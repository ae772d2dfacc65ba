# ==============================================================================
# sch64_checks.mk
# Netlist checks of the derivative chonburi_sch64
# ==============================================================================

# The derivative has the refresh pointer of 1.1, so its reset check binds
# the pointer check too
ifeq ($(TOP),$(SCH64))
XRESET_SOURCES += $(XRESET_POINTER_CHECK)
endif

ifneq ($(TOP),$(SCH64))

# The reset check with the pointer value of 48 aggregates, which the pointer
# check must refuse while the outputs still pass
SCH64_XRESET_BAD := $(SCH64_CHECKS)/xreset_bad

sch64-check-xreset-bad: $(SCH64_SRC)/applied
	@rm -rf $(SCH64_XRESET_BAD)
	@mkdir -p $(SCH64_XRESET_BAD)
	! $(SCH64_MAKE) check-xreset XRESET_POINTER=47 XRESET_DIR=$(SCH64_XRESET_BAD)/run \
	    > $(SCH64_XRESET_BAD)/check.log 2>&1
	grep "^xreset: refresh_pointer .* 0 unknown, first $(SCH64_POINTER), expected 47" $(SCH64_XRESET_BAD)/check.log
	grep -q "^XRESET POINTER FAIL" $(SCH64_XRESET_BAD)/run/xreset.log
	grep -q "^XRESET PASS" $(SCH64_XRESET_BAD)/run/xreset.log

# The APB chain broken at one flop of the derivative's netlist
sch64-check-scan-bad: $(SCH64_SRC)/applied
	$(SCH64_MAKE) check-scan-bad

endif

.PHONY: sch64-check-xreset-bad sch64-check-scan-bad
