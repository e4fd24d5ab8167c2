# B0 is a metal-only stepping of A0: its RTL is the A0 RTL with the patches
# of eco/ applied to a copy under the build folder, and its layouts are made
# by the ECO scripts of flow/eco from the A0 databases, which stay as built

HOP_PORT_B0 ?= $(BUILD)/hop_port_b0
HOP_RETIMER_B0 ?= $(BUILD)/hop_retimer_b0
B0_SOURCE := $(BUILD)/b0
B0_PATCHES := eco/b0_trim.patch eco/b0_ledger_sat.patch $(wildcard eco/b0_bench.patch)

.PHONY: rtl-b0 synth-hop_port_b0 gds-hop_port_b0 views-hop_port_b0

# a layout of B0: $(1) the A0 folder, $(2) the B0 folder, $(3) the B0
# results of the flow, $(4) its command line, $(5) the ECO script; the ECO
# writes the routed database, and the flow's own final steps extract it and
# write the netlist and DEF
define eco_layout
	@mkdir -p $(3)
	cp $(1)/final.odb $(3)/a0_final.odb
	cp $(1)/final.sdc $(3)/a0_final.sdc
	cp $(1)/final.sdc $(3)/5_route.sdc
	rm -f $(3)/5_route.odb
	/usr/bin/time -f 'eco: %e s, %M kB' $(4) run RUN_SCRIPT=$(abspath $(5)) \
	  RUN_LOG_NAME_STEM=eco ECO_START_ODB=a0_final.odb ECO_START_SDC=a0_final.sdc \
	  ECO_START_SPEF=$(abspath $(1)/final.spef) > $(2)/eco.log 2>&1
	@grep -e '^eco:' -e '^worst slack' -e '^tns' $(2)/eco.log
	@test -f $(3)/5_route.odb || { grep -e ERROR -e Error $(2)/eco.log; exit 1; }
	/usr/bin/time -f 'final: %e s, %M kB' $(4) do-finish > $(2)/finish.log 2>&1
	cp $(3)/6_final.odb $(2)/final.odb
	for kind in def v sdc spef; do cp $(3)/6_final.$$kind $(2)/final.$$kind; done
	cp $(3)/eco_registers.tsv $(2)/registers.tsv
endef

# patched sources
# every patch must apply to the A0 sources alone, and all of them together
# to the copy
rtl-b0: $(B0_SOURCE)/patched.stamp

$(B0_SOURCE)/patched.stamp: $(B0_PATCHES) $(shell find rtl tb -type f)
	for patch in $(B0_PATCHES); do \
	  patch --dry-run --batch --silent -p1 < $$patch || { echo "b0: $$patch does not apply alone"; exit 1; }; done
	rm -rf $(B0_SOURCE)
	mkdir -p $(B0_SOURCE)
	cp -r rtl tb $(B0_SOURCE)/
	for patch in $(B0_PATCHES); do \
	  patch --batch --silent -p1 -d $(B0_SOURCE) < $$patch || { echo "b0: $$patch does not apply with the others"; exit 1; }; done
	touch $@

# hop_port
HOP_PORT_B0_JSON := designs/hop_port_b0.json
HOP_PORT_B0_RTL := $(call json_list,$(HOP_PORT_B0_JSON),files)
HOP_PORT_B0_RESULTS := $(HOP_PORT_B0)/orfs/results/asap7/hop_port/base
HOP_PORT_B0_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(HOP_PORT_CONFIG)) WORK_HOME=$(abspath $(HOP_PORT_B0)/orfs) \
  SDC_FILE=$(abspath $(HOP_PORT_SDC))

# the patched RTL synthesized as A0 was, for the equivalence check and as
# the reference of the hand-mapped change
synth-hop_port_b0: $(HOP_PORT_B0)/synth.v

$(HOP_PORT_B0)/synth/hop_port.v: $(HOP_PORT_B0_RTL) $(HOP_PORT_SDC) $(HOP_PORT_CONFIG) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' $(HOP_PORT_B0_RTL) > $(@D)/files.f
	SYNTH_OUT=$(@D) SYNTH_TOP=hop_port SYNTH_FILE_LIST=$(@D)/files.f SYNTH_SDC=$(HOP_PORT_SDC) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(call hop_port_setting,SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(call hop_port_setting,TECH_LEF) $(call hop_port_setting,SC_LEF) $(call hop_port_setting,ADDITIONAL_LEFS)" \
	SYNTH_RC="$(call hop_port_setting,SET_RC_TCL)" \
	SYNTH_DONT_USE="$(call hop_port_setting,DONT_USE_CELLS)" \
	/usr/bin/time -f 'synthesis: %e s, %M kB' $(call synthesize,$(@D))

$(HOP_PORT_B0)/synth.v: $(HOP_PORT_B0)/synth/hop_port.v
	$(call copy_if_changed,$<,$@)

# the change on the A0 database, routed, then extracted and streamed by
# the flow's own final steps
gds-hop_port_b0: $(HOP_PORT_B0)/final.gds $(HOP_PORT_B0)/final.def $(HOP_PORT_B0)/synth.v \
  $(HOP_PORT_B0)/reports/final.txt

$(HOP_PORT_B0)/final.odb: $(HOP_PORT)/final.odb $(HOP_PORT)/final.sdc $(HOP_PORT)/final.spef \
  flow/eco/eco.tcl flow/eco/hop_port_b0.tcl
	$(call eco_layout,$(HOP_PORT),$(HOP_PORT_B0),$(HOP_PORT_B0_RESULTS),$(HOP_PORT_B0_FLOW),flow/eco/hop_port_b0.tcl)

$(HOP_PORT_B0)/final.def $(HOP_PORT_B0)/final.v $(HOP_PORT_B0)/final.sdc $(HOP_PORT_B0)/final.spef \
  $(HOP_PORT_B0)/registers.tsv: $(HOP_PORT_B0)/final.odb ;

$(HOP_PORT_B0)/final.gds: $(HOP_PORT_B0)/final.odb
	/usr/bin/time -f 'stream: %e s, %M kB' $(HOP_PORT_B0_FLOW) do-gds > $(HOP_PORT_B0)/stream.log 2>&1
	cp $(HOP_PORT_B0_RESULTS)/6_final.gds $@

$(HOP_PORT_B0)/reports/final.txt: $(HOP_PORT_B0)/final.odb
	@mkdir -p $(@D)
	$(HOP_PORT_B0_FLOW) run RUN_SCRIPT=$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_final \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_CLOCKED=1 STAGE_PARASITICS=extraction > $@ 2>&1
	@grep -e '^worst slack' -e '^tns' $@

# views for the B0 top, made as the A0 views are, each corner in a session
# of its own
HOP_PORT_B0_VIEWS := $(HOP_PORT_B0)/views
views-hop_port_b0: $(HOP_PORT_B0_VIEWS)/hop_port.lef $(foreach corner,slow typical fast,$(HOP_PORT_B0_VIEWS)/hop_port_$(corner).lib)

$(HOP_PORT_B0_VIEWS)/hop_port.sdc: $(HOP_PORT_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(HOP_PORT_B0_VIEWS)/hop_port_%.lib: $(HOP_PORT_B0)/final.odb $(HOP_PORT_B0)/final.spef $(HOP_PORT_B0_VIEWS)/hop_port.sdc flow/views/timing_views.tcl
	$(HOP_PORT_B0_FLOW) run RUN_SCRIPT=$(abspath flow/views/timing_views.tcl) RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* TYPICAL_LIB_FILES="$(HOP_PORT_TYPICAL_LIBS)" \
	  VIEW_DB=$(abspath $(HOP_PORT_B0)/final.odb) VIEW_SPEF=$(abspath $(HOP_PORT_B0)/final.spef) \
	  VIEW_SDC=$(abspath $(HOP_PORT_B0_VIEWS)/hop_port.sdc) VIEW_DIR=$(abspath $(@D)) > $(@:.lib=.log) 2>&1
	@test -f $@

$(HOP_PORT_B0_VIEWS)/hop_port.lef: $(HOP_PORT_B0_VIEWS)/hop_port_slow.lib ;

# hop_retimer
HOP_RETIMER_B0_JSON := designs/hop_retimer_b0.json
HOP_RETIMER_B0_RTL := $(call json_list,$(HOP_RETIMER_B0_JSON),files)
HOP_RETIMER_B0_RESULTS := $(HOP_RETIMER_B0)/orfs/results/asap7/hop_retimer/base
HOP_RETIMER_B0_ABSTRACT := $(addprefix $(HOP_PORT_B0_VIEWS)/,hop_port.lef hop_port_slow.lib hop_port_typical.lib \
  hop_port_fast.lib)
HOP_RETIMER_B0_FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(HOP_RETIMER_CONFIG)) WORK_HOME=$(abspath $(HOP_RETIMER_B0)/orfs) \
  SDC_FILE=$(abspath $(HOP_RETIMER_SDC)) \
  HOP_PORT_LEF=$(abspath $(HOP_PORT_B0_VIEWS)/hop_port.lef) \
  HOP_PORT_SLOW_LIB=$(abspath $(HOP_PORT_B0_VIEWS)/hop_port_slow.lib) \
  HOP_PORT_FAST_LIB=$(abspath $(HOP_PORT_B0_VIEWS)/hop_port_fast.lib) \
  ADDITIONAL_GDS=$(abspath $(HOP_PORT_B0)/final.gds)
hop_retimer_b0_setting = $(shell $(HOP_RETIMER_B0_FLOW) -s print-$(1) | sed 's/^$(1): //')

.PHONY: synth-hop_retimer_b0 gds-hop_retimer_b0

$(sort $(HOP_PORT_B0_RTL) $(HOP_RETIMER_B0_RTL)): $(B0_SOURCE)/patched.stamp ;

synth-hop_retimer_b0: $(HOP_RETIMER_B0)/synth.v

$(HOP_RETIMER_B0)/synth/hop_retimer.v: $(HOP_RETIMER_B0_RTL) $(HOP_RETIMER_SDC) $(HOP_RETIMER_CONFIG) \
  $(HOP_RETIMER_B0_ABSTRACT) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' $(HOP_RETIMER_B0_RTL) > $(@D)/files.f
	SYNTH_OUT=$(@D) SYNTH_TOP=hop_retimer SYNTH_FILE_LIST=$(@D)/files.f SYNTH_SDC=$(HOP_RETIMER_SDC) \
	SYNTH_THREADS=$(NUM_CORES) \
	SYNTH_LIBS="$(call hop_retimer_b0_setting,SLOW_LIB_FILES)" \
	SYNTH_LEFS="$(call hop_retimer_b0_setting,TECH_LEF) $(call hop_retimer_b0_setting,SC_LEF) $(call hop_retimer_b0_setting,ADDITIONAL_LEFS)" \
	SYNTH_RC="$(call hop_retimer_b0_setting,SET_RC_TCL)" \
	SYNTH_DONT_USE="$(call hop_retimer_b0_setting,DONT_USE_CELLS)" \
	/usr/bin/time -f 'synthesis: %e s, %M kB' $(call synthesize,$(@D))

$(HOP_RETIMER_B0)/synth.v: $(HOP_RETIMER_B0)/synth/hop_retimer.v
	$(call copy_if_changed,$<,$@)

gds-hop_retimer_b0: $(HOP_RETIMER_B0)/final.gds $(HOP_RETIMER_B0)/final.def $(HOP_RETIMER_B0)/synth.v \
  $(HOP_RETIMER_B0)/reports/final.txt

$(HOP_RETIMER_B0)/final.odb: $(HOP_RETIMER)/final.odb $(HOP_RETIMER)/final.sdc $(HOP_RETIMER)/final.spef \
  $(HOP_RETIMER_B0_ABSTRACT) flow/eco/eco.tcl flow/eco/hop_retimer_b0.tcl
	$(call eco_layout,$(HOP_RETIMER),$(HOP_RETIMER_B0),$(HOP_RETIMER_B0_RESULTS),$(HOP_RETIMER_B0_FLOW),flow/eco/hop_retimer_b0.tcl)

$(HOP_RETIMER_B0)/final.def $(HOP_RETIMER_B0)/final.v $(HOP_RETIMER_B0)/final.sdc $(HOP_RETIMER_B0)/final.spef \
  $(HOP_RETIMER_B0)/registers.tsv: $(HOP_RETIMER_B0)/final.odb ;

# the B0 partition's layout is merged into the top's GDS
$(HOP_RETIMER_B0)/final.gds: $(HOP_RETIMER_B0)/final.odb $(HOP_PORT_B0)/final.gds
	/usr/bin/time -f 'stream: %e s, %M kB' $(HOP_RETIMER_B0_FLOW) do-gds > $(HOP_RETIMER_B0)/stream.log 2>&1
	cp $(HOP_RETIMER_B0_RESULTS)/6_final.gds $@

$(HOP_RETIMER_B0)/reports/final.txt: $(HOP_RETIMER_B0)/final.odb
	@mkdir -p $(@D)
	$(HOP_RETIMER_B0_FLOW) run RUN_SCRIPT=$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_final \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_CLOCKED=1 STAGE_PARASITICS=extraction > $@ 2>&1
	@grep -e '^worst slack' -e '^tns' $@
