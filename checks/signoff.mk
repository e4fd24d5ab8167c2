# Sign-off of every level: each layout is built to GDS, the sign-off command
# runs on every configuration, one at a time, and then the own checks of
# the routed levels. Every step runs, its log goes to build/checks/routed/steps,
# and the target fails unless every level gives SIGNOFF PASS and every own
# check passes; rows of signoff/pending excuse nothing here.

SIGNOFF ?= signoff
SIGNOFF_STEPS := $(ROUTED)/steps

# layouts, the partition's views ahead of the top that reads them
SIGNOFF_BUILD ?= gds-hop_port views-hop_port gds-hop_retimer

# B0 is made by the ECO scripts from the A0 databases, into folders of its
# own
HOP_PORT_B0 ?= $(BUILD)/hop_port_b0
HOP_RETIMER_B0 ?= $(BUILD)/hop_retimer_b0
SIGNOFF_B0_BUILD ?= gds-hop_port_b0 gds-hop_retimer_b0

# the hand-off views of both revisions, from the layouts above
SIGNOFF_HANDOFF ?= handoff

# the partition's configurations sort ahead of the top's, whose levels
# check needs their runs
SIGNOFF_CONFIGS ?= $(filter-out %.limits.toml,$(sort $(wildcard signoff/*.toml)))

# own checks, each run on A0 and again on B0's RTL and layouts
SIGNOFF_CHECKS ?= check-xstate check-scan-hop_port check-scan-hop_retimer check-timing-hop_port check-timing-hop_retimer \
  check-clocks-hop_port check-clocks-hop_retimer check-ir check-drc-hop_retimer check-final-floorplan-hop_port check-final-floorplan-hop_retimer
SIGNOFF_B0_CHECKS ?= $(SIGNOFF_CHECKS)
SIGNOFF_B0_VARIABLES := PORT_FINAL=$(HOP_PORT_B0) TOP_FINAL=$(HOP_RETIMER_B0) REVISION=_b0 XSTATE_SOURCE=$(B0_SOURCE)

.PHONY: signoff

# one step: $(1) its name, $(2) the command; the step's verdict is its exit
# status, and for the sign-off command its last line
define signoff_step
	start=$$(date +%s); \
	if $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then verdict=passed; else verdict=FAILED; fi; \
	case "$(1)" in signoff-*) \
	  tail -1 $(SIGNOFF_STEPS)/$(1).log | grep -q '^SIGNOFF PASS' || verdict=FAILED; \
	  tail -1 $(SIGNOFF_STEPS)/$(1).log;; esac; \
	if [ $$verdict = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); \
	  tail -5 $(SIGNOFF_STEPS)/$(1).log; fi; \
	echo "signoff: $(1) $$verdict in $$(( $$(date +%s) - start )) s";
endef

signoff:
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@passed=0; failed=0; \
	$(foreach target,$(SIGNOFF_BUILD) $(SIGNOFF_B0_BUILD) $(SIGNOFF_HANDOFF), \
	  $(call signoff_step,$(target),$(MAKE) --no-print-directory $(target))) \
	$(foreach config,$(SIGNOFF_CONFIGS), \
	  $(call signoff_step,signoff-$(basename $(notdir $(config))),$(SIGNOFF) run $(config))) \
	$(foreach check,$(SIGNOFF_CHECKS), \
	  $(call signoff_step,$(check),$(MAKE) --no-print-directory $(check))) \
	$(foreach check,$(SIGNOFF_B0_CHECKS), \
	  $(call signoff_step,b0-$(check),$(MAKE) --no-print-directory $(check) $(SIGNOFF_B0_VARIABLES))) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
