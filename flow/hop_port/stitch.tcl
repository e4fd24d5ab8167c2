source $::env(FLOW_LIB_DIR)/spares.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

# spares
# the trim lands in the lookup, schedule and place stages, so clusters stand
# closer there
# clusters are spaced for 27 um, under the 30 um target, because
# legalization and repair move flops after them (30.2 um in a clean build)
place_spare_clusters 0.025 27.0 {u_lookup.* u_wheel.occupied* u_wheel.destination* u_wheel.write_*} 15.0

# scan chains
stitch_chains 8 BUFx2_ASAP7_75t_L
