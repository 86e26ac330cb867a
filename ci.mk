# ----------------------------------------------------------------------
# ci.mk: continuous integration targets
# ----------------------------------------------------------------------

CI_FUNCTION_DIR = build/ci_function
CI_RESULTS      = build/ci_results

.PHONY: ci ci-model ci-function ci-bench-runs ci-layout

# The function checks and the layout steps share no files, so they run
# side by side; each records its own outcome. The layout steps run
# without -j, which the stock flow's stages would take up and run out of
# order.
ci:
	rm -rf $(CI_RESULTS)
	mkdir -p $(CI_RESULTS)
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory bench-sources
	$(MAKE) --no-print-directory ci-function > $(CI_RESULTS)/function.log 2>&1 & \
	  function_job=$$!; \
	  $(MAKE) --no-print-directory ci-layout; \
	  $(MAKE) --no-print-directory ci-bench-runs > $(CI_RESULTS)/bench_runs.log 2>&1; \
	  wait $$function_job; \
	  cat $(CI_RESULTS)/function.log $(CI_RESULTS)/bench_runs.log
	python3 scripts/ci_summary.py $(CI_RESULTS)

ci-model:
	python3 model/test_model.py && touch $(CI_RESULTS)/model.pass || touch $(CI_RESULTS)/model.fail

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(CI_FUNCTION_DIR) \
	  && touch $(CI_RESULTS)/function.pass || touch $(CI_RESULTS)/function.fail

# The bench runs that sign-off makes only under coverage and mutants,
# and the one-lane build against the model.
ci-bench-runs:
	$(MAKE) --no-print-directory bench-runs && touch $(CI_RESULTS)/bench_runs.pass || touch $(CI_RESULTS)/bench_runs.fail

ci-layout:
	$(MAKE) --no-print-directory ci-flow && touch $(CI_RESULTS)/layout.pass || touch $(CI_RESULTS)/layout.fail
	$(MAKE) --no-print-directory equiv && touch $(CI_RESULTS)/equiv.pass || touch $(CI_RESULTS)/equiv.fail
