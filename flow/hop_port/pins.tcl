source $::env(FLOW_LIB_DIR)/pins.tcl

lassign [die_box] die_left die_bottom die_right die_top

# the router's vias beside a pin at a corner reach past the die, so the
# pins keep a micron from the north and south edges
set edge_top [expr {$die_top - 1.0}]
set edge_bottom [expr {$die_bottom + 1.0}]

# band between the banks
set north_bottom $die_top
set south_top $die_bottom
foreach inst [insts_of_master fakeregfile_64x64] {
  lassign [inst_box $inst] left bottom right top
  if {[name_index [$inst getName] g_slice] < 10} {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  } else {
    set south_top [expr {max($south_top, $top)}]
  }
}
set band_middle [expr {($north_bottom + $south_top) / 2}]

# link side
# rx and tx registers stand in the strip at the outer edge, level with the band
set link_low [expr {$band_middle - 55.0}]
set link_high [expr {$band_middle + 55.0}]
place_bus [concat [bus_bits rx_valid] [bus_bits rx_flit]] M4 left $link_low $link_high
place_bus [concat [bus_bits tx_valid] [bus_bits tx_flit]] M6 left $link_low $link_high

# crossbar side
# slices 0 to 9 of each way are read in the north bank and 10 to 19 in the
# south, so each way's codeword leaves beside its bank; way 0 takes M4 and
# way 1 M6, and the codeword from the crossbar lands in the band on M4
set code_bits 1235
set north_bits 640
set way1_reach 16.0
place_bus [bus_range xb_out_code 0 [expr {$north_bits - 1}]] M4 right $north_bottom $edge_top
place_bus [bus_range xb_out_code $north_bits [expr {$code_bits - 1}]] M4 right $edge_bottom $south_top
place_bus [bus_range xb_out_code $code_bits [expr {$code_bits + $north_bits - 1}]] M6 right \
  [expr {$north_bottom - $way1_reach}] $edge_top
place_bus [bus_range xb_out_code [expr {$code_bits + $north_bits}] [expr {2 * $code_bits - 1}]] M6 right \
  $edge_bottom [expr {$south_top + $way1_reach}]
place_bus [concat [bus_bits xb_in_next_valid] [bus_bits xb_in_code]] M4 right $south_top $north_bottom

# control, register port, count and test pins
# every port not placed above, in the order of their names and bits
set control {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    regsub {\[\d+\]$} [$bterm getName] {} base
    if {$base ni $control} {
      lappend control $base
    }
  }
}
set pins {}
foreach base [lsort $control] {
  set pins [concat $pins [bus_bits $base]]
}
place_bus $pins M6 right [expr {$south_top + $way1_reach}] [expr {$north_bottom - $way1_reach}]
