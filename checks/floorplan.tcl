source $::env(FLOW_LIB_DIR)/query.tcl

set items {}
set failed {}

# one line an item; an item that stops with an error fails with its message
proc item {name body} {
  global items failed
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "cannot check: $result"]
  }
  lassign $result ok figure detail
  puts [format "  %-12s %s %s%s" $name [expr {$ok ? "ok  " : "FAIL"}] $figure $detail]
  lappend items "$name $figure"
  if {!$ok} {
    lappend failed "$name $figure"
  }
}

# the first few faults of an item, with their count
proc faults {wrong} {
  if {[llength $wrong] == 0} {
    return ""
  }
  set shown [string map {\\ ""} [join [lrange $wrong 0 2] "; "]]
  if {[llength $wrong] > 3} {
    append shown " and [expr {[llength $wrong] - 3}] more"
  }
  return " ($shown)"
}

proc percent {part whole} {
  if {$whole <= 0} {
    error "nothing to count"
  }
  return [expr {100.0 * $part / $whole}]
}

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set level [$block getName]
set targets [dict create \
  hop_port {top_layer M6 chains 8} \
  hop_retimer {top_layer M7 chains 8}]
if {![dict exists $targets $level]} {
  error "design $level is neither level"
}
lassign [die_box] die_left die_bottom die_right die_top
puts "floorplan $level: $::env(FLOORPLAN_DEF)"

proc level_of {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  return [$layer getRoutingLevel]
}

# a spare counts while every input but clock and scan stays on its cluster's
# tie net, so that the spares that B0 rewires count as logic
proc is_spare {inst} {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK" || [$mterm getName] in {SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# cells as sign-off counts them: no taps, fill or decap
proc is_logic_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER} &&
                ![regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]}]
}

# edge of the die that a port touches
proc port_side {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  set reach 0.5
  if {[um [$box xMin]] <= $die_left + $reach} { return west }
  if {[um [$box xMax]] >= $die_right - $reach} { return east }
  if {[um [$box yMin]] <= $die_bottom + $reach} { return south }
  if {[um [$box yMax]] >= $die_top - $reach} { return north }
  return inside
}

# ports whose names match a pattern, each on the side given
proc ports_on_side {patterns side} {
  set count 0
  set wrong {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {[port_side $bterm] ne $side} {
          lappend wrong "[$bterm getName] [port_side $bterm]"
        }
        break
      }
    }
  }
  if {$count == 0} {
    error "no ports $patterns"
  }
  return [list $count $wrong]
}

# side of a macro that its signal pins face, from their placed shapes
proc pin_side {inst} {
  lassign [inst_box $inst] left bottom right top
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  if {$mean > $right - 0.25 * ($right - $left)} { return east }
  if {$mean < $left + 0.25 * ($right - $left)} { return west }
  return middle
}

# the loads that a net reaches through buffers and inverters: scan inputs,
# ports and partition pins; timing repair may put either into a chain
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^AND2} $master] && $pin in {A B}} {
        # the gates on scan_en that hold the partitions' chain ends in
        # functional mode
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[source_port [$other getNet]] eq "scan_en"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $sinks
}

# the port that a pin's net comes from, through buffers, inverters and clock gates
proc source_port {net} {
  global source_of
  set start [$net getName]
  if {[info exists source_of($start)]} {
    return $source_of($start)
  }
  set result ""
  for {set depth 0} {$depth < 64 && $result eq ""} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set result [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set result "undriven"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set result $master
    }
  }
  set source_of($start) $result
  return $result
}

# wire segments, vias and grid shapes on the routing levels up to top_level
# that enter a box; the ECO of B0 routes on a database without blockages, so
# its wires are counted rather than the blockages trusted
proc routing_inside {left bottom right top top_level} {
  set signal 0
  set grid 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          set layer [$shape getTechLayer]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            set layer [$via getBottomLayer]
          }
          if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level &&
              [$shape xMin] < $right && [$shape xMax] > $left && [$shape yMin] < $top && [$shape yMax] > $bottom} {
            incr grid
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$previous ne "" && [[$decoder getLayer] getRoutingLevel] <= $top_level} {
          lassign $previous x0 y0
          lassign $point x1 y1
          if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
            incr signal
          }
        }
        set previous $point
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
        set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        if {$previous ne "" && [[$via getBottomLayer] getRoutingLevel] <= $top_level} {
          lassign $previous x y
          if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            incr signal
          }
        }
      } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
        set previous [$decoder getPoint]
      } elseif {$opcode != $::odb::dbWireDecoder_RECT && $opcode != $::odb::dbWireDecoder_RULE &&
                $opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM} {
        set previous ""
      }
    }
    odb::delete_dbWireDecoder $decoder
  }
  return [list $signal $grid]
}

# utilization
if {$level eq "hop_port"} {
  item utilization {
    lassign [dict get $settings CORE_AREA] left bottom right top
    set core [expr {($right - $left) * ($top - $bottom)}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set macros [expr {$macros + [master_area $master]}]
      } elseif {[is_logic_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
        set cells [expr {$cells + [master_area $master]}]
      }
    }
    set share [percent [expr {$cells + $macros}] $core]
    list [expr {$share >= 62.0}] [format "%.1f%% (target 62)" $share] \
      [format ", cells %.0f and macros %.0f um2 in a core of %.0f um2" $cells $macros $core]
  }
}

# pin sides
item pins {
  if {$level eq "hop_port"} {
    set groups {links {rx_* tx_*} west crossbar {xb_*} east}
  } else {
    set groups {links {link_xm_* link_ym_*} west links {link_xp_* link_yp_*} east
                inject/eject {inject_* eject_*} north register {reg_* mgmt_clk mgmt_rst_n} south
                count {sched_count*} south clock {clk} south}
  }
  set text {}
  set wrong {}
  foreach {label patterns side} $groups {
    lassign [ports_on_side $patterns $side] count misplaced
    lappend text "$label $count $side"
    set wrong [concat $wrong $misplaced]
  }
  if {$level eq "hop_retimer"} {
    # the clock pin stands at the middle of the south edge
    set box [[$block findBTerm clk] getBBox]
    set offset [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - ($die_left + $die_right) / 2}]
    lappend text [format "clk %.2f um off centre" $offset]
    if {abs($offset) > 5.0} {
      lappend wrong "clk more than 5 um off centre"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend wrong "[$bterm getName] unplaced"
    }
  }
  list [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced" ", [join $text {, }][faults $wrong]"
}

# macros in facing pairs: each column's pins face a channel that the pins of
# its mirrored neighbour face too
item macros {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "hop_port"} {
      lappend macros $inst
    }
  }
  set wrong {}
  set channels {}
  foreach inst $macros {
    lassign [inst_box $inst] left bottom right top
    set side [pin_side $inst]
    set partner ""
    foreach other [expr {$side eq "middle" ? {} : $macros}] {
      lassign [inst_box $other] other_left other_bottom other_right other_top
      if {$other_bottom >= $top || $other_top <= $bottom} {
        continue
      }
      set gap [expr {$side eq "east" ? $other_left - $right : $left - $other_right}]
      if {$gap > 0 && $gap <= 20.0 && [pin_side $other] ne $side && [pin_side $other] ne "middle" &&
          [[$inst getMaster] getName] eq [[$other getMaster] getName]} {
        set partner $other
        lappend channels $gap
        break
      }
    }
    if {$partner eq ""} {
      lappend wrong "[$inst getName] [$inst getOrient] pins $side"
    } elseif {[lsort [list [$inst getOrient] [$partner getOrient]]] ni {{MY R0} {MX R180}}} {
      lappend wrong "[$inst getName] [$inst getOrient] against [$partner getOrient]"
    }
  }
  set text "[llength $macros] macros"
  if {[llength $channels] > 0} {
    append text [format ", pin channels %.2f to %.2f um" [tcl::mathfunc::min {*}$channels] \
      [tcl::mathfunc::max {*}$channels]]
  }
  if {$level eq "hop_retimer"} {
    # east copies are mirrored, so that links face out and crossbar pins in
    foreach {name orient outer} {u_port_xm R0 west u_port_ym R0 west u_port_xp MY east u_port_yp MY east} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend wrong "no $name"
        continue
      }
      lassign [inst_box $inst] left bottom right top
      set box [[$inst findITerm "rx_flit\[0\]"] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set link_side [expr {abs($x - $left) < abs($x - $right) ? "west" : "east"}]
      set column [expr {$left + $right < $die_left + $die_right ? "west" : "east"}]
      if {[$inst getOrient] ne $orient || $link_side ne $outer || $column ne $outer} {
        lappend wrong "$name [$inst getOrient] in the $column column, links $link_side"
      }
    }
    append text ", partitions R0 west and MY east"
  }
  list [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced" ", $text[faults $wrong]"
}

# sensor keep-out and channels at the top
if {$level eq "hop_retimer"} {
  set partitions [dict create]
  foreach name {u_port_xm u_port_ym u_port_xp u_port_yp} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set partitions $name [inst_box $inst]
    }
  }

  item sensor {
    set middle_left [lindex [dict get $partitions u_port_xm] 2]
    set middle_right [lindex [dict get $partitions u_port_xp] 0]
    set middle_y [expr {($die_bottom + $die_top) / 2}]
    set keepout ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] left bottom right top
      if {![$blockage isSoft] && $right - $left >= 44.0 && $top - $bottom >= 44.0 &&
          $left >= $middle_left && $right <= $middle_right && ($bottom + $top) / 2 > $middle_y} {
        set keepout [list $left $bottom $right $top]
      }
    }
    if {$keepout eq ""} {
      error "no hard placement blockage of 44 x 44 um north of centre in the middle column"
    }
    lassign $keepout left bottom right top
    set routing_blockages {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lappend routing_blockages [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]]
    }
    # those of the routed layout, where the final one has none
    if {[llength $routing_blockages] == 0 && [info exists ::env(FLOORPLAN_ROUTED_BLOCKAGES)]} {
      foreach line [split $::env(FLOORPLAN_ROUTED_BLOCKAGES) \n] {
        if {[regexp {LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer_name x0 y0 x1 y1]} {
          lappend routing_blockages [list $layer_name [um $x0] [um $y0] [um $x1] [um $y1]]
        } elseif {[string trim $line] ne ""} {
          error "routed blockage not read: $line"
        }
      }
    }
    set wrong {}
    foreach layer_name {M1 M2 M3 M4 M5} {
      set covered 0
      foreach blockage $routing_blockages {
        lassign $blockage blockage_layer blockage_left blockage_bottom blockage_right blockage_top
        if {$blockage_layer eq $layer_name && $blockage_left <= $left && $blockage_bottom <= $bottom &&
            $blockage_right >= $right && $blockage_top >= $top} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend wrong "no $layer_name blockage"
      }
    }
    set inside 0
    foreach inst [$block getInsts] {
      lassign [inst_box $inst] inst_left inst_bottom inst_right inst_top
      if {$inst_left < $right && $inst_right > $left && $inst_bottom < $top && $inst_top > $bottom} {
        incr inside
      }
    }
    if {$inside > 0} {
      lappend wrong "$inside cells inside"
    }
    lassign [routing_inside [dbu $left] [dbu $bottom] [dbu $right] [dbu $top] [level_of M5]] signal grid
    if {$signal > 0} {
      lappend wrong "$signal signal wires or vias on M1 to M5 inside"
    }
    if {$grid > 0} {
      lappend wrong "$grid grid shapes on M1 to M5 inside"
    }
    list [expr {[llength $wrong] == 0}] [format "%.2f x %.2f um" [expr {$right - $left}] [expr {$top - $bottom}]] \
      [format " at %.2f %.2f, %.2f um north of centre, placement and M1 to M5 blocked and free of wires%s" \
      $left $bottom [expr {($bottom + $top) / 2 - $middle_y}] [faults $wrong]]
  }

  item channels {
    set gaps {}
    foreach {north south} {u_port_xm u_port_ym u_port_xp u_port_yp} {
      lappend gaps [expr {[lindex [dict get $partitions $north] 1] - [lindex [dict get $partitions $south] 3]}]
    }
    set ok [expr {[tcl::mathfunc::min {*}$gaps] > 0 && [tcl::mathfunc::max {*}$gaps] <= 12.0}]
    list $ok [format "%.2f and %.2f um (at most 12)" {*}$gaps] ", west and east column"
  }
}

# scan
item scan {
  set wrong {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {![is_sequential $inst]} {
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend wrong "[$inst getName] is [[$inst getMaster] getName]"
      continue
    }
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      lappend wrong "[$inst getName] SE not on scan_en"
    }
  }

  # chains of this level: partitions 8 each; the top's own 8 follow the
  # partitions' 32, and the last holds the mgmt_clk flops
  set chains [llength [bus_bits scan_in]]
  set own [dict get $targets $level chains]
  set first [expr {$chains - $own}]
  if {$chains != [llength [bus_bits scan_out]] || $first < 0 ||
      ($level eq "hop_retimer" && $chains != 40) || ($level eq "hop_port" && $chains != 8)} {
    error "$chains scan inputs and [llength [bus_bits scan_out]] outputs"
  }
  set partition_order {u_port_xm u_port_xp u_port_ym u_port_yp}
  set lengths {}
  set domains {}
  set in_chain [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domain ""
    set last ""
    set end ""
    while {$end eq ""} {
      set sinks [chain_sinks $net]
      set flops [lsearch -all -inline -index 0 $sinks flop]
      set blocks [lsearch -all -inline -index 0 $sinks block]
      set ports [lsearch -all -inline -index 0 $sinks port]
      if {[llength $flops] + [llength $blocks] + [llength $ports] != 1} {
        set end "branches to [llength $sinks] loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      } elseif {[llength $ports] == 1} {
        set end [lindex $ports 0 1]
      } elseif {[llength $blocks] == 1} {
        lassign [lindex $blocks 0] -> inst pin
        set expected [lindex $partition_order [expr {$chain / 8}]]
        if {[$inst getName] ne $expected || $pin ne "scan_in\[[expr {$chain % 8}]\]"} {
          set end "enters [$inst getName] $pin"
        }
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        set last $inst
      } else {
        set inst [lindex $flops 0 1]
        if {[dict exists $in_chain [$inst getName]]} {
          set end "loops at [$inst getName]"
          break
        }
        dict set in_chain [$inst getName] $chain
        set clock [source_port [[$inst findITerm CLK] getNet]]
        if {$domain eq ""} {
          set domain $clock
        } elseif {$clock ne $domain} {
          lappend wrong "chain $chain mixes $domain and $clock at [$inst getName]"
        }
        set net [[$inst findITerm QN] getNet]
        set last $inst
        incr length
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend wrong "chain $chain $end"
    }
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
      lappend wrong "chain $chain ends on [$last getName]"
    }
    if {$chain >= $first} {
      lappend lengths $length
      lappend domains $domain
    }
  }
  if {$level eq "hop_retimer" && [lrange $domains 0 end-1] ne [lrepeat [expr {$own - 1}] clk]} {
    lappend wrong "top chains on [lrange $domains 0 end-1], clk expected"
  }
  if {$level eq "hop_retimer" && [lindex $domains end] ne "mgmt_clk"} {
    lappend wrong "last top chain on [lindex $domains end], mgmt_clk expected"
  }
  if {$level eq "hop_port" && [lsort -unique $domains] ne "clk"} {
    lappend wrong "chains on [lsort -unique $domains], clk expected"
  }
  set chained [dict size $in_chain]
  if {$chained != $scan_flops} {
    lappend wrong "[expr {$scan_flops - $chained}] scan flops in no chain"
  }
  list [expr {[llength $wrong] == 0}] "[llength $wrong] faults" [format ", %d scan flops, %d chains of %s flops, clocks %s%s" \
    $scan_flops $own [join [lsort -integer -unique [list [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]] " to "] \
    [join [lsort -unique $domains] ,] [faults $wrong]]
}

# routing layers: the flow's top layer, and the pins
item layers {
  set limit [dict get $targets $level top_layer]
  set setting [dict get $settings MAX_ROUTING_LAYER]
  set wrong {}
  if {[level_of $setting] > [level_of $limit]} {
    lappend wrong "MAX_ROUTING_LAYER $setting"
  }
  set highest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing_level [[$box getTechLayer] getRoutingLevel]
        set highest [expr {max($highest, $routing_level)}]
        if {$routing_level > [level_of $limit]} {
          lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  list [expr {[llength $wrong] == 0}] "up to M$highest (at most $limit)" ", flow routing up to $setting, pins up to M$highest[faults $wrong]"
}

# spare cells: share of the cell area, and the distance of every flop to
# the middle of a cluster
proc spare_census {} {
  global spare_census
  if {[info exists spare_census]} {
    return $spare_census
  }
  set cell_area 0.0
  set spare_area 0.0
  set clusters [dict create]
  set logic_flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
      set spare_area [expr {$spare_area + $area}]
      regexp {^spare_(\d+)_} [$inst getName] -> cluster
      dict lappend clusters $cluster [inst_center $inst]
    } elseif {[is_sequential $inst]} {
      lappend logic_flops $inst
    }
  }
  if {[dict size $clusters] == 0} {
    error "no spare cells"
  }
  set spare_census [dict create cell_area $cell_area spare_area $spare_area clusters $clusters logic_flops $logic_flops]
  return $spare_census
}

item spare-share {
  set census [spare_census]
  set share [percent [dict get $census spare_area] [dict get $census cell_area]]
  list [expr {$share >= 2.0}] [format "%.2f%% (at least 2)" $share] \
    [format ", %.0f of %.0f um2 of cells in %d clusters" [dict get $census spare_area] \
    [dict get $census cell_area] [dict size [dict get $census clusters]]]
}

item spare-reach {
  set census [spare_census]
  set centers {}
  dict for {cluster points} [dict get $census clusters] {
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend centers [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set farthest 0.0
  set beyond 0
  foreach inst [dict get $census logic_flops] {
    lassign [inst_center $inst] x y
    set nearest 1e9
    foreach center $centers {
      set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > 30.0} {
      incr beyond
    }
  }
  list [expr {$beyond == 0}] [format "%.1f um (at most 30)" $farthest] \
    [format " from a cluster to the farthest flop, %d flops beyond" $beyond]
}

# threshold voltage mix, over the cells that hold logic
item slvt {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![is_logic_cell [$inst getMaster]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [percent $slvt $total]
  list [expr {$share <= 32.0}] [format "%.1f%% (at most 32)" $share] [format ", %d of %d cells, no taps" $slvt $total]
}

if {[llength $failed] == 0} {
  puts "PASS floorplan $level: [join $items {, }]"
} else {
  puts "FAIL floorplan $level: [join $failed {, }]"
  exit 1
}
