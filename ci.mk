# ----------------------------------------------------------------------
# ci.mk: continuous integration targets
# ----------------------------------------------------------------------

CI_FUNCTION_DIR = build/ci_function
CI_RESULTS      = build/ci_results

.PHONY: ci ci-model ci-function ci-function-eco ci-layout

# The function checks and the layout steps share no files, so they run
# side by side; each records its own outcome. The layout steps run
# without -j, which the stock flow's stages would take up and run out of
# order.
ci:
	rm -rf $(CI_RESULTS)
	mkdir -p $(CI_RESULTS)
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory ci-function > $(CI_RESULTS)/function.log 2>&1 & \
	  function_job=$$!; \
	  $(MAKE) --no-print-directory ci-layout; \
	  $(MAKE) --no-print-directory ci-function-eco > $(CI_RESULTS)/function_eco.log 2>&1; \
	  wait $$function_job; \
	  cat $(CI_RESULTS)/function.log $(CI_RESULTS)/function_eco.log
	python3 scripts/ci_summary.py $(CI_RESULTS)

ci-model:
	python3 model/test_model.py && touch $(CI_RESULTS)/model.pass || touch $(CI_RESULTS)/model.fail

ci-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_FUNCTION_DIR) \
	  && touch $(CI_RESULTS)/function.pass || touch $(CI_RESULTS)/function.fail

# The bench of release 1.1 on the patched RTL, model and cases.
CI_FUNCTION_ECO_DIR = build/ci_function_eco

ci-function-eco:
	$(MAKE) --no-print-directory eco-sources \
	  && signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench -j 6 --out $(CI_FUNCTION_ECO_DIR) \
	  && touch $(CI_RESULTS)/function_eco.pass || touch $(CI_RESULTS)/function_eco.fail

ci-layout:
	$(MAKE) --no-print-directory ci-flow && touch $(CI_RESULTS)/layout.pass || touch $(CI_RESULTS)/layout.fail
	$(MAKE) --no-print-directory equiv && touch $(CI_RESULTS)/equiv.pass || touch $(CI_RESULTS)/equiv.fail
