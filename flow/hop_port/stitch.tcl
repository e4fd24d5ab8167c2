source $::env(FLOW_LIB_DIR)/spares.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

# spares
# the trim lands in the lookup, schedule and place stages, so clusters stand
# closer there
place_spare_clusters 0.025 30.0 {u_lookup.* u_wheel.occupied* u_wheel.destination* u_wheel.write_*} 15.0

# scan chains
stitch_chains 8 BUFx2_ASAP7_75t_L
