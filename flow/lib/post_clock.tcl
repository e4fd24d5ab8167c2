source $::env(FLOW_LIB_DIR)/query.tcl

# memory clock buffers
# The tree builder sets each register file's leaf buffer beside its clock
# pin, at the end of a channel row, up to 1.4 um of rail from the channel's
# M5 straps, and two such BUFx8 came 0.64% below VSS against the partition's
# 0.5% (run P23). Each buffer that drives memory clock pins alone moves onto
# the nearest pair of straps within reach; legalization follows below.
set strap_reach 3.0
set block [ord::get_db_block]
set ground_straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
      lappend ground_straps [list [um [$wire xMin]] [um [$wire xMax]] [um [$wire yMin]] [um [$wire yMax]]]
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]
        }
      }
    }
  }
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -not $loads fake*clk]] > 0} {
    continue
  }
  lassign [inst_center $inst] x y
  set best ""
  foreach strap $ground_straps {
    lassign $strap left right bottom top
    set pair_center [expr {$right + 0.036}]
    if {$y >= $bottom && $y <= $top && abs($pair_center - $x) <= $strap_reach &&
        ($best eq "" || abs($pair_center - $x) < abs($best - $x))} {
      set best $pair_center
    }
  }
  if {$best ne ""} {
    set width [um [[$inst getMaster] getWidth]]
    $inst setLocation [dbu [snap [expr {$best - $width / 2}] 0.054]] [[$inst getBBox] yMin]
    incr moved
  }
}
puts "post_clock: $moved memory clock buffers moved onto supply straps"

# port budgets count from the mean arrival of the tree, which the
# constraints find only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

repair_timing_helper -setup

# input ports leave about 100 ps at the slow corner for the hold delay that
# the fast corner asks, so hold buffers are not taken from RVT, whose delay
# grows most from fast to slow
set slow_buffers [get_lib_cells */BUF*_ASAP7_75t_R]
set_dont_use $slow_buffers
repair_timing_helper -hold
unset_dont_use $slow_buffers
repair_timing_helper -setup

# the functional constraints hold scan_en constant, so repair passes its
# tree by, but its slew is held to the limit in every mode
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
