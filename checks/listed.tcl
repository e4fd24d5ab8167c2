# A failed step of items counts as listed only when its check reached its own
# verdict, that verdict names exactly the items that fail, and each of them
# has its own row in signoff/pending, keyed STEP/ITEM, that gives the figure
# measured now. A check that stopped before its verdict judged only some
# items, so it is never listed.
lassign $argv step log pending

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc unlisted {text} {
  puts "not listed: $text"
  exit 1
}

if {![regexp {^ci-([a-z]+)-(\S+)$} $step -> check level]} {
  unlisted "$step is not a step of a check and a level"
}

# rows of the step
set rows [dict create]
foreach line [read_lines $pending] {
  if {[regexp "^[string map {. \\.} $step]/(\\S+)\\s+(.*)$" $line -> item reason]} {
    dict set rows $item $reason
  }
}

# failed items of the check, and every verdict line in the log
set failed {}
set verdicts {}
foreach line [read_lines $log] {
  if {[regexp {^  ([a-z][a-z-]*) +FAIL (.*)$} $line -> item text]} {
    lappend failed $item $text
  } elseif {[regexp {^FAIL } $line]} {
    lappend verdicts $line
  }
}

# the check's own verdict, alone, naming each failed item with its figure in
# the order of the item lines
set head "FAIL $check $level: "
if {[llength $verdicts] != 1 || [string first $head [lindex $verdicts 0]] != 0} {
  unlisted "$step has no verdict of its own check ([llength $verdicts] FAIL lines: [join $verdicts { | }])"
}
set named [split [string map [list ", " \x1f] [string range [lindex $verdicts 0] [string length $head] end]] \x1f]
foreach {item text} $failed entry $named {
  if {$item eq "" || [string first "$item " $entry] != 0 || [string first [string range $entry [string length "$item "] end] $text] != 0} {
    unlisted "$step: the verdict gives '$entry' where the item line fails '$item' with '$text'"
  }
  if {[string match "cannot check*" $text]} {
    unlisted "$step/$item was not judged: $text"
  }
}
if {[llength $failed] == 0} {
  unlisted "$step: no item line fails"
}

set listed 1
foreach {item text} $failed {
  set figure [lindex [split $text] 0]
  if {![dict exists $rows $item]} {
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
