# hand-off views of the top in each revision: Liberty for each corner, each
# in a session of its own, and the abstract, from the functional constraints
# without the driving cells, which the timing model would count into every
# arc; and the constraints of both modes with the reference pins that the
# routed layout gives them
HANDOFF := $(BUILD)/handoff
HOP_RETIMER_MODES := func shift
HOP_RETIMER_TYPICAL_LIBS = $(call hop_retimer_setting,TC_NLDM_LIB_FILES) $(call hop_retimer_setting,MACRO_LIBS)

.PHONY: views-hop_retimer views-hop_retimer_b0 handoff

# $(1) the level's folder, $(2) its flow, $(3) the partition views that it reads
define top_views
$(1)/views/hop_retimer.sdc: $$(HOP_RETIMER_SDC)
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(1)/views/hop_retimer_%.lib: $(1)/final.odb $(1)/final.spef $(1)/views/hop_retimer.sdc $(3)/hop_port_%.lib \
  flow/views/timing_views.tcl
	$(2) run RUN_SCRIPT=$$(abspath flow/views/timing_views.tcl) RUN_LOG_NAME_STEM=views_$$* CORNERS=$$* \
	  TYPICAL_LIB_FILES="$$(HOP_RETIMER_TYPICAL_LIBS) $$(abspath $(3)/hop_port_typical.lib)" \
	  VIEW_DB=$$(abspath $(1)/final.odb) VIEW_SPEF=$$(abspath $(1)/final.spef) \
	  VIEW_SDC=$$(abspath $(1)/views/hop_retimer.sdc) VIEW_DIR=$$(abspath $$(@D)) > $$(@:.lib=.log) 2>&1

$(1)/views/hop_retimer.lef: $(1)/views/hop_retimer_slow.lib ;

$(1)/views/hop_retimer_%.sdc: constraints/hop_retimer/%.sdc $(1)/final.odb $(1)/final.spef flow/views/mode_sdc.tcl
	@mkdir -p $$(@D)
	$(2) run RUN_SCRIPT=$$(abspath flow/views/mode_sdc.tcl) RUN_LOG_NAME_STEM=mode_sdc_$$* \
	  VIEW_DB=$$(abspath $(1)/final.odb) VIEW_SPEF=$$(abspath $(1)/final.spef) \
	  VIEW_SDC=$$(abspath $$<) VIEW_SDC_OUT=$$(abspath $$@) > $$(@:.sdc=.log) 2>&1
endef

$(eval $(call top_views,$(HOP_RETIMER),$(HOP_RETIMER_FLOW),$(HOP_RETIMER_VIEWS)))
$(eval $(call top_views,$(HOP_RETIMER_B0),$(HOP_RETIMER_B0_FLOW),$(HOP_PORT_B0_VIEWS)))

top_view_files = $(1)/views/hop_retimer.lef $(foreach corner,slow typical fast,$(1)/views/hop_retimer_$(corner).lib) \
  $(foreach mode,$(HOP_RETIMER_MODES),$(1)/views/hop_retimer_$(mode).sdc)

views-hop_retimer: $(call top_view_files,$(HOP_RETIMER))
views-hop_retimer_b0: $(call top_view_files,$(HOP_RETIMER_B0))

# one folder for each revision: the top's GDS holds the partition's, and the
# netlists and parasitics of both levels serve timing of the whole hierarchy
# $(1) revision, $(2) top folder, $(3) partition folder
define handoff_folder
$(HANDOFF)/$(1)/MANIFEST: $$(call top_view_files,$(2)) $(2)/final.gds $(2)/final.v $(2)/final.spef \
  $(3)/final.v $(3)/final.spef
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $(2)/final.gds $$(@D)/hop_retimer.gds
	cp $(2)/final.v $$(@D)/hop_retimer.v
	cp $(2)/final.spef $$(@D)/hop_retimer.spef
	cp $(3)/final.v $$(@D)/hop_port.v
	cp $(3)/final.spef $$(@D)/hop_port.spef
	cp $$(call top_view_files,$(2)) $$(@D)
	cd $$(@D) && sha256sum $$$$(ls | grep -v '^MANIFEST') > MANIFEST.new && mv MANIFEST.new MANIFEST
endef

$(eval $(call handoff_folder,A0,$(HOP_RETIMER),$(HOP_PORT)))
$(eval $(call handoff_folder,B0,$(HOP_RETIMER_B0),$(HOP_PORT_B0)))

handoff: $(HANDOFF)/A0/MANIFEST $(HANDOFF)/B0/MANIFEST
