source $::env(FLOW_LIB_DIR)/query.tcl
source [file join [file dirname [info script]] read_layout.tcl]

# a copy of a placed level with one fault for each item of the floorplan check,
# or for the items named in BAD_ITEMS alone
set block [ord::get_db_block]
set db [ord::get_db]
lassign [die_box] die_left die_bottom die_right die_top
set bad_items $::env(BAD_ITEMS)

proc fault {item} {
  global bad_items
  return [expr {$bad_items eq "all" || $item in $bad_items}]
}

proc move_pin {name layer_name x y} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [lindex [$bterm getBPins] 0]
  set box [lindex [$old getBoxes] 0]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  odb::dbBPin_destroy $old
  set pin [odb::dbBPin_create $bterm]
  set layer [[$block getTech] findLayer $layer_name]
  set x [dbu $x]
  set y [dbu $y]
  odb::dbBox_create $pin $layer [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]
  $pin setPlacementStatus PLACED
}

if {[fault scan]} {
  # the last chain ends on a synchronizer's first stage, at the top on the
  # other clock
  set last [expr {[llength [bus_bits scan_out]] - 1}]
  set net [[$block findBTerm "scan_out\[$last\]"] getNet]
  set end ""
  while {$end eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[string match SDF* [[$driver getMaster] getName]]} {
      set end $driver
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  $end rename bad.sync_stage1
  if {[$block getName] eq "hop_retimer"} {
    [$end findITerm CLK] disconnect
    [$end findITerm CLK] connect [[$block findBTerm clk] getNet]
  }

  # a plain flop, and a chain cut at one scan input
  set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] bad_plain_flop]
  $plain setLocation [dbu [expr {$die_left + 5.0}]] [dbu [expr {$die_bottom + 5.0}]]
  $plain setPlacementStatus PLACED
  set cut [lindex [insts_of_master SDFH*] 100]
  [$cut findITerm SI] disconnect
}

if {[fault slvt]} {
  # half the logic on SLVT
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$swapped % 2 == 0 && [regexp {^(.*_ASAP7_75t_)[LR]$} $name -> stem]} {
      set master [$db findMaster ${stem}SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
      }
    }
    incr swapped
  }
}

# every cluster loses its gates, and a third of the clusters have their
# flops in a corner; the flops stay on their chains
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> cluster]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[fault spare-reach] && $cluster % 3 == 0} {
      $inst setLocation [dbu [expr {$die_left + 2.0}]] [dbu [expr {$die_bottom + 2.0}]]
    }
  } elseif {[fault spare-share]} {
    odb::dbInst_destroy $inst
  }
}

if {[$block getName] eq "hop_port"} {
  # a wheel column turned, a link pin on the crossbar edge, a pin above M6
  if {[fault macros]} {
    set rf [lindex [insts_of_master fakeregfile_64x64] 3]
    $rf setPlacementStatus PLACED
    $rf setOrient [expr {[$rf getOrient] eq "R0" ? "MY" : "R0"}]
  }
  if {[fault pins]} {
    move_pin "rx_flit\[5\]" M4 [expr {$die_right - 0.04}] 100.0
  }
  if {[fault layers]} {
    move_pin "tx_flit\[7\]" M7 [expr {$die_left + 0.04}] 100.0
  }
} else {
  # a cell, a wire and a gap in the sensor keep-out, an east partition unmirrored,
  # a wide channel, a pin on M8 and the clock off centre
  if {[fault sensor]} {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box getDX] > [dbu 40.0]} {
        set keepout $box
      }
    }
    set cell [lindex [insts_of_master BUFx2*] 0]
    $cell setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
        odb::dbObstruction_destroy $obstruction
      }
    }
    set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
    set wire [odb::dbWire_create [odb::dbNet_create $block bad_sensor_wire]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$block getTech] findLayer M3] ROUTED
    $encoder addPoint $x [expr {[$keepout yMin] - [dbu 1.0]}]
    $encoder addPoint $x [expr {[$keepout yMax] + [dbu 1.0]}]
    $encoder end
  }
  if {[fault macros]} {
    set partition [$block findInst u_port_xp]
    $partition setPlacementStatus PLACED
    $partition setOrient R0
  }
  if {[fault channels]} {
    set partition [$block findInst u_port_xm]
    $partition setPlacementStatus PLACED
    lassign [$partition getLocation] x y
    $partition setLocation $x [expr {$y + [dbu 15.0]}]
  }
  if {[fault layers]} {
    move_pin "inject_flit\[9\]" M8 [expr {($die_left + $die_right) / 2}] [expr {$die_top - 0.1}]
  }
  if {[fault pins]} {
    set box [[$block findBTerm clk] getBBox]
    move_pin clk M5 [expr {[um [$box xMin]] + 20.0}] [expr {$die_bottom + [um [$box getDY]] / 2}]
  }
}

write_def $::env(BAD_DEF)
