source $::env(FLOW_LIB_DIR)/query.tcl

# free track positions on one edge, clear of supply straps and of pins
# already placed there
proc edge_tracks {layer_name edge low high} {
  global placed_tracks
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  lassign [die_box] die_left die_bottom die_right die_top
  set edge_x [dbu [expr {$edge eq "left" ? $die_left : $die_right}]]
  set reach [dbu 1.0]

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMax] < $edge_x - $reach || [$box xMin] > $edge_x + $reach} {
          continue
        }
        lappend blocked [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
      }
    }
  }

  set key "$layer_name $edge"
  if {![info exists placed_tracks($key)]} {
    set placed_tracks($key) {}
  }
  set free {}
  foreach y [$grid getGridY] {
    if {$y < [dbu $low] || $y > [dbu $high]} {
      continue
    }
    set clear [expr {[lsearch -exact $placed_tracks($key) $y] < 0}]
    foreach range $blocked {
      if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $y
    }
  }
  return $free
}

# bit order runs from the top of the range down, spread evenly over it
proc place_bus {bterms layer_name edge low high} {
  global placed_tracks
  set count [llength $bterms]
  if {$count == 0} {
    error "pins: nothing to place on $layer_name $edge"
  }
  set free [lsort -integer -decreasing [edge_tracks $layer_name $edge $low $high]]
  if {[llength $free] < $count} {
    error "pins: $count pins on $layer_name $edge $low..$high, [llength $free] free tracks"
  }
  lassign [die_box] die_left die_bottom die_right die_top
  # the least pin the layers allow is 0.08 um long, centred that far inside
  set x [expr {$edge eq "left" ? $die_left + 0.04 : $die_right - 0.04}]
  set step [expr {double([llength $free]) / $count}]
  for {set bit 0} {$bit < $count} {incr bit} {
    set y [lindex $free [expr {int(($bit + 0.5) * $step)}]]
    lappend placed_tracks([list $layer_name $edge]) $y
    place_pin -pin_name [[lindex $bterms $bit] getName] -layer $layer_name \
      -location [list $x [um $y]] -force_to_die_boundary
  }
  puts [format "pins: %4d on %s %s edge from %.2f to %.2f um" $count $layer_name $edge $low $high]
}

proc bus_range {base first last} {
  return [lrange [bus_bits $base] $first $last]
}
