source $::env(FLOW_LIB_DIR)/query.tcl

set block [ord::get_db_block]
lassign [die_box] die_left die_bottom die_right die_top
set center_x [expr {($die_left + $die_right) / 2}]
set center_y [expr {($die_bottom + $die_top) / 2}]

# bumps
# each rail has a bump every 50 um in both directions, VDD and VSS apart by
# half that, and a bump pad 16 um wide feeds the strap under it along its
# whole width
set bump_pitch 50.0
set pad 16.0
set margin 8.0
set pad_points {-6.0 -3.0 0.0 3.0 6.0}

# supply straps of one net on one layer, as boxes in microns
proc straps {net_name layer_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "feeds: no supply net $net_name"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $boxes
}

proc format_points {points} {
  set lines {}
  foreach point $points {
    lassign $point layer x y
    lappend lines [format {  ["%s", %.3f, %.3f],} $layer $x $y]
  }
  return [join $lines "\n"]
}

set bump_count 0
foreach {net_name shift} [list VDD [expr {-$bump_pitch / 4}] VSS [expr {$bump_pitch / 4}]] {
  set m9 [straps $net_name M9]
  set points {}
  set first_x [expr {$center_x + $shift - $bump_pitch * floor(($center_x + $shift - $die_left - $margin - $pad / 2) / $bump_pitch)}]
  set first_y [expr {$center_y + $shift - $bump_pitch * floor(($center_y + $shift - $die_bottom - $margin - $pad / 2) / $bump_pitch)}]
  set bumps 0
  for {set x $first_x} {$x + $pad / 2 + $margin <= $die_right} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first_y} {$y + $pad / 2 + $margin <= $die_top} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $m9 {
        lassign $strap x0 y0 x1 y1
        set strap_x [expr {($x0 + $x1) / 2}]
        if {abs($strap_x - $x) > $pad / 2 || $y0 > $y - $pad / 2 || $y1 < $y + $pad / 2} {
          continue
        }
        foreach step $pad_points {
          lappend points [list M9 $strap_x [expr {$y + $step}]]
        }
        incr fed
      }
      if {$fed == 0} {
        error "feeds: no $net_name strap on M9 under the bump at $x $y"
      }
      incr bumps
    }
  }
  incr bump_count $bumps
  puts "# $net_name: $bumps bumps, [llength $points] feed points"
  puts "sources.$net_name = \[\n[format_points $points]\n\]"
}

# landings on the partitions
# every copy must see the same points in its own frame, so that the
# partition's own drop analysis serves all four
set landings {}
foreach inst [insts_of_master hop_port] {
  lassign [inst_box $inst] left bottom right top
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set copy {}
  foreach net_name {VDD VSS} {
    set m7 [straps $net_name M7]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set strap_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set strap_left [um [$box xMin]]
        set strap_right [um [$box xMax]]
        foreach strap $m7 {
          lassign $strap x0 y0 x1 y1
          set x [expr {($x0 + $x1) / 2}]
          if {$x < $left || $x > $right || $y0 > $bottom + $strap_y || $y1 < $bottom + $strap_y} {
            continue
          }
          set local_x [expr {$mirrored ? $right - $x : $x - $left}]
          if {$local_x < $strap_left || $local_x > $strap_right} {
            continue
          }
          lappend copy [list $net_name [format %.3f $local_x] [format %.3f $strap_y]]
        }
      }
    }
  }
  set copy [lsort -unique $copy]
  if {$landings eq ""} {
    set landings $copy
    set reference [$inst getName]
  } elseif {$copy ne $landings} {
    error "feeds: [$inst getName] is fed at other points of its M6 straps than $reference"
  }
}

puts "# partition landings, the same in all four copies: [llength $landings] points"
foreach net_name {VDD VSS} {
  set points {}
  foreach landing $landings {
    lassign $landing net x y
    if {$net eq $net_name} {
      lappend points [list M6 $x $y]
    }
  }
  puts "# $net_name: [llength $points] landing points"
  puts "sources.$net_name = \[\n[format_points $points]\n\]"
}
puts "feeds: $bump_count bumps, [llength $landings] landings on each partition"
