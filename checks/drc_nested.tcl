# The top's DRC draws its own black boxes as their LEF pins and leaves out
# the markers on them, but the register files and tables inside the
# partition copies stand in the partition's GDS as empty cells. The grid's
# via landings on their M4 supply pins then read as markers of the top.
# This check passes only if every marker of the given rules lies on such a
# nested memory macro, which the partition's own DRC run treats as its
# abstract's own.
set rules [split $::env(DRC_RULES) ,]
set margin 1.0

proc fail {message} {
  puts "FAIL drc $::env(DRC_LEVEL): $message"
  exit 1
}

foreach name {DRC_VIOLATIONS DRC_TOP_DEF DRC_PORT_ODB} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name)"
  }
}

# memory macros of the partition, in its own coordinates
read_db $::env(DRC_PORT_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set port_width [expr {[$die dx] / $units}]
set port_height [expr {[$die dy] / $units}]
set memories {}
foreach inst [$block getInsts] {
  if {[string match fake* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend memories [list [$inst getName] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
      [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
}
if {[llength $memories] == 0} {
  fail "the partition holds no memory macro"
}

# partition copies in the top
set def [open $::env(DRC_TOP_DEF)]
set def_units ""
set copies {}
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^\s*- (\S+) hop_port .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name x y orient]} {
    if {$orient ni {N FN}} {
      fail "copy $name stands in orientation $orient"
    }
    lappend copies [list $name [expr {$x / double($def_units)}] [expr {$y / double($def_units)}] $orient]
  }
  if {[string match "END COMPONENTS*" [string trim $line]]} {
    break
  }
}
close $def
if {[llength $copies] != 4} {
  fail "[llength $copies] partition copies in $::env(DRC_TOP_DEF), 4 expected"
}

# markers
set total 0
set on_memory 0
set off {}
set violations [open $::env(DRC_VIOLATIONS)]
while {[gets $violations line] >= 0} {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
    fail "unread line in $::env(DRC_VIOLATIONS): $line"
  }
  lassign $line rule x1 y1 x2 y2
  if {$rule ni $rules} {
    continue
  }
  incr total
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  set place ""
  foreach copy $copies {
    lassign $copy name left bottom orient
    if {$x < $left || $x > $left + $port_width || $y < $bottom || $y > $bottom + $port_height} {
      continue
    }
    set local_x [expr {$orient eq "N" ? $x - $left : $left + $port_width - $x}]
    set local_y [expr {$y - $bottom}]
    foreach memory $memories {
      lassign $memory macro macro_left macro_bottom macro_right macro_top
      if {$local_x >= $macro_left - $margin && $local_x <= $macro_right + $margin &&
          $local_y >= $macro_bottom - $margin && $local_y <= $macro_top + $margin} {
        set place "$name/$macro"
        break
      }
    }
    break
  }
  if {$place eq ""} {
    lappend off [format "%s at (%.3f, %.3f)" $rule $x $y]
  } else {
    incr on_memory
  }
}
close $violations

puts [format "  markers      %s %d of rules %s, %d on memory macros in the partition copies" \
  [expr {[llength $off] == 0 ? "ok  " : "FAIL"}] $total [join $rules ,] $on_memory]
if {[llength $off] > 0} {
  puts "  off macros   [llength $off]: [join [lrange $off 0 4] {; }]"
  puts "FAIL drc $::env(DRC_LEVEL): [llength $off] markers off the nested memory macros"
  exit 1
}
puts "PASS drc $::env(DRC_LEVEL): $total markers of [join $rules ,], all on memory macros in the partition copies"
