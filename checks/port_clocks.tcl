set items {}
set failed {}

if {[catch {source [file join [file dirname [info script]] read_flat.tcl]} message]} {
  puts "FAIL clocks $::env(FLAT_TOP): $message"
  exit 1
}
puts "clocks $top: [join $::env(FLAT_NETLISTS) { }], [llength [dict keys $blocks]] block copies"

# a port budget counts from the mean clock arrival at the level's own
# registers, and assumes no port register more than this off it
set limit 20.0

proc item {name ok text} {
  global items failed
  puts [format "  %-22s %s %s" $name [expr {$ok ? "ok  " : "FAIL"}] $text]
  lappend items $name
  if {!$ok} {
    lappend failed $name
  }
}

# Ports with budgets that are no share of a register's clock: clocks, the
# scan ports, which are timed in shift mode alone, the reset pins, whose
# registers spread over the whole level, and the tied link code.
set unbudgeted {clk mgmt_clk scan_* test_mode rst_n mgmt_rst_n link_id*}

proc budgeted {pins} {
  set kept {}
  foreach pin $pins {
    set name [get_name $pin]
    set skip 0
    foreach pattern $::unbudgeted {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $pin
    }
  }
  return $kept
}

# rising-edge registers of the tree; macros and clock gates are no sinks
# clock pin -> {clock {corner arrival}}, midway between early and late
set arrival [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [llength [get_pins -of_objects $cell -filter "is_clock == 1 && direction == output"]] > 0} {
    continue
  }
  foreach corner {slow fast} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    foreach line [split $text "\n"] {
      if {[regexp {^\((\S+) \^\) r ([-\d.]+):([-\d.]+)} [string trim $line] -> clock early late]} {
        set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        dict set arrival $pin $clock $corner [expr {($early + $late) / 2.0 - $rise}]
      }
    }
  }
}
if {[dict size $arrival] == 0} {
  error "no register clock pin has a clock arrival"
}

# mean arrival of each clock at the level's own registers
set sums [dict create]
dict for {pin clocks} $arrival {
  if {[owner [get_full_name $pin]] ne $top} {
    continue
  }
  dict for {clock corners} $clocks {
    dict for {corner time} $corners {
      dict incr count "$clock $corner"
      dict set sums "$clock $corner" [expr {[dict exists $sums "$clock $corner"] ?
        [dict get $sums "$clock $corner"] + $time : $time}]
    }
  }
}
set mean [dict create]
dict for {key sum} $sums {
  dict set mean $key [expr {$sum / [dict get $count $key]}]
}

# register clock pins that launch into or capture from a set of pins
proc port_registers {inputs outputs} {
  set found {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
      lappend found {*}$clock_pins
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only] {
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
      }
    }
  }
  set unique [dict create]
  foreach pin $found {
    if {[dict exists $::arrival $pin]} {
      dict set unique $pin 1
    }
  }
  return [dict keys $unique]
}

# the registers' worst distance from the level's mean at each corner
proc arrival_item {name pins} {
  global arrival mean limit
  if {[llength $pins] == 0} {
    error "no registers on the ports of $name"
  }
  set texts {}
  set ok 1
  foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      dict for {clock corners} [dict get $arrival $pin] {
        if {![dict exists $mean "$clock $corner"]} {
          error "no mean arrival of $clock at the registers of $::top"
        }
        set off [expr {[dict get $corners $corner] - [dict get $mean "$clock $corner"]}]
        if {abs($off) > abs($worst) || $worst_pin eq ""} {
          set worst $off
          set worst_pin $pin
        }
      }
    }
    if {abs($worst) > $limit} {
      set ok 0
    }
    lappend texts [format "%s %+.1f ps (%s)" $corner $worst [short_name $worst_pin]]
  }
  item $name $ok "[llength $pins] registers, worst off the mean [join $texts {, }], at most $limit"
}

# mean arrivals and insertion delays
set texts {}
dict for {key time} $mean {
  lappend texts [format "%s %.1f ps" $key $time]
}
puts "  mean arrival at the registers of $top: [join $texts {, }]"

# the level's own ports
arrival_item "ports of $top" [port_registers [budgeted [all_inputs]] [budgeted [all_outputs]]]

# each block copy, from both sides of its pins, and its insertion delay
# against the level's mean
foreach instance [dict keys $blocks] {
  set pins [budgeted [get_pins $instance/*]]
  set inputs [lsearch -all -inline -exact -index 0 [lmap pin $pins {list [get_property $pin direction] $pin}] input]
  set outputs [lsearch -all -inline -exact -index 0 [lmap pin $pins {list [get_property $pin direction] $pin}] output]
  set inputs [lmap entry $inputs {lindex $entry 1}]
  set outputs [lmap entry $outputs {lindex $entry 1}]
  set inside [port_registers $inputs $outputs]
  set outside [port_registers $outputs $inputs]
  arrival_item "ports of $instance" [concat $inside $outside]

  set texts {}
  set ok 1
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    dict for {pin clocks} $arrival {
      if {[owner [get_full_name $pin]] eq $instance && [dict exists $clocks clk $corner]} {
        set sum [expr {$sum + [dict get $clocks clk $corner]}]
        incr count
      }
    }
    set off [expr {$sum / $count - [dict get $mean "clk $corner"]}]
    if {abs($off) > $limit} {
      set ok 0
    }
    lappend texts [format "%s %+.1f ps" $corner $off]
  }
  item "insertion $instance" $ok "mean of its registers off the level's [join $texts {, }], at most $limit"
}

if {[llength $failed] == 0} {
  puts "PASS clocks $top: [join $items {, }]"
} else {
  puts "FAIL clocks $top: [join $failed {, }]"
  exit 1
}
