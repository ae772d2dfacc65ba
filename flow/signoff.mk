# ==============================================================================
# signoff.mk
# Whole sign-off run and the project's own checks
# ==============================================================================

SIGNOFF_OUT       ?= build/signoff/$(TOP)
ECO1_SIGNOFF_OUT  ?= build/signoff/$(ECO1)
SCH64_SIGNOFF_OUT ?= build/signoff/$(SCH64)

# The three levels to GDS with their views: 1.0, the latest release of 48
# aggregates and the derivative of 64 aggregates, each from its own
# synthesis. Then the sign-off command on each configuration with its
# figures recorded in runs/signoff.csv, and every own check on the three
# databases. Each step runs even when an earlier one fails, so that one run
# shows every miss, and the target fails if any step did.
SIGNOFF_STEPS = \
    "signoff run signoff/$(TOP).toml -j $(THREADS) --record --out $(SIGNOFF_OUT)" \
    "$(MAKE) --no-print-directory gate" \
    "$(MAKE) --no-print-directory check-floorplan" \
    "$(MAKE) --no-print-directory check-band" \
    "$(MAKE) --no-print-directory figures" \
    "$(MAKE) --no-print-directory check-scan" \
    "$(MAKE) --no-print-directory check-xreset" \
    "$(MAKE) --no-print-directory check-rc" \
    "$(MAKE) --no-print-directory check-views" \
    "$(MAKE) --no-print-directory check-margins MARGIN_FINAL=$(SIGNOFF_OUT)/report.json" \
    "signoff run signoff/$(ECO1).toml -j $(THREADS) --record --out $(ECO1_SIGNOFF_OUT)" \
    "$(MAKE) --no-print-directory eco1-equiv" \
    "$(MAKE) --no-print-directory eco1-gate" \
    "$(MAKE) --no-print-directory eco1-check-floorplan" \
    "$(MAKE) --no-print-directory eco1-check-band" \
    "$(MAKE) --no-print-directory eco1-figures" \
    "$(MAKE) --no-print-directory eco1-check-scan" \
    "$(MAKE) --no-print-directory eco1-check-xreset" \
    "$(MAKE) --no-print-directory eco1-check-rc" \
    "$(MAKE) --no-print-directory eco1-check-views" \
    "$(MAKE) --no-print-directory eco1-check-margins" \
    "signoff run signoff/$(SCH64).toml -j $(THREADS) --record --out $(SCH64_SIGNOFF_OUT)" \
    "$(MAKE) --no-print-directory sch64-equiv" \
    "$(MAKE) --no-print-directory sch64-gate" \
    "$(MAKE) --no-print-directory sch64-check-floorplan" \
    "$(MAKE) --no-print-directory sch64-check-band" \
    "$(MAKE) --no-print-directory sch64-figures" \
    "$(MAKE) --no-print-directory sch64-check-scan" \
    "$(MAKE) --no-print-directory sch64-check-xreset" \
    "$(MAKE) --no-print-directory sch64-check-rc" \
    "$(MAKE) --no-print-directory sch64-check-views" \
    "$(MAKE) --no-print-directory sch64-check-margins MARGIN_FINAL=$(SCH64_SIGNOFF_OUT)/report.json"

signoff:
	$(MAKE) --no-print-directory finish views
	$(MAKE) --no-print-directory eco1-finish eco1-views
	$(MAKE) --no-print-directory sch64-finish sch64-views
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff
