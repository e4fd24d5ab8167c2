source $::env(FLOW_LIB_DIR)/query.tcl

set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top

# pin of a partition on the net of a top port, with its layer and centre
proc partition_pin {port inst} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} {
    error "pins: port $port has no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      continue
    }
    set box [$iterm getBBox]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} {
          return [list [$layer getName] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
      }
    }
  }
  error "pins: port $port does not reach [$inst getName] directly"
}

# links
# Each link pin lies on the die edge level with the partition pin that it
# feeds, on the same layer, so that the wire crosses the port buffer strip
# straight. The partition's pins already avoid its own supply straps.
foreach {link name edge} {xm u_port_xm left ym u_port_ym left xp u_port_xp right yp u_port_yp right} {
  set inst [$block findInst $name]
  set x [expr {$edge eq "left" ? $die_left : $die_right}]
  set count 0
  foreach base {rx_valid rx_flit tx_valid tx_flit} {
    foreach bterm [bus_bits link_${link}_$base] {
      lassign [partition_pin [$bterm getName] $inst] layer y
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y]
      incr count
    }
  }
  puts [format "pins: %4d link %s pins on the %s edge beside %s" $count $link $edge $name]
}

# supply shapes of a layer near the north or south edge, as x ranges that a
# pin wire on that layer must keep clear of
proc edge_straps {layer edge} {
  global strap_columns
  set key "[$layer getName] $edge"
  if {[info exists strap_columns($key)]} {
    return $strap_columns($key)
  }
  set block [ord::get_db_block]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lassign [die_box] die_left die_bottom die_right die_top
  set edge_y [dbu [expr {$edge eq "bottom" ? $die_bottom : $die_top}]]
  set reach [dbu 3.0]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box yMax] < $edge_y - $reach || [$box yMin] > $edge_y + $reach} {
          continue
        }
        lappend blocked [list [expr {[$box xMin] - $half}] [expr {[$box xMax] + $half}]]
      }
    }
  }
  set strap_columns($key) $blocked
  return $blocked
}

# free tracks of a vertical layer along the north or south edge, clear of
# supply straps and of pins placed before
proc edge_columns {layer_name edge low high} {
  global used_columns
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set blocked [edge_straps $layer $edge]
  set key "$layer_name $edge"
  if {![info exists used_columns($key)]} {
    set used_columns($key) {}
  }
  set free {}
  foreach x [$grid getGridX] {
    if {$x < [dbu $low] || $x > [dbu $high]} {
      continue
    }
    set clear [expr {[lsearch -exact $used_columns($key) $x] < 0}]
    foreach range $blocked {
      if {$x > [lindex $range 0] && $x < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

# ports spread evenly over a stretch of the north or south edge, bit 0 at
# the west end
# Each layer takes a share of the ports in proportion to its free tracks and
# spreads them evenly over those tracks. Spread over the tracks of all layers
# sorted together, two pins often came on neighbouring M5 tracks, where the
# router found no room for their vias and left inject and eject nets open
# (run T27).
proc place_row {bterms layers edge low high} {
  global used_columns
  set count [llength $bterms]
  if {$count == 0} {
    error "pins: nothing to place on the $edge edge"
  }
  set free_total 0
  foreach layer_name $layers {
    set free($layer_name) [edge_columns $layer_name $edge $low $high]
    incr free_total [llength $free($layer_name)]
  }
  if {$free_total < 2 * $count} {
    error "pins: $count pins on the $edge edge from $low to $high, $free_total free tracks"
  }

  set slots {}
  set placed 0
  foreach layer_name $layers {
    set tracks $free($layer_name)
    if {$layer_name eq [lindex $layers end]} {
      set share [expr {$count - $placed}]
    } else {
      set share [expr {int(round(double($count) * [llength $tracks] / $free_total))}]
    }
    if {$share == 0} {
      continue
    }
    set step [expr {double([llength $tracks]) / $share}]
    if {$step < 2.0} {
      error "pins: $share pins on [llength $tracks] $layer_name tracks of the $edge edge"
    }
    for {set index 0} {$index < $share} {incr index} {
      lappend slots [list [lindex $tracks [expr {int(($index + 0.5) * $step)}]] $layer_name]
    }
    incr placed $share
  }
  set slots [lsort -integer -index 0 $slots]

  lassign [die_box] die_left die_bottom die_right die_top
  set y [expr {$edge eq "bottom" ? $die_bottom : $die_top}]
  for {set bit 0} {$bit < $count} {incr bit} {
    lassign [lindex $slots $bit] x layer_name
    lappend used_columns([list $layer_name $edge]) $x
    place_pin -pin_name [[lindex $bterms $bit] getName] -layer $layer_name -location [list [um $x] $y]
  }
  puts [format "pins: %4d on the %s edge from %.2f to %.2f um, %d free tracks" $count $edge $low $high $free_total]
}

set middle_left $die_right
set middle_right $die_left
foreach inst [insts_of_master hop_port] {
  lassign [inst_box $inst] left bottom right top
  if {$right < ($die_left + $die_right) / 2} {
    set middle_left [expr {min($middle_left, $right)}]
  } else {
    set middle_right [expr {max($middle_right, $left)}]
  }
}
set center [expr {($die_left + $die_right) / 2}]
set span [expr {$middle_right - $middle_left - 10.0}]

# inject and eject
# inject in the west half of the middle column's north edge, eject in the east
set inject [concat [bus_bits inject_valid] [bus_bits inject_port] [bus_bits inject_flit]]
set eject [concat [bus_bits eject_valid] [bus_bits eject_flit]]
place_row $inject {M5 M7} top [expr {$center - $span / 2}] [expr {$center - 0.5}]
place_row $eject {M5 M7} top [expr {$center + 0.5}] [expr {$center + $span / 2}]

# clock, register port, count and test pins
# clk stands alone at the centre of the south edge, with the register port
# and its clock west of it and the count and the test pins east
place_row [bus_bits clk] M5 bottom [expr {$center - 0.3}] [expr {$center + 0.3}]
set register {}
foreach base {mgmt_clk mgmt_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {
  set register [concat $register [bus_bits $base]]
}
place_row $register M5 bottom [expr {$center - 40.0}] [expr {$center - 2.0}]
set count_and_test {}
foreach base {rst_n sched_count scan_en test_mode scan_in scan_out} {
  set count_and_test [concat $count_and_test [bus_bits $base]]
}
place_row $count_and_test M5 bottom [expr {$center + 2.0}] [expr {$center + 40.0}]

# every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] has no place"
  }
}
