set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first library sets the time unit, so the cells come ahead of the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

# cells
# every register must have a scan twin for the swap after the floorplan, so
# flops with a Q output, set or reset pins and the latches are barred, and so
# are the scan flops themselves
set_dont_use [concat $::env(SYNTH_DONT_USE) {
  SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*
}]

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set include_dirs {}
set list [open $::env(SYNTH_FILE_LIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[string match "+incdir+*" $line]} {
    lappend include_dirs [string range $line 8 end]
  } else {
    lappend files $line
  }
}
close $list

set read_options [list -top $::env(SYNTH_TOP)]
foreach dir $include_dirs {
  lappend read_options -include $dir
}
read_rtl {*}$read_options {*}$files

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also where the enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
