source $::env(FLOW_LIB_DIR)/query.tcl

# one set of a cluster; the flops join the scan chains, the gates wait for
# a metal change with their inputs tied low
set ::spare_set {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  INVx2_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  FAx1_ASAP7_75t_L 1
  MAJx2_ASAP7_75t_L 1
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# cluster places: the middle of the flops near each point of a grid, then
# one more at every flop still farther than its reach from a cluster
proc cluster_places {points pitch reach} {
  lassign [die_box] left bottom right top
  set places {}
  for {set x [expr {$left + $pitch / 2}]} {$x < $right} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) < $pitch / 2 && abs([lindex $point 1] - $y) < $pitch / 2} {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count > 0} {
        lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  foreach point $points {
    set covered 0
    foreach place $places {
      if {[distance $point $place] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend places $point
    }
  }
  return $places
}

proc spare_area {} {
  global spare_set
  set db [ord::get_db]
  set area 0.0
  foreach {name count} $spare_set {
    set master [$db findMaster $name]
    set area [expr {$area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# clusters within reach of every flop, closer where the patterns name the
# registers that a metal change is expected to touch
proc place_spare_clusters {share reach dense_patterns dense_reach} {
  global spare_set
  set block [ord::get_db_block]
  set db [ord::get_db]

  set points {}
  set dense_points {}
  foreach inst [flops] {
    set center [inst_center $inst]
    lappend points $center
    foreach pattern $dense_patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend dense_points $center
        break
      }
    }
  }
  set places [cluster_places $points [expr {1.4 * $reach}] $reach]
  if {[llength $dense_points] > 0} {
    set places [concat $places [cluster_places $dense_points [expr {1.4 * $dense_reach}] $dense_reach]]
  }

  set target [expr {$share * [cell_area]}]
  set sets [expr {int(ceil($target / ([llength $places] * [spare_area])))}]

  set clock_net [port_net clk]
  set enable_net ""
  foreach inst [flops] {
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      set enable_net $net
      break
    }
  }
  if {$enable_net eq ""} {
    error "spares: no scan enable net"
  }

  set cluster 0
  set created 0
  # a cluster's cells all start at its place, so a place beside the die edge
  # is moved in far enough for them to lie inside before legalization
  lassign [die_box] die_left die_bottom die_right die_top
  foreach place $places {
    lassign $place x y
    set x [expr {min(max($x, $die_left + 3.0), $die_right - 3.0)}]
    set y [expr {min(max($y, $die_bottom + 3.0), $die_top - 3.0)}]
    set location [list [dbu $x] [dbu $y]]
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${cluster}_tie"]
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    for {set copy 0} {$copy < $sets} {incr copy} {
      foreach {name count} $spare_set {
        set master [$db findMaster $name]
        for {set n 0} {$n < $count} {incr n} {
          set inst [odb::dbInst_create $block $master "spare_${cluster}_${index}"]
          incr index
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
              continue
            }
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            switch $pin {
              CLK {$iterm connect $clock_net}
              SE {$iterm connect $enable_net}
              SI {}
              default {$iterm connect $low}
            }
          }
          $inst setLocation {*}$location
          $inst setPlacementStatus PLACED
          if {![is_flop $inst]} {
            $inst setDoNotTouch 1
          }
          incr created
        }
      }
    }
    incr cluster
  }
  global_connect
  puts [format "spares: %d clusters of %d sets, %d cells, %.1f um2 against %.1f um2 of cells" \
    $cluster $sets $created [expr {$cluster * $sets * [spare_area]}] [cell_area]]
}
