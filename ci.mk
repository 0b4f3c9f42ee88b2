# CONTINUOUS INTEGRATION
# Every step runs even after an earlier one failed, so one landing shows all
# misses; the last line counts the steps.
CI_OUT := $(BUILD_DIR)/ci
CI_SIGNOFF := signoff run
CI_STEPS := ci-model ci-units ci-bench ci-fitter-config ci-flow ci-floorplan ci-floorplan-test ci-early ci-route ci-route-test ci-equivalence

ci-model:
	$(MAKE) --no-print-directory -f model/model.mk model-check MODEL_BUILD=$(CI_OUT)/model

ci-units:
	$(MAKE) --no-print-directory unit-benches

ci-bench:
	$(CI_SIGNOFF) signoff/clf_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff_top

ci-fitter-config:
	$(CI_SIGNOFF) signoff/clf_fitter.toml --only lock,design --out $(CI_OUT)/signoff_fitter

ci-flow:
	$(MAKE) --no-print-directory place

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

ci-floorplan-test:
	$(MAKE) --no-print-directory test-check-floorplan

ci-route-test:
	$(MAKE) --no-print-directory test-route-checks

ci-equivalence:
	$(MAKE) --no-print-directory eq-check eq-check-top

ci-early:
	$(CI_SIGNOFF) signoff/clf_fitter.toml --early $(FITTER)/placed.def --out $(CI_OUT)/early_fitter
	$(CI_SIGNOFF) signoff/clf_top.toml --early $(TOP)/placed.def --out $(CI_OUT)/early_top

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; tail -40 $(CI_OUT)/$$step.log; \
		fi; \
		grep -h "^SIGNOFF" $(CI_OUT)/$$step.log | sed 's/^/  /'; \
		echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci $(CI_STEPS)
