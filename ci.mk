# ----------------------------------------------------------------------
# ci.mk: continuous integration targets
# ----------------------------------------------------------------------

CI_FUNCTION_DIR = build/ci_function
CI_RESULTS      = build/ci_results

.PHONY: ci ci-model ci-function ci-function-eco ci-function-r2 ci-function-r21 ci-layout ci-layout-938 ci-layout-r2

# The function checks and the layout steps share no files, so they run
# side by side; each records its own outcome. The layout steps run
# without -j, which the stock flow's stages would take up and run out of
# order.
ci:
	rm -rf $(CI_RESULTS)
	mkdir -p $(CI_RESULTS)
	$(MAKE) --no-print-directory ci-model
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory r2-sources
	$(MAKE) --no-print-directory r21-sources && touch $(CI_RESULTS)/patches_r21.pass || touch $(CI_RESULTS)/patches_r21.fail
	$(MAKE) --no-print-directory ci-function > $(CI_RESULTS)/function.log 2>&1 & \
	  function_job=$$!; \
	  $(MAKE) --no-print-directory ci-layout-938 > $(CI_RESULTS)/layout_938.log 2>&1 & \
	  grade_job=$$!; \
	  $(MAKE) --no-print-directory ci-layout-r2 > $(CI_RESULTS)/layout_r2.log 2>&1 & \
	  r2_job=$$!; \
	  $(MAKE) --no-print-directory ci-layout; \
	  $(MAKE) --no-print-directory ci-function-eco > $(CI_RESULTS)/function_eco.log 2>&1; \
	  $(MAKE) --no-print-directory ci-function-r2 > $(CI_RESULTS)/function_r2.log 2>&1; \
	  $(MAKE) --no-print-directory ci-function-r21 > $(CI_RESULTS)/function_r21.log 2>&1; \
	  wait $$function_job; \
	  wait $$grade_job; \
	  wait $$r2_job; \
	  cat $(CI_RESULTS)/function.log $(CI_RESULTS)/function_eco.log $(CI_RESULTS)/function_r2.log $(CI_RESULTS)/function_r21.log \
	    $(CI_RESULTS)/layout_938.log $(CI_RESULTS)/layout_r2.log
	python3 scripts/ci_summary.py $(CI_RESULTS)

ci-model:
	python3 model/test_model.py && touch $(CI_RESULTS)/model.pass || touch $(CI_RESULTS)/model.fail

ci-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_FUNCTION_DIR) \
	  && touch $(CI_RESULTS)/function.pass || touch $(CI_RESULTS)/function.fail

# The bench of release 1.1 on the patched RTL, model and cases, which the
# ci goal makes first. The grade's steps make them too when they are
# out of date, so this step does not, to keep the two from racing.
CI_FUNCTION_ECO_DIR = build/ci_function_eco

ci-function-eco:
	test -f $(ECO_SRC)/sources.done \
	  && signoff run signoff/$(DESIGN_NAME)_eco.toml --only lock,design,bench -j 6 --out $(CI_FUNCTION_ECO_DIR) \
	  && touch $(CI_RESULTS)/function_eco.pass || touch $(CI_RESULTS)/function_eco.fail

# The bench of release 2.0 on its patched RTL, which the ci goal makes
# first, and the equivalence of its RTL with release 1.1's by module.
CI_FUNCTION_R2_DIR = build/ci_function_r2

ci-function-r2:
	test -f $(R2_SRC)/sources.done \
	  && signoff run signoff/$(DESIGN_NAME)_r2.toml --only lock,design,bench -j 6 --out $(CI_FUNCTION_R2_DIR) \
	  && touch $(CI_RESULTS)/function_r2.pass || touch $(CI_RESULTS)/function_r2.fail
	$(MAKE) --no-print-directory r2-rtl-equiv \
	  && touch $(CI_RESULTS)/rtl_equiv_r2.pass || touch $(CI_RESULTS)/rtl_equiv_r2.fail

# The bench of release 2.1 on its patched RTL, model and cases, which the
# ci goal makes first, and its extra run of resets at DECODE status
# beats, which sign-off's bench check leaves to coverage and mutants.
CI_FUNCTION_R21_DIR = build/ci_function_r21

ci-function-r21:
	test -f $(R21_SRC)/sources.done \
	  && signoff run signoff/$(DESIGN_NAME)_r21.toml --only lock,design,bench -j 6 --out $(CI_FUNCTION_R21_DIR) \
	  && touch $(CI_RESULTS)/function_r21.pass || touch $(CI_RESULTS)/function_r21.fail
	$(MAKE) --no-print-directory r21-causes \
	  && touch $(CI_RESULTS)/causes_r21.pass || touch $(CI_RESULTS)/causes_r21.fail

ci-layout:
	$(MAKE) --no-print-directory ci-flow && touch $(CI_RESULTS)/layout.pass || touch $(CI_RESULTS)/layout.fail
	$(MAKE) --no-print-directory equiv && touch $(CI_RESULTS)/equiv.pass || touch $(CI_RESULTS)/equiv.fail

# The 938 grade's flow through placement, its early sign-off run and the
# equivalence of its placed netlist, with the same checks as release
# 1.0's. It reads the patched sources that the ci goal makes first.
ci-layout-938:
	$(MAKE) --no-print-directory g938-ci-flow && touch $(CI_RESULTS)/layout_938.pass || touch $(CI_RESULTS)/layout_938.fail
	$(MAKE) --no-print-directory g938-equiv && touch $(CI_RESULTS)/equiv_938.pass || touch $(CI_RESULTS)/equiv_938.fail

# Release 2.0's flow through placement with its spare cells, its early
# sign-off run and the equivalence of its placed netlist, with the same
# checks as release 1.0's.
ci-layout-r2:
	$(MAKE) --no-print-directory r2-ci-flow && touch $(CI_RESULTS)/layout_r2.pass || touch $(CI_RESULTS)/layout_r2.fail
	$(MAKE) --no-print-directory r2-equiv && touch $(CI_RESULTS)/equiv_r2.pass || touch $(CI_RESULTS)/equiv_r2.fail
