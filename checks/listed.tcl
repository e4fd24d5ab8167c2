# A failed step of items counts as listed only when each failed item has its
# own row in signoff/pending, keyed STEP/ITEM, that gives the figure measured
# now. Where items are named after the log, only those can be listed.
lassign $argv step log pending
set allowed [lrange $argv 3 end]

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# rows of the step
set rows [dict create]
foreach line [read_lines $pending] {
  if {[regexp "^[string map {. \\.} $step]/(\\S+)\\s+(.*)$" $line -> item reason]} {
    dict set rows $item $reason
  }
}

# failed items of the check, and its verdict line
set failed {}
set verdict 0
foreach line [read_lines $log] {
  if {[regexp {^  ([a-z][a-z-]*) +FAIL (\S+)} $line -> item figure]} {
    lappend failed $item $figure
  } elseif {[regexp {^FAIL } $line]} {
    set verdict 1
  }
}

set listed 1
if {!$verdict || [llength $failed] == 0} {
  puts "not listed: $step failed without a verdict on its items"
  set listed 0
}
foreach {item figure} $failed {
  if {[llength $allowed] > 0 && $item ni $allowed} {
    puts "not listed: $step/$item $figure, which no row can excuse here"
    set listed 0
  } elseif {![dict exists $rows $item]} {
    puts "not listed: $step/$item $figure has no row"
    set listed 0
  } elseif {$figure ni [regexp -all -inline {[^\s,;()]+} [dict get $rows $item]]} {
    puts "not listed: $step/$item $figure, where its row gives another figure"
    set listed 0
  } else {
    puts "listed: $step/$item $figure"
  }
}
exit [expr {!$listed}]
