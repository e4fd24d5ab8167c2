set job [open [lindex $argv 0] w]
set top $::env(EQUIV_TOP)

proc quoted {words} {
  set items {}
  foreach word $words {
    lappend items '$word'
  }
  return "\[[join $items {, }]\]"
}

# designs
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $::env(EQUIV_LIBRARIES)]"

# claim
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $::env(EQUIV_CLOCKS)]"

# with several clocks the rule would refuse every crossing, so it is off at
# the top, where glitches and crossings go unchecked by this proof
if {$::env(EQUIV_CONTROL_RULE) eq "off"} {
  puts $job "control_rule: off"
}

set constants {}
foreach constant $::env(EQUIV_CONSTANTS) {
  lassign [split $constant =] name value
  lappend constants "$name: $value"
}
if {[llength $constants] > 0} {
  puts $job "constants: {[join $constants {, }]}"
}

# search
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"

close $job
