export NUM_CORES := 8
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/stages.mk
-include model/model.mk

.DEFAULT_GOAL := all

BUILD := build

.PHONY: FORCE
FORCE:

# a stamp holds the sums of a stage's inputs and changes only with them, so
# a stage runs again when the content of its inputs changes, not their dates
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

# hop_port
HOP_PORT := $(BUILD)/hop_port
HOP_PORT_CONFIG := flow/hop_port/config.mk
HOP_PORT_JSON ?= $(firstword $(wildcard designs/hop_port.json) design.json)
HOP_PORT_RTL ?= $(or $(call json_list,$(HOP_PORT_JSON),files),$(shell sed -e '/^\#/d' rtl/hop_port.f 2>/dev/null))
HOP_PORT_INC ?= $(call json_list,$(HOP_PORT_JSON),inc)
HOP_PORT_SDC ?= constraints/hop_port/func.sdc
HOP_PORT_RESULTS := $(HOP_PORT)/orfs/results/asap7/hop_port/base
HOP_PORT_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(HOP_PORT_CONFIG)) WORK_HOME=$(abspath $(HOP_PORT)/orfs) \
  SDC_FILE=$(abspath $(HOP_PORT_SDC))
hop_port_setting = $(shell $(HOP_PORT_FLOW) -s print-$(1) | sed 's/^$(1): //')

.PHONY: synth-hop_port floorplan-hop_port place-hop_port check-cuts-hop_port
.PHONY: cts-hop_port route-hop_port gds-hop_port views-hop_port

synth-hop_port: $(HOP_PORT)/synth.v
floorplan-hop_port: $(HOP_PORT)/floorplan.def $(HOP_PORT)/floorplan.png $(HOP_PORT)/reports/floorplan_cuts.txt
place-hop_port: floorplan-hop_port $(HOP_PORT)/global_place.def $(HOP_PORT)/place.def $(HOP_PORT)/place.png \
  $(HOP_PORT)/reports/place_cuts.txt $(HOP_PORT)/reports/global_place.txt $(HOP_PORT)/reports/place.txt

$(HOP_PORT)/synth.stamp: FORCE
	@test -n "$(HOP_PORT_RTL)" || { echo "hop_port: no RTL files in $(HOP_PORT_JSON)"; exit 1; }
	$(call write_stamp,$(HOP_PORT_RTL) $(HOP_PORT_SDC) $(HOP_PORT_CONFIG) tools/synth.tcl tools/tools.mk,$(HOP_PORT_INC))

$(HOP_PORT)/synth/hop_port.v: $(HOP_PORT)/synth.stamp
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix +incdir+,$(HOP_PORT_INC)) $(HOP_PORT_RTL) > $(@D)/files.f
	SYNTH_OUT=$(@D) SYNTH_TOP=hop_port SYNTH_FILE_LIST=$(@D)/files.f SYNTH_SDC=$(HOP_PORT_SDC) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(call hop_port_setting,SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(call hop_port_setting,TECH_LEF) $(call hop_port_setting,SC_LEF) $(call hop_port_setting,ADDITIONAL_LEFS)" \
	SYNTH_RC="$(call hop_port_setting,SET_RC_TCL)" \
	SYNTH_DONT_USE="$(call hop_port_setting,DONT_USE_CELLS)" \
	/usr/bin/time -f 'synthesis: %e s, %M kB' $(call synthesize,$(@D))
	@grep -h 'FLOW-040' $(@D)/synth.log

$(HOP_PORT)/synth.v: $(HOP_PORT)/synth/hop_port.v
	$(call copy_if_changed,$<,$@)

$(HOP_PORT)/floorplan.stamp: FORCE
	$(call write_stamp,$(HOP_PORT_SDC) $(HOP_PORT_CONFIG) flow/hop_port/floorplan.tcl \
	  flow/hop_port/pdn.tcl flow/hop_port/pins.tcl flow/hop_port/scan.tcl flow/lib/*.tcl tools/tools.mk)

$(HOP_PORT)/floorplan.odb: $(HOP_PORT)/synth.v $(HOP_PORT)/floorplan.stamp
	@mkdir -p $(HOP_PORT_RESULTS)
	$(call copy_if_changed,$(HOP_PORT)/synth.v,$(HOP_PORT_RESULTS)/1_2_yosys.v)
	$(call copy_if_changed,$(HOP_PORT_SDC),$(HOP_PORT_RESULTS)/1_2_yosys.sdc)
	/usr/bin/time -f 'floorplan: %e s, %M kB' $(HOP_PORT_FLOW) do-1_synth do-floorplan
	cp $(HOP_PORT_RESULTS)/2_floorplan.odb $@

$(HOP_PORT)/place.stamp: FORCE
	$(call write_stamp,$(HOP_PORT_CONFIG) flow/hop_port/stitch.tcl flow/lib/*.tcl tools/tools.mk)

$(HOP_PORT)/place.odb: $(HOP_PORT)/floorplan.odb $(HOP_PORT)/place.stamp
	/usr/bin/time -f 'placement: %e s, %M kB' $(HOP_PORT_FLOW) do-place
	cp $(HOP_PORT_RESULTS)/3_3_place_gp.odb $(HOP_PORT)/global_place.odb
	cp $(HOP_PORT_RESULTS)/3_place.odb $@

$(HOP_PORT)/global_place.odb: $(HOP_PORT)/place.odb

$(eval $(call late_stages,hop_port,HOP_PORT))

# views for the top, each corner in a session of its own, from constraints
# without the driving cells, which the timing model would count into every arc
HOP_PORT_VIEWS := $(HOP_PORT)/views
HOP_PORT_TYPICAL_LIBS = $(call hop_port_setting,TC_NLDM_LIB_FILES) $(call hop_port_setting,ADDITIONAL_LIBS)
views-hop_port: $(HOP_PORT_VIEWS)/hop_port.lef $(foreach corner,slow typical fast,$(HOP_PORT_VIEWS)/hop_port_$(corner).lib) \
  $(foreach corner,slow fast,$(HOP_PORT_VIEWS)/hop_port_clock_$(corner).txt)

$(HOP_PORT_VIEWS)/hop_port.sdc: $(HOP_PORT_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(HOP_PORT_VIEWS)/hop_port_%.lib: $(HOP_PORT)/final.odb $(HOP_PORT)/final.spef $(HOP_PORT_VIEWS)/hop_port.sdc flow/views/timing_views.tcl
	$(HOP_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/views/timing_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* TYPICAL_LIB_FILES="$(HOP_PORT_TYPICAL_LIBS)" \
	  VIEW_DB=$(abspath $(HOP_PORT)/final.odb) VIEW_SPEF=$(abspath $(HOP_PORT)/final.spef) \
	  VIEW_SDC=$(abspath $(HOP_PORT_VIEWS)/hop_port.sdc) VIEW_DIR=$(abspath $(@D)) > $(@:.lib=.log) 2>&1

$(HOP_PORT_VIEWS)/hop_port.lef: $(HOP_PORT_VIEWS)/hop_port_slow.lib ;

# mean clock arrival of the partition's registers from its clock pin, for
# the top's balance of the partition clock pins
$(HOP_PORT_VIEWS)/hop_port_clock_%.txt: $(HOP_PORT)/final.odb $(HOP_PORT_VIEWS)/hop_port.sdc flow/hop_port/clock_mean.tcl
	$(HOP_PORT_FLOW) run RUN_SCRIPT=$(abspath flow/hop_port/clock_mean.tcl) RUN_LOG_NAME_STEM=clock_mean_$* \
	  CORNERS=$* VIEW_SDC=$(abspath $(HOP_PORT_VIEWS)/hop_port.sdc) \
	  VIEW_CLOCK_FILE=$(abspath $@) > $(@:.txt=.log) 2>&1
	@cat $@

# east-west tracks at every vertical cut, against the wires that cross it
$(HOP_PORT)/reports/%_cuts.txt: $(HOP_PORT)/%.odb flow/hop_port/cuts.tcl
	@mkdir -p $(@D)
	-CUTS_REPORT=$@ FLOW_LIB_DIR=flow/lib $(PNR) -db $< flow/hop_port/cuts.tcl > $(@:.txt=.log) 2>&1
	@tail -1 $@

check-cuts-hop_port: $(HOP_PORT)/place.odb
	CUTS_REPORT=$(HOP_PORT)/reports/check_cuts.txt FLOW_LIB_DIR=flow/lib $(PNR) -db $< flow/hop_port/cuts.tcl

# the top, equivalence, own checks and continuous integration
include flow/hop_retimer/hop_retimer.mk
include eco/eco.mk
include flow/views/views.mk
include tools/equiv.mk
include checks/checks.mk
include ci.mk
include checks/signoff.mk

.PHONY: all
all: gds-hop_port views-hop_port gds-hop_retimer views-hop_retimer
