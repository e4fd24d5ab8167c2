package require json

# The drops of the levels add, since a partition's grid hangs from the
# top's. The worst drop of each level is summed per rail, which takes the
# partition's worst point as if it sat under the top's worst point.
set limit 3.0
set reports $argv

set drops [dict create]
set missing {}
foreach report $reports {
  if {![file exists $report]} {
    lappend missing "no report $report"
    continue
  }
  set file [open $report]
  set text [read $file]
  close $file
  if {[catch {json::json2dict $text} result]} {
    lappend missing "$report is not JSON: $result"
    continue
  }
  set level [dict get $result name]
  if {![dict exists $result checks ir items]} {
    lappend missing "$level: no IR check in $report"
    continue
  }
  set found 0
  foreach entry [dict get $result checks ir items] {
    set name [dict get $entry name]
    set text [dict get $entry text]
    if {![regexp {^drop/(.+)$} $name -> rail]} {
      continue
    }
    if {![regexp {^([-+.\deE]+) %} $text -> share]} {
      lappend missing "$level $rail: no drop in '$text'"
      continue
    }
    puts [format "ir: %-12s %-4s %.3f%%  %s" $level $rail $share $text]
    dict set drops $rail $level $share
    incr found
  }
  if {$found == 0} {
    lappend missing "$level: the IR check has no drop items in $report"
  }
}
if {[llength $missing] > 0} {
  puts "FAIL ir: [join $missing {; }]"
  exit 1
}

set texts {}
set over {}
dict for {rail levels} $drops {
  if {[dict size $levels] != [llength $reports]} {
    lappend over "$rail measured at [dict size $levels] of [llength $reports] levels"
    continue
  }
  set sum [tcl::mathop::+ {*}[dict values $levels]]
  set text [format "%s %.3f%% (%s)" $rail $sum [join [lmap {level share} $levels {format "%s %.3f" $level $share}] " + "]]
  lappend texts $text
  if {$sum > $limit} {
    lappend over $text
  }
}
if {[llength $over] > 0} {
  puts "FAIL ir: [join $over {; }], at most $limit% a rail"
  exit 1
}
puts "PASS ir: [join $texts {; }], at most $limit% a rail"
