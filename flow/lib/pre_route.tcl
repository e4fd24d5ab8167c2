# hold repair on the global routes, as after the tree, takes no RVT
# buffers, whose delay grows most from the fast corner to the slow one
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]

# the functional constraints hold scan_en constant, so repair on the global
# routes passed its tree by, and its slew came over the limit once routed
# (runs P10 and P11); it stays free for the repairs of this stage
unset_case_analysis [get_ports scan_en]
