source $::env(FLOW_LIB_DIR)/query.tcl

set block [ord::get_db_block]
set tech [$block getTech]
lassign [die_box] die_left die_bottom die_right die_top
set center_y [expr {($die_bottom + $die_top) / 2}]
set limit 70.0

# wires from the specification
# A crossbar bus is the 1,235-bit codeword and its valid bit. Every output's
# sources are merged before the bus turns, so a cut across the column meets
# the Y+ and Y- buses south and the eject bus north. A cut along it meets the
# two X crossings and the Y+, Y- and eject merges in the north half, and the
# Y+, Y- and eject merges in the south half.
set bus 1236
set control 250

# routing layers, with their direction
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend layers [list $name [$layer getDirection] $layer]
}

# middle column, sensor keep-out and ledger from the floorplan
set middle_left $die_left
set middle_right $die_right
foreach inst [insts_of_master hop_port] {
  lassign [inst_box $inst] left bottom right top
  if {$right < ($die_left + $die_right) / 2} {
    set middle_left [expr {max($middle_left, $right)}]
  } else {
    set middle_right [expr {min($middle_right, $left)}]
  }
}
set sensor {}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    set box [$obstruction getBBox]
    set sensor [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {$sensor eq ""} {
  error "cuts: no keep-out on M5"
}
# one macro of each ledger group, for the cuts through the ledger
set ledger_cuts {}
set ledger_bottom $die_top
set ledger_top $die_bottom
foreach inst [insts_of_master fakeregfile_128x64] {
  lassign [inst_box $inst] left bottom right top
  set ledger_bottom [expr {min($ledger_bottom, $bottom)}]
  set ledger_top [expr {max($ledger_top, $top)}]
  set side [expr {$left < ($die_left + $die_right) / 2 ? "west" : "east"}]
  if {![dict exists $ledger_cuts $side]} {
    dict set ledger_cuts $side [expr {($left + $right) / 2}]
  }
}

# blocking shapes of one layer: supply wires, keep-outs and macro obstructions
proc blockers {layer} {
  set block [ord::get_db_block]
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set place [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient eq "MY" || $orient eq "R180"} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient eq "MX" || $orient eq "R180"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend shapes [list [expr {[$place xMin] + $x0}] [expr {[$place yMin] + $y0}] \
        [expr {[$place xMin] + $x1}] [expr {[$place yMin] + $y1}]]
    }
  }
  return $shapes
}

# free tracks of one layer that cross a line: across the column (a fixed y,
# vertical layers) or along it (a fixed x, horizontal layers)
proc free_tracks {layer direction at low high} {
  global blocker_cache
  set block [ord::get_db_block]
  set name [$layer getName]
  if {![info exists blocker_cache($name)]} {
    set blocker_cache($name) [blockers $layer]
  }
  set grid [$block findTrackGrid $layer]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set at [dbu $at]
  set spans {}
  foreach shape $blocker_cache($name) {
    lassign $shape x0 y0 x1 y1
    if {$direction eq "VERTICAL"} {
      if {$y0 <= $at && $y1 >= $at} {
        lappend spans [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
      }
    } elseif {$x0 <= $at && $x1 >= $at} {
      lappend spans [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set tracks [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set free 0
  set total 0
  foreach track [lsort -integer -unique $tracks] {
    if {$track < [dbu $low] || $track > [dbu $high]} {
      continue
    }
    incr total
    set clear 1
    foreach span $spans {
      if {[lindex $span 0] > $track} {
        break
      }
      if {$track < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return [list $free $total]
}

proc cut {name kind at low high wires} {
  global layers bus control limit over
  set wanted [expr {$kind eq "across" ? "VERTICAL" : "HORIZONTAL"}]
  set free 0
  set detail {}
  foreach entry $layers {
    lassign $entry layer_name direction layer
    if {$direction ne $wanted} {
      continue
    }
    lassign [free_tracks $layer $direction $at $low $high] layer_free layer_total
    incr free $layer_free
    lappend detail [format "%s %d/%d" $layer_name $layer_free $layer_total]
  }
  set use [expr {100.0 * $wires / $free}]
  set verdict [expr {$use <= $limit ? "ok" : "OVER"}]
  if {$use > $limit} {
    incr over
  }
  puts [format "%-26s %-6s %8.2f %8.2f..%-8.2f %6d %6d %5.1f%%  %-4s %s" \
    $name $kind $at $low $high $free $wires $use $verdict [join $detail ", "]]
}

set over 0
lassign $sensor sensor_left sensor_bottom sensor_right sensor_top
set sensor_x [expr {($sensor_left + $sensor_right) / 2}]
set sensor_y [expr {($sensor_bottom + $sensor_top) / 2}]
set ledger_y [expr {($ledger_bottom + $ledger_top) / 2}]

puts [format "middle column %.2f to %.2f um, sensor keep-out %.2f %.2f %.2f %.2f, bus %d wires, %d control wires, limit %.0f%%" \
  $middle_left $middle_right {*}$sensor $bus $control $limit]
puts [format "%-26s %-6s %8s %18s %6s %6s %6s" cut kind at span free wires use]

# signal pins of a partition on its crossbar edge
proc crossbar_pins {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [inst_box $inst] left bottom right top
  set edge [expr {[$inst getOrient] eq "R0" ? $right : $left}]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $edge) < 1.0} {
      incr count
    }
  }
  return $count
}

# across the column: north-south wires on M3, M5 and M7
set across [expr {3 * $bus + $control}]
cut "channel" across $center_y $middle_left $middle_right $across
cut "sensor band" across $sensor_y $middle_left $middle_right $across
cut "sensor band, south edge" across [expr {$sensor_bottom + 0.5}] $middle_left $middle_right $across
cut "ledger row" across $ledger_y $middle_left $middle_right $across

# along the column: east-west wires on M2, M4 and M6, by half, where the
# wires at its edges are those of the partition pins there
set north [expr {5 * $bus + $control}]
set south [expr {3 * $bus + $control}]
cut "west edge, north half" along [expr {$middle_left + 2.0}] $center_y $die_top [crossbar_pins u_port_xm]
cut "west edge, south half" along [expr {$middle_left + 2.0}] $die_bottom $center_y [crossbar_pins u_port_ym]
foreach {name x} [list \
    "sensor centre" $sensor_x \
    "ledger, west" [dict get $ledger_cuts west] \
    "ledger, east" [dict get $ledger_cuts east]] {
  cut "$name, north half" along $x $center_y $die_top $north
  cut "$name, south half" along $x $die_bottom $center_y $south
}
cut "east edge, north half" along [expr {$middle_right - 2.0}] $center_y $die_top [crossbar_pins u_port_xp]
cut "east edge, south half" along [expr {$middle_right - 2.0}] $die_bottom $center_y [crossbar_pins u_port_yp]

if {$over > 0} {
  puts "cuts: $over cuts over $limit%"
  exit 1
}
puts "cuts: every cut within $limit%"
