source $::env(FLOW_LIB_DIR)/pins.tcl

lassign [die_box] die_left die_bottom die_right die_top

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
place_bus [bus_range xb_out_code 0 [expr {$north_bits - 1}]] M4 right $north_bottom $die_top
place_bus [bus_range xb_out_code $north_bits [expr {$code_bits - 1}]] M4 right $die_bottom $south_top
place_bus [bus_range xb_out_code $code_bits [expr {$code_bits + $north_bits - 1}]] M6 right \
  [expr {$north_bottom - $way1_reach}] $die_top
place_bus [bus_range xb_out_code [expr {$code_bits + $north_bits}] [expr {2 * $code_bits - 1}]] M6 right \
  $die_bottom [expr {$south_top + $way1_reach}]
place_bus [concat [bus_bits xb_in_valid] [bus_bits xb_in_code]] M4 right $south_top $north_bottom

# control, register port, count and test pins
set control {}
foreach base {xb_out_valid xb_out_dest ready cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
              sched_count link_id clk rst_n scan_en scan_in scan_out} {
  set control [concat $control [bus_bits $base]]
}
place_bus $control M6 right [expr {$south_top + $way1_reach}] [expr {$north_bottom - $way1_reach}]

# every port must have a place by now
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
