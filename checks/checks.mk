CHECKS := $(BUILD)/checks
include tools/sim.mk

# floorplan and scan targets of a placed level, against the flow's settings
# a bad input: make build/checks/bad/hop_port.def, then
# make check-floorplan-hop_port FLOORPLAN_DEF=build/checks/bad/hop_port.def
FLOORPLAN_KEYS := TECH_LEF SC_LEF ADDITIONAL_LEFS MAX_ROUTING_LAYER CORE_AREA

.PHONY: check-floorplan-hop_port check-floorplan-hop_retimer

$(CHECKS)/%/settings.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$*/config.mk) \
	  WORK_HOME=$(abspath $(@D)/orfs) $(addprefix print-,$(FLOORPLAN_KEYS)) > $@ || \
	  { echo "FAIL floorplan $*: the flow's settings could not be read"; exit 1; }

check-floorplan-hop_port check-floorplan-hop_retimer: check-floorplan-%: $(CHECKS)/%/settings.txt
	@FLOW_LIB_DIR=flow/lib FLOORPLAN_SETTINGS=$< FLOORPLAN_DEF=$(or $(FLOORPLAN_DEF),$(BUILD)/$*/place.def) \
	  $(PNR) checks/floorplan.tcl > $(CHECKS)/$*/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(floorplan |  [a-z]|PASS |FAIL )' $(CHECKS)/$*/floorplan.log; \
	  grep -q -E '^(PASS|FAIL) ' $(CHECKS)/$*/floorplan.log || \
	    { tail -2 $(CHECKS)/$*/floorplan.log; echo "FAIL floorplan $*: stopped before the end, see $(CHECKS)/$*/floorplan.log"; status=1; }; \
	  exit $$status

# the placed DEF is read as it stands, never rebuilt from here
$(CHECKS)/bad/%.def: $(CHECKS)/%/settings.txt checks/bad_floorplan.tcl FORCE
	@mkdir -p $(@D)
	FLOW_LIB_DIR=flow/lib FLOORPLAN_SETTINGS=$< FLOORPLAN_DEF=$(BUILD)/$*/place.def BAD_DEF=$@ \
	  $(PNR) checks/bad_floorplan.tcl > $(@:.def=.log) 2>&1

# control outputs after reset, in four states, from the top RTL
# a bad input: make build/checks/bad/hop_register_mgmt.sv, then
# make check-xstate XSTATE_REPLACE=build/checks/bad/hop_register_mgmt.sv
XSTATE := $(CHECKS)/xstate
XSTATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XSTATE_RTL = $(foreach file,$(shell sed -e '/^\#/d' rtl/hop_retimer.f) $(wildcard rtl/models/*.sv), \
  $(if $(filter $(notdir $(file)),$(notdir $(XSTATE_REPLACE))),$(XSTATE_REPLACE),$(file)))

.PHONY: check-xstate

check-xstate:
	@mkdir -p $(XSTATE)
	@printf '%s\n' $(XSTATE_RTL) checks/xstate_tb.sv > $(XSTATE)/files.f
	@$(call simulate,$(XSTATE)/files.f,$(XSTATE_CELLS),xstate_tb,1) > $(XSTATE)/sim.log 2>&1; status=$$?; \
	  grep -E '^(xstate:|PASS |FAIL )' $(XSTATE)/sim.log; \
	  grep -q -E '^(PASS|FAIL) ' $(XSTATE)/sim.log || \
	    { tail -5 $(XSTATE)/sim.log; echo "FAIL xstate: the simulation stopped before the end, see $(XSTATE)/sim.log"; status=1; }; \
	  exit $$status

# the acknowledge of the register port left without its reset
$(CHECKS)/bad/hop_register_mgmt.sv: rtl/top/hop_register_mgmt.sv
	@mkdir -p $(@D)
	sed -e '0,/reg_ack <= 1.b0;/{//d}' $< > $@
