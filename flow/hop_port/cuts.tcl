source $::env(FLOW_LIB_DIR)/query.tcl

set block [ord::get_db_block]
set tech [$block getTech]
lassign [die_box] die_left die_bottom die_right die_top
set step 2.0
set budget 0.70

# horizontal tracks
set layers {M2 M4 M6}
foreach name $layers {
  set layer [$tech findLayer $name]
  set tracks($name) [lsort -integer [[$block findTrackGrid $layer] getGridY]]
  set clearance($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# what blocks a track at a cut: obstructions of macros and supply wires
set blockers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
  foreach name $layers {
    if {$name in $blocked} {
      lappend blockers [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name in $layers} {
        lappend blockers [list $name [$box xMin] [$box xMax] \
          [expr {[$box yMin] - $clearance($name)}] [expr {[$box yMax] + $clearance($name)}]]
      }
    }
  }
}

# wheel read and write wires that the plan puts across each cut
set wheel {}
foreach inst [insts_of_master fakeregfile_64x64] {
  lassign [inst_center $inst] x y
  lappend wheel [list $x [name_index [$inst getName] g_way] [name_index [$inst getName] g_slice]]
}
set egress_wires 1090
set code_bits 1235

# nets of the layout that cross each cut, once cells are placed
set starts {}
set ends {}
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set low 1e12
    set high -1e12
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set low [expr {min($low, $center)}]
      set high [expr {max($high, $center)}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set low [expr {min($low, [$box xMin])}]
      set high [expr {max($high, [$box xMax])}]
    }
    if {$high > $low} {
      lappend starts $low
      lappend ends $high
    }
  }
  set starts [lsort -integer $starts]
  set ends [lsort -integer $ends]
}

proc count_below {sorted value} {
  return [expr {[lsearch -integer -sorted -bisect $sorted $value] + 1}]
}

set report [open $::env(CUTS_REPORT) w]
puts $report [format "%8s %6s %6s %6s %7s %7s %6s %7s %6s" \
  x_um M2 M4 M6 tracks planned share placed share]
set worst_planned 0.0
set worst_placed 0.0
set failed 0
for {set x [expr {$die_left + $step / 2}]} {$x < $die_right} {set x [expr {$x + $step}]} {
  set cut [dbu $x]
  set total 0
  set row {}
  foreach name $layers {
    set intervals {}
    foreach blocker $blockers {
      lassign $blocker layer left right low high
      if {$layer eq $name && $left <= $cut && $right >= $cut} {
        lappend intervals [list $low $high]
      }
    }
    set free 0
    foreach y $tracks($name) {
      set clear 1
      foreach interval $intervals {
        if {$y > [lindex $interval 0] && $y < [lindex $interval 1]} {
          set clear 0
          break
        }
      }
      incr free $clear
    }
    lappend row $free
    incr total $free
  }

  # read data of every macro west of the cut, write data of every slice east of it
  set planned $egress_wires
  set east_slices {}
  foreach macro $wheel {
    lassign $macro mx way slice
    set bits [expr {min(64, $code_bits - 64 * $slice)}]
    if {$mx < $x} {
      incr planned $bits
    } elseif {$slice ni $east_slices} {
      lappend east_slices $slice
      incr planned $bits
    }
  }
  set planned_share [expr {double($planned) / $total}]
  set worst_planned [expr {max($worst_planned, $planned_share)}]

  if {$placed > 0} {
    set crossing [expr {[count_below $starts $cut] - [count_below $ends $cut]}]
    set placed_share [expr {double($crossing) / $total}]
    set worst_placed [expr {max($worst_placed, $placed_share)}]
    set shown [format "%7d %5.1f%%" $crossing [expr {100 * $placed_share}]]
  } else {
    set placed_share 0.0
    set shown [format "%7s %6s" - -]
  }
  if {$planned_share > $budget || $placed_share > $budget} {
    incr failed
  }
  puts $report [format "%8.1f %6d %6d %6d %7d %7d %5.1f%% %s" $x {*}$row $total $planned \
    [expr {100 * $planned_share}] $shown]
}
puts $report [format "worst cut: %.1f%% planned, %.1f%% placed, budget %.0f%%" \
  [expr {100 * $worst_planned}] [expr {100 * $worst_placed}] [expr {100 * $budget}]]
close $report
puts [format "cuts: worst %.1f%% planned, %.1f%% placed, %d cuts over %.0f%%" \
  [expr {100 * $worst_planned}] [expr {100 * $worst_placed}] $failed [expr {100 * $budget}]]
if {$failed > 0} {
  exit 1
}
