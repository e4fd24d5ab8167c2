# hold repair on the global routes, as after the tree, takes no RVT
# buffers, whose delay grows most from the fast corner to the slow one
set_dont_use [get_lib_cells */BUF*_ASAP7_75t_R]
