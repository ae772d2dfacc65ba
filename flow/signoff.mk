# ==============================================================================
# signoff.mk
# Whole sign-off run and the project's own checks
# ==============================================================================

SIGNOFF_OUT       ?= build/signoff/$(TOP)
SCH64_SIGNOFF_OUT ?= build/signoff/$(SCH64)

# Both releases to GDS and their views, 1.0 first and then the ECO on its
# final database, and the derivative of 64 aggregates from its own
# synthesis, the sign-off command on each configuration with its figures
# recorded in runs/signoff.csv, then every own check on the three
# databases. Each step runs even when an earlier one fails, so that one run
# shows every miss, and the target fails if any step did.
SIGNOFF_STEPS = \
    "signoff run signoff/$(TOP).toml -j $(THREADS) --record --out $(SIGNOFF_OUT)" \
    "signoff run signoff/$(ECO1).toml -j $(THREADS) --record --out $(ECO1_SIGNOFF_OUT)" \
    "$(MAKE) --no-print-directory gate" \
    "$(MAKE) --no-print-directory check-floorplan" \
    "$(MAKE) --no-print-directory figures" \
    "$(MAKE) --no-print-directory check-scan" \
    "$(MAKE) --no-print-directory check-xreset" \
    "$(MAKE) --no-print-directory check-rc" \
    "$(MAKE) --no-print-directory check-views" \
    "$(MAKE) --no-print-directory check-margins MARGIN_FINAL=$(SIGNOFF_OUT)/report.json" \
    "$(MAKE) --no-print-directory eco1-equiv" \
    "$(MAKE) --no-print-directory eco1-check-nets" \
    "$(MAKE) --no-print-directory eco1-gate" \
    "$(MAKE) --no-print-directory eco1-check-floorplan" \
    "$(MAKE) --no-print-directory eco1-figures" \
    "$(MAKE) --no-print-directory eco1-check-scan" \
    "$(MAKE) --no-print-directory eco1-check-xreset" \
    "$(MAKE) --no-print-directory eco1-check-rc" \
    "$(MAKE) --no-print-directory eco1-check-views" \
    "$(MAKE) --no-print-directory eco1-check-margins" \
    "signoff run signoff/$(SCH64).toml -j $(THREADS) --record --out $(SCH64_SIGNOFF_OUT)" \
    "$(MAKE) --no-print-directory sch64-gate" \
    "$(MAKE) --no-print-directory sch64-check-floorplan" \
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
