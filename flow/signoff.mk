# ==============================================================================
# signoff.mk
# Whole sign-off run and the project's own checks
# ==============================================================================

SIGNOFF_OUT ?= build/signoff/$(TOP)

# Every stage to GDS and the views, the sign-off command with its figures
# recorded in runs/signoff.csv, then every own check. Each step runs even
# when an earlier one fails, so that one run shows every miss, and the
# target fails if any step did.
signoff:
	$(MAKE) --no-print-directory finish views
	@failed=""; \
	for step in "signoff run signoff/$(TOP).toml -j $(THREADS) --record --out $(SIGNOFF_OUT)" \
	            "$(MAKE) --no-print-directory gate" \
	            "$(MAKE) --no-print-directory check-floorplan" \
	            "$(MAKE) --no-print-directory figures" \
	            "$(MAKE) --no-print-directory check-scan" \
	            "$(MAKE) --no-print-directory check-xreset" \
	            "$(MAKE) --no-print-directory check-rc" \
	            "$(MAKE) --no-print-directory check-views" \
	            "$(MAKE) --no-print-directory check-margins MARGIN_FINAL=$(SIGNOFF_OUT)/report.json"; do \
	    echo "signoff: $$step"; \
	    $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: signoff
