source $::env(FLOW_LIB_DIR)/query.tcl

# the tree builder gives macros a tree of their own, early against the
# registers, so their clock pins leave the net before the tree is built
proc detach_macro_clocks {pins} {
  global detached_clock_pins
  set detached_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend detached_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached_clock_pins] macro clock pins detached"
}

# the net of the tree that a leaf net hangs from, through the tree's buffers
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CKBUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# each pin joins the leaf net of the nearest register on the same clock
proc attach_macro_clocks {} {
  global detached_clock_pins
  set leaves {}
  foreach inst [flops] {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend leaves [list [inst_center $inst] $net [clock_root $net]]
    }
  }
  foreach entry $detached_clock_pins {
    lassign $entry iterm root
    set here [inst_center [$iterm getInst]]
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf place net leaf_root
      if {$leaf_root ne $root} {
        continue
      }
      set distance [expr {abs([lindex $place 0] - [lindex $here 0]) + abs([lindex $place 1] - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no register leaf on [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
  }
  puts "clock: [llength $detached_clock_pins] macro clock pins on register leaves"
}
