CHECKS := $(BUILD)/checks
include tools/sim.mk

# floorplan and scan targets of a placed level, against the flow's settings
# a bad input: make build/checks/bad/hop_port.def (BAD_ITEMS=pins for that
# item's fault alone), then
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

# the placed DEF, or that of BAD_STAGE, is read as it stands, never rebuilt
# from here
BAD_ITEMS ?= all
BAD_STAGE ?= place
$(CHECKS)/bad/%.def: $(CHECKS)/%/settings.txt checks/bad_floorplan.tcl FORCE
	@mkdir -p $(@D)
	FLOW_LIB_DIR=flow/lib FLOORPLAN_SETTINGS=$< FLOORPLAN_DEF=$(BUILD)/$*/$(BAD_STAGE).def BAD_DEF=$@ BAD_ITEMS="$(BAD_ITEMS)" \
	  $(PNR) checks/bad_floorplan.tcl > $(@:.def=.log) 2>&1

# control outputs after reset, in four states, from the top RTL; B0 names
# the patched copy as XSTATE_SOURCE
# a bad input: make build/checks/bad/hop_register_mgmt.sv, then
# make check-xstate XSTATE_REPLACE=build/checks/bad/hop_register_mgmt.sv
XSTATE := $(CHECKS)/xstate$(REVISION)
XSTATE_SOURCE ?= .
XSTATE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XSTATE_RTL = $(foreach file,$(addprefix $(XSTATE_SOURCE)/,$(shell sed -e '/^\#/d' $(XSTATE_SOURCE)/rtl/hop_retimer.f)) \
  $(wildcard $(XSTATE_SOURCE)/rtl/models/*.sv), \
  $(if $(filter $(notdir $(file)),$(notdir $(XSTATE_REPLACE))),$(XSTATE_REPLACE),$(file)))

.PHONY: check-xstate

check-xstate: $(if $(filter-out .,$(XSTATE_SOURCE)),$(XSTATE_SOURCE)/patched.stamp)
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


# own checks of the routed levels, on the final netlist and parasitics in a
# level's build folder; B0 names its own folders
ROUTED := $(CHECKS)/routed
PORT_FINAL ?= $(HOP_PORT)
TOP_FINAL ?= $(HOP_RETIMER)
PARTITION_COPIES := u_port_xm u_port_xp u_port_ym u_port_yp

.PHONY: check-scan-hop_port check-scan-hop_retimer check-timing-hop_port check-timing-hop_retimer
.PHONY: check-clocks-hop_port check-clocks-hop_retimer check-ir check-drc-hop_retimer check-final-floorplan-hop_port check-final-floorplan-hop_retimer

# $(1) runs into the log $(2) and sets status; a run that ends without a
# PASS or FAIL line has failed
define routed_check
$(1) > $(2) 2>&1; status=$$?; \
  grep -E '^((scan|timing|clocks|ir|floorplan)[ :]|  [a-z]|PASS |FAIL )' $(2); \
  grep -q -E '^(PASS|FAIL) ' $(2) || { tail -3 $(2); echo "FAIL $(3): stopped before the end, see $(2)"; status=1; }
endef

# scan shift through every chain of a level, in the simulator
# a bad input: make build/checks/routed/bad/hop_port.v, then
# make check-scan-hop_port SCAN_NETLIST=build/checks/routed/bad/hop_port.v
# The kit models each cell in its RVT flavour alone, so the other flavours
# are copies under their own names.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_CELLS := $(KIT_MODELS) $(foreach vt,L SL,$(addprefix $(ROUTED)/cells/$(vt)/,$(notdir $(KIT_MODELS))))
SCAN_MODELS = $(wildcard rtl/models/*.sv)
SCAN_FLOP := '^ *SDF[HL]x[0-9]+_ASAP7_75t_'

$(ROUTED)/cells/L/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(ROUTED)/cells/SL/%.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

check-scan-hop_port: SCAN_OUT = $(ROUTED)/$(notdir $(PORT_FINAL))
check-scan-hop_port: SCAN_LEVEL = $(or $(SCAN_NETLIST),$(PORT_FINAL)/final.v)
check-scan-hop_port: SCAN_BLOCK =
check-scan-hop_port: SCAN_DEFINES =
check-scan-hop_retimer: SCAN_OUT = $(ROUTED)/$(notdir $(TOP_FINAL))
check-scan-hop_retimer: SCAN_LEVEL = $(or $(SCAN_NETLIST),$(TOP_FINAL)/final.v)
check-scan-hop_retimer: SCAN_BLOCK = $(PORT_FINAL)/final.v
check-scan-hop_retimer: SCAN_DEFINES = +define+SCAN_TOP +define+SCAN_CHAINS=40

# the scan flops of the level and of every partition copy in it
check-scan-hop_port check-scan-hop_retimer: check-scan-%: $(SCAN_CELLS)
	@mkdir -p $(SCAN_OUT)
	@for netlist in $(SCAN_LEVEL) $(SCAN_BLOCK); do \
	  test -f $$netlist || { echo "FAIL scan $*: no netlist $$netlist"; exit 1; }; \
	done; \
	flops=$$(grep -c -E $(SCAN_FLOP) $(SCAN_LEVEL)); \
	if [ -n "$(SCAN_BLOCK)" ]; then \
	  copies=$$(grep -c -E '^ *hop_port ' $(SCAN_LEVEL)); \
	  flops=$$((flops + copies * $$(grep -c -E $(SCAN_FLOP) $(SCAN_BLOCK)))); \
	fi; \
	printf '%s\n' $(SCAN_DEFINES) +flops=$$flops $(SCAN_LEVEL) $(SCAN_BLOCK) $(SCAN_MODELS) checks/scan_shift_tb.sv \
	  > $(SCAN_OUT)/scan.f; \
	$(call routed_check,$(call simulate,$(SCAN_OUT)/scan.f,$(SCAN_CELLS),scan_shift_tb,1),$(SCAN_OUT)/scan.log,scan $*); \
	exit $$status

# the test enable of the first clock gate tied low, so that the registers
# behind it hold in shift mode
$(ROUTED)/bad/hop_port.v: $(HOP_PORT)/final.v
	@mkdir -p $(@D)
	awk '/^ *ICGx/ && !done {gate = 1} gate && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); gate = 0; done = 1} {print}' \
	  $< > $@

# flat timing of a level with the partition copies in it, at both corners
# in each mode, a corner a session, and the clock arrival at its port
# registers in functional mode
# a bad input: make build/checks/routed/bad/func.sdc, then
# make check-timing-hop_port TIMING_SDC=build/checks/routed/bad/func.sdc TIMING_MODES=func
# and: make build/checks/routed/bad/late_clock.v, then
# make check-clocks-hop_port FLAT_NETLIST=build/checks/routed/bad/late_clock.v
# With both corners in one session, the budgets of the level's own output
# ports read 25 ps harder than sign-off at the partition's crossbar outputs
# (run P18); timed a corner a session they agree with the flow's final
# report (P20, +11.6 ps against +11.8 ps).
TIMING_MODES ?= func shift

check-timing-hop_port check-clocks-hop_port: FLAT_OUT = $(ROUTED)/$(notdir $(PORT_FINAL))
check-timing-hop_port check-clocks-hop_port: FLAT_CONSTRAINTS = constraints/hop_port
check-timing-hop_port check-clocks-hop_port: export FLAT_TOP = hop_port
check-timing-hop_port check-clocks-hop_port: export FLAT_NETLISTS = $(or $(FLAT_NETLIST),$(PORT_FINAL)/final.v)
check-timing-hop_port check-clocks-hop_port: export FLAT_SPEF = $(PORT_FINAL)/final.spef
check-timing-hop_port check-clocks-hop_port: export FLAT_BLOCKS =
check-timing-hop_port check-clocks-hop_port: export FLAT_TYPICAL_CELLS =
check-timing-hop_port check-clocks-hop_port: export FLAT_SLOW_LIBS = $(call hop_port_setting,SLOW_LIB_FILES)
check-timing-hop_port check-clocks-hop_port: export FLAT_FAST_LIBS = $(call hop_port_setting,FAST_LIB_FILES)

# the partition's netlist stands in for its Liberty view, and its macros'
# views join the top's
check-timing-hop_retimer check-clocks-hop_retimer: FLAT_OUT = $(ROUTED)/$(notdir $(TOP_FINAL))
check-timing-hop_retimer check-clocks-hop_retimer: FLAT_CONSTRAINTS = constraints/hop_retimer
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_TOP = hop_retimer
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_NETLISTS = \
  $(or $(FLAT_NETLIST),$(TOP_FINAL)/final.v) $(PORT_FINAL)/final.v
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_SPEF = $(TOP_FINAL)/final.spef
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_BLOCKS = \
  $(foreach copy,$(PARTITION_COPIES),$(copy) $(PORT_FINAL)/final.spef)
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_TYPICAL_CELLS = fakeram7_256x32 fakeregfile_64x64
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_SLOW_LIBS = $(sort $(call hop_port_setting,SLOW_LIB_FILES) \
  $(filter-out $(call hop_retimer_setting,HOP_PORT_SLOW_LIB),$(call hop_retimer_setting,SLOW_LIB_FILES)))
check-timing-hop_retimer check-clocks-hop_retimer: export FLAT_FAST_LIBS = $(sort $(call hop_port_setting,FAST_LIB_FILES) \
  $(filter-out $(call hop_retimer_setting,HOP_PORT_FAST_LIB),$(call hop_retimer_setting,FAST_LIB_FILES)))

check-timing-hop_port check-timing-hop_retimer: check-timing-%:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for mode in $(TIMING_MODES); do for corner in slow fast; do \
	  export FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_SDC=$(or $(TIMING_SDC),$(FLAT_CONSTRAINTS)/$$mode.sdc); \
	  $(call routed_check,$(PNR) checks/flat_timing.tcl,$(FLAT_OUT)/timing_$${mode}_$$corner.log,timing $* $$mode $$corner); \
	  test $$status -eq 0 || failed=1; \
	done; done; \
	exit $$failed

# the period cut to 600 ps
$(ROUTED)/bad/func.sdc: constraints/hop_port/func.sdc
	@mkdir -p $(@D)
	sed -e 's/-period 709/-period 600/' $< > $@

check-clocks-hop_port check-clocks-hop_retimer: check-clocks-%:
	@mkdir -p $(FLAT_OUT)
	@export FLAT_MODE=func FLAT_SDC=$(FLAT_CONSTRAINTS)/func.sdc; \
	$(call routed_check,$(PNR) checks/port_clocks.tcl,$(FLAT_OUT)/clocks.log,clocks $*); \
	exit $$status

# one register of the tx strip clocked through four more buffers
$(ROUTED)/bad/late_clock.v: $(HOP_PORT)/final.v
	@mkdir -p $(@D)
	awk '/^ *SDFH.*u_egress\.g_out\[0\]\.bank\[0\]\$$/ {late = 1} \
	  late && /\.CLK\(/ {match($$0, /\.CLK\([^)]*\)/); clock = substr($$0, RSTART + 5, RLENGTH - 6); \
	    sub(/\.CLK\([^)]*\)/, ".CLK(late_clock_4)"); late = 0} \
	  /^endmodule/ && clock != "" {print " wire late_clock_1, late_clock_2, late_clock_3, late_clock_4;"; \
	    previous = clock; for (stage = 1; stage <= 4; stage++) { \
	      print " BUFx2_ASAP7_75t_R late_buffer_" stage " (.A(" previous "), .Y(late_clock_" stage "));"; \
	      previous = "late_clock_" stage}; clock = ""} \
	  {print}' $< > $@
	@grep -q late_buffer_4 $@ || { echo "no register u_egress.g_out[0].bank[0] in $<"; rm $@; exit 1; }

# static drop of the partition and the top together, per rail, from the
# sign-off command's runs at both levels
# a bad input: make build/checks/routed/bad/ir.json, then
# make check-ir IR_REPORTS="build/signoff/hop_port/report.json build/checks/routed/bad/ir.json"
IR_REPORTS ?= $(BUILD)/signoff/hop_port$(REVISION)/report.json $(BUILD)/signoff/hop_retimer$(REVISION)/report.json

check-ir:
	@mkdir -p $(ROUTED)
	@$(call routed_check,tclsh checks/ir_levels.tcl $(IR_REPORTS),$(ROUTED)/ir$(REVISION).log,ir); \
	exit $$status

# a partition's report as a top's, with a drop of 2.9% on every rail
IR_BAD_FROM ?= $(BUILD)/signoff/hop_port/report.json
$(ROUTED)/bad/ir.json: $(IR_BAD_FROM)
	@mkdir -p $(@D)
	sed -e 's/"name": *"hop_port"/"name": "bad_top"/' \
	  -e 's/\("text": *"\)[-0-9.e+]* %/\12.9 %/g' $< > $@

# markers of the top's DRC run on the memory macros inside the partition
# copies, which that run does not draw as their pins
# a bad input: make build/checks/routed/bad/drc_violations.txt, then
# make check-drc-hop_retimer DRC_VIOLATIONS=build/checks/routed/bad/drc_violations.txt
DRC_VIOLATIONS ?= $(BUILD)/signoff/hop_retimer$(REVISION)/drc/violations.txt
DRC_RULES ?= M4.W.3

check-drc-hop_retimer:
	@mkdir -p $(ROUTED)
	@export DRC_LEVEL=hop_retimer DRC_RULES=$(DRC_RULES) DRC_VIOLATIONS=$(DRC_VIOLATIONS) \
	  DRC_TOP_DEF=$(TOP_FINAL)/final.def DRC_PORT_ODB=$(PORT_FINAL)/final.odb; \
	$(call routed_check,$(PNR) checks/drc_nested.tcl,$(ROUTED)/drc$(REVISION).log,drc hop_retimer); \
	exit $$status

# one marker moved to the middle of the die, among the top's own cells
$(ROUTED)/bad/drc_violations.txt: $(DRC_VIOLATIONS)
	@mkdir -p $(@D)
	awk 'BEGIN {split("$(DRC_RULES)", rules, ",")} $$1 == rules[1] && !done {print $$1, 302.0, 212.0, 302.0, 212.1; done = 1} {print}' $< > $@

# the floorplan, scan, spare and threshold voltage targets held to the
# routed layout, after the clock tree and repair have added their cells
$(ROUTED)/%/settings.txt: FORCE
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$*/config.mk) \
	  WORK_HOME=$(abspath $(@D)/orfs) $(addprefix print-,$(FLOORPLAN_KEYS)) > $@ || \
	  { echo "FAIL floorplan $*: the flow's settings could not be read"; exit 1; }

check-final-floorplan-hop_port: FINAL_DEF = $(PORT_FINAL)/final.def
check-final-floorplan-hop_retimer: FINAL_DEF = $(TOP_FINAL)/final.def
# the final DEF has lost the routing blockages, so those of the A0 routed
# DEF, which the router kept to, stand in for them; B0 keeps A0's floorplan,
# and its ECO routes without them, so the check counts its wires there too
check-final-floorplan-hop_port: ROUTED_DEF = $(HOP_PORT)/route.def
check-final-floorplan-hop_retimer: ROUTED_DEF = $(HOP_RETIMER)/route.def
check-final-floorplan-hop_port check-final-floorplan-hop_retimer: check-final-floorplan-%: $(ROUTED)/%/settings.txt
	@test -f $(ROUTED_DEF) || { echo "FAIL floorplan $*: no routed DEF $(ROUTED_DEF)"; exit 1; }
	@export FLOW_LIB_DIR=flow/lib FLOORPLAN_SETTINGS=$< FLOORPLAN_DEF=$(FINAL_DEF); \
	export FLOORPLAN_ROUTED_BLOCKAGES="$$(sed -n '/^BLOCKAGES/,/^END BLOCKAGES/p' $(ROUTED_DEF) | grep -- '- LAYER')"; \
	$(call routed_check,$(PNR) checks/floorplan.tcl,$(ROUTED)/$*/floorplan$(REVISION).log,floorplan $*); \
	exit $$status
