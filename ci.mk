# continuous integration: every step runs, its log goes to build/ci, and the
# summary line counts the steps that passed and failed. A failing own check
# counts as passed only while it reached its own verdict, that verdict names
# exactly the items that fail, and each of them has its own row
# ci-STEP/ITEM in signoff/pending with the figure measured now; the
# sign-off command reads its own rows there itself.

CI_OUT := $(BUILD)/ci

# two lanes run side by side: the bench and mutant runs, and the layouts with
# the checks that read them, one step after another in each
CI_FUNCTION_STEPS ?= function-hop_retimer function-hop_port
CI_LAYOUT_STEPS ?= flow-hop_port early-hop_port equiv-hop_port floorplan-hop_port \
  flow-hop_retimer early-hop_retimer equiv-hop_retimer floorplan-hop_retimer

SIGNOFF := signoff

.PHONY: ci

# the steps are pattern rules, which make never applies to a phony target, so
# they stay off .PHONY and FORCE makes each run every time

# one step of a lane: its verdict goes to a file of its own
define ci_lane
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	    verdict=passed; \
	  elif tclsh checks/listed.tcl ci-$$step $(CI_OUT)/$$step.log signoff/pending > $(CI_OUT)/$$step.listed 2>&1; then \
	    verdict="failed as listed in signoff/pending"; \
	  else \
	    verdict=FAILED; \
	  fi; \
	  echo "ci: $$step $$verdict in $$(( $$(date +%s) - start )) s" > $(CI_OUT)/$$step.verdict; \
	  cat $(CI_OUT)/$$step.verdict; \
	done
endef

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@{ $(call ci_lane,$(CI_FUNCTION_STEPS)); } & \
	{ $(call ci_lane,$(CI_LAYOUT_STEPS)); }; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_LAYOUT_STEPS); do \
	  if grep -q " passed in \| failed as listed " $(CI_OUT)/$$step.verdict 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	    grep -q " failed as listed " $(CI_OUT)/$$step.verdict && cat $(CI_OUT)/$$step.listed; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "ci: $$step FAILED"; tail -25 $(CI_OUT)/$$step.log; cat $(CI_OUT)/$$step.listed 2>/dev/null; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# function: sources, bench, mutants and coverage
ci-function-%: FORCE
	$(SIGNOFF) run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/function-$*

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

# the flow at full size, as far as each level goes
ci-flow-hop_port: route-hop_port
	@true
ci-flow-hop_retimer: route-hop_retimer
	@true

# constraints and taps on the placed layout
ci-early-%: $(BUILD)/%/place.def FORCE
	$(SIGNOFF) run signoff/$*.toml --early $< --out $(CI_OUT)/early-$*

ci-equiv-%: FORCE
	$(MAKE) --no-print-directory equiv-$*

ci-floorplan-%: $(BUILD)/%/place.def FORCE
	$(MAKE) --no-print-directory check-floorplan-$*

# a bad input: the partition's floorplan check with its tool ended after the
# first item, then
# tclsh checks/listed.tcl ci-floorplan-hop_port build/checks/bad/ci-floorplan-hop_port.log signoff/pending
# The tool is ended by a watch on its log, so a check that ends first gives
# no bad log.
$(CHECKS)/bad/ci-floorplan-hop_port.log: $(BUILD)/hop_port/place.def FORCE
	@mkdir -p $(@D)
	@rm -f $(CHECKS)/hop_port/floorplan.log
	@$(MAKE) --no-print-directory check-floorplan-hop_port > $@ 2>&1 & \
	check=$$!; \
	until grep -q '^  utilization ' $(CHECKS)/hop_port/floorplan.log 2>/dev/null || ! kill -0 $$check 2>/dev/null; do sleep 0.01; done; \
	tool=$$(pgrep -s 0 -x -f '$(PNR) checks/floorplan.tcl'); \
	test -n "$$tool" && kill -KILL $$tool; \
	wait; \
	if grep -q -E '^(PASS|FAIL) ' $(CHECKS)/hop_port/floorplan.log || ! grep -q '^  utilization ' $@; then \
	  echo "the check was not stopped between its first item and its verdict"; rm $@; exit 1; \
	fi
