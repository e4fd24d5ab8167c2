# clock tree, routing and GDS of a level: $(1) is its name and $(2) the
# prefix of its variables (the build folder, the flow's command line, its
# results and its configuration); the scripts of these stages are shared by
# both levels and stand in flow/lib, beside a level's own clock hook
define late_stages
.PHONY: cts-$(1) route-$(1) gds-$(1)

cts-$(1): place-$(1) $$($(2))/cts.def $$($(2))/cts.png $$($(2))/reports/cts.txt

$$($(2))/cts.stamp: FORCE
	$$(call write_stamp,$$($(2)_CONFIG) flow/lib/*.tcl $$(wildcard flow/$(1)/post_clock.tcl) tools/tools.mk)

$$($(2))/cts.odb: $$($(2))/place.odb $$($(2))/cts.stamp
	/usr/bin/time -f 'clock tree: %e s, %M kB' $$($(2)_FLOW) do-cts
	cp $$($(2)_RESULTS)/4_cts.odb $$@

route-$(1): cts-$(1) $$($(2))/global_route.def $$($(2))/route.def $$($(2))/route.png \
  $$($(2))/reports/global_route.txt $$($(2))/reports/route.txt $$($(2))/reports/route_check.txt

$$($(2))/route.stamp: FORCE
	$$(call write_stamp,$$($(2)_CONFIG) flow/lib/*.tcl $$($(2)_ROUTE_INPUTS) tools/tools.mk)

# the router ends in an error where edges are short of tracks; what exceeds
# only the capacity that it keeps back for detailed routing is reported
$$($(2))/global_route.odb: $$($(2))/cts.odb $$($(2))/route.stamp
	/usr/bin/time -f 'global route: %e s, %M kB' $$($(2)_FLOW) do-5_1_grt
	cp $$($(2)_RESULTS)/5_1_grt.odb $$@

# detailed routing starts only from global routes with no edge short of
# tracks and with setup nearly met on them
$(2)_ROUTE_SLACK ?= -20
$$($(2))/detail_route.stamp: FORCE
	$$(call write_stamp,tools/route_repair.tcl $$($(2)_DETAIL_ROUTE_INPUTS),$$(ROUTE_REPAIR_ROUNDS) $$(ROUTE_REPAIR_SETUP_MARGIN) $$(ROUTE_REPAIR_HOLD_MARGIN))

$$($(2))/route.odb: $$($(2))/global_route.odb $$($(2))/reports/global_route.txt $$($(2))/detail_route.stamp
	awk '/GRT-9010/ {last = $$$$0} /GRT-0014/ {routed = 1} \
	  END {if (!routed || (last != "" && last !~ /all have free tracks/)) {print "route: overflow on the global routes: " last; exit 1}}' \
	  $$($(2))/orfs/logs/asap7/$(1)/base/5_1_grt.log
	awk -v least=$$($(2)_ROUTE_SLACK) '/^worst slack max/ {slack = $$$$4} \
	  END {if (slack == "" || slack + 0 < least) {print "route: setup slack " (slack == "" ? "not found" : slack) \
	  " ps on the global routes, under " least; exit 1}}' $$($(2))/reports/global_route.txt
	/usr/bin/time -f 'detailed route: %e s, %M kB' $$($(2)_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$($(2)_RESULTS)/5_route.odb $$@

# the routed design has no router violation left and no negative setup or
# hold slack on its extracted wires; the verdict is kept only when it passes
$$($(2))/reports/route_check.txt: $$($(2))/reports/route.txt $$($(2))/route.odb
	awk -v markers=$$$$(grep -c '^violation type' $$($(2))/orfs/reports/asap7/$(1)/base/5_route_drc.rpt) \
	  '/^worst slack max/ {setup = $$$$4} /^worst slack min/ {hold = $$$$4} \
	  END {if (setup == "" || hold == "") {print "route: no slack in the report"; exit 1} \
	  print "route: " markers " router violations, setup " setup " ps, hold " hold " ps"; \
	  if (markers != 0 || setup < 0 || hold < 0) exit 1}' $$< > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
	@cat $$@

# the GDS does not wait for the route check, so that a layout that misses
# it can still be judged and recorded as it stands
gds-$(1): cts-$(1) $$($(2))/route.def $$($(2))/route.png $$($(2))/final.gds $$($(2))/final.def $$($(2))/final.png $$($(2))/reports/final.txt

# extraction, the netlist and the DEF for sign-off, without the routing
# obstructions
$$($(2))/final.odb: $$($(2))/route.odb
	/usr/bin/time -f 'final: %e s, %M kB' $$($(2)_FLOW) do-finish
	cp $$($(2)_RESULTS)/6_final.odb $$@
	for kind in def v sdc spef; do cp $$($(2)_RESULTS)/6_final.$$$$kind $$($(2))/final.$$$$kind; done

$$($(2))/final.def $$($(2))/final.v $$($(2))/final.sdc $$($(2))/final.spef: $$($(2))/final.odb ;

$$($(2))/final.gds: $$($(2))/final.odb
	/usr/bin/time -f 'stream: %e s, %M kB' $$($(2)_FLOW) do-gds
	cp $$($(2)_RESULTS)/6_final.gds $$@

# reports of a stage: area, cells, slack, and at global placement the
# congestion of a global route
$$($(2))/reports/global_place.txt: $$($(2))/place.odb
	@mkdir -p $$(@D)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_global_place \
	  STAGE_ODB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc STAGE_ROUTE=1 \
	  STAGE_ROUTE_REPORT=global_place_congestion.rpt > $$@ 2>&1

$$($(2))/reports/place.txt: $$($(2))/place.odb
	@mkdir -p $$(@D)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_place \
	  STAGE_ODB=3_place.odb STAGE_SDC=3_place.sdc > $$@ 2>&1

$$($(2))/reports/cts.txt: $$($(2))/cts.odb
	@mkdir -p $$(@D)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_cts \
	  STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_CLOCKED=1 > $$@ 2>&1

$$($(2))/reports/global_route.txt: $$($(2))/global_route.odb
	@mkdir -p $$(@D)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_global_route \
	  STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_CLOCKED=1 STAGE_PARASITICS=global_routing > $$@ 2>&1

$$($(2))/reports/route.txt: $$($(2))/route.odb
	@mkdir -p $$(@D)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_route \
	  STAGE_ODB=5_route.odb STAGE_SDC=5_route.sdc STAGE_CLOCKED=1 STAGE_PARASITICS=extraction > $$@ 2>&1

$$($(2))/reports/final.txt: $$($(2))/final.odb
	@mkdir -p $$(@D)
	$$($(2)_FLOW) run RUN_SCRIPT=$$(abspath flow/lib/stage_report.tcl) RUN_LOG_NAME_STEM=report_final \
	  STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_CLOCKED=1 STAGE_PARASITICS=extraction > $$@ 2>&1

# layouts as DEF, which signoff and OpenROAD read, and pictures, which the
# router does not draw
$$($(2))/%.def: $$($(2))/%.odb
	ODB_FILE=$$< DEF_FILE=$$@ $$(PNR) $$(FLOW_HOME)/scripts/write_def.tcl > $$(@:.def=.def.log) 2>&1

$$($(2))/%.png: $$($(2))/%.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_FILE=$$(abspath $$@) \
	PICTURE_LEFS="$$(call $(1)_setting,TECH_LEF) $$(call $(1)_setting,SC_LEF) $$(call $(1)_setting,ADDITIONAL_LEFS)" \
	  openroad -no_splash flow/lib/picture.tcl > $$(@:.png=.png.log) 2>&1
endef
