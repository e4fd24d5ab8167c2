source $::env(FLOW_LIB_DIR)/query.tcl

# the scan twin has the same D, CLK and QN pins and adds SE and SI
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    return ""
  }
  return "SDF${edge}x${drive}_ASAP7_75t_${vt}"
}

proc swap_to_scan {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no scan twin $twin"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set type [[$iterm getMTerm] getSigType]
      if {$net ne "NULL" && $type ne "POWER" && $type ne "GROUND"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

# the chain's end takes over the pin that the logic ties to a constant,
# behind any port buffer
proc chain_output_sink {port} {
  set sink [[ord::get_db_block] findBTerm $port]
  set net [port_net $port]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $sink
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      return $sink
    }
    if {![string match BUF* $master]} {
      error "scan output $port is driven by $master"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

# a port that switches gets a buffer of its own; the flow's port buffering
# leaves out the scan ports, which are constant or unread until the chains
# are stitched, and the enable, which the constraints hold constant
proc buffer_port {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [port_net $port]
  regsub -all {\W} $port _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_buffer_$name"]

  # the net on the pin keeps the port's name, which extraction and the
  # netlist then agree on
  set port_name [$net getName]
  $net rename "${name}_buffered"
  set outer [odb::dbNet_create $block $port_name]
  $bterm disconnect
  $bterm connect $outer
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outer
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc chain_input_net {port} {
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# chains run out from the inner edge along the upper half of a band of rows
# and back along its lower half, so both ends lie near the scan pins
proc stitch_chains {count buffer} {
  set block [ord::get_db_block]
  buffer_port scan_en $buffer
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend cells [list $x $y $inst]
    }
  }
  set total [llength $cells]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }
  set cells [lsort -real -decreasing -index 1 $cells]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $cells $first $last]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -real -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -real -increasing -index 0 [lrange $band $half end]]]

    buffer_port "scan_in\[$chain\]" $buffer
    set net [chain_input_net "scan_in\[$chain\]"]
    foreach cell $order {
      set inst [lindex $cell 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }

    set sink [chain_output_sink "scan_out\[$chain\]"]
    set old [$sink getNet]
    $sink disconnect
    $sink connect $net
    remove_floating_ties $old
    buffer_port "scan_out\[$chain\]" $buffer
    puts "scan: chain $chain has [llength $order] flops"
  }
  global_connect
}

proc remove_floating_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
