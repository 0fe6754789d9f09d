# Clock tree

source $::env(FLOW_DIR)/setup.tcl
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# memory clock pins off the tree
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the flops, which costs thousands of hold buffers. Their clock pins
# are taken off before the build and hung on the register tree after it.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[$term isClocked] && [$term getNet] ne "NULL"} {
      lappend memory_clocks $term [$term getNet]
      $term disconnect
    }
  }
}

# tree
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# memories onto the nearest register leaf of their clock
foreach {term root_net} $memory_clocks {
  set inst [$term getInst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    if {[string match spare* [$flop getName]]} continue
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $term connect $best
}

# timing after the tree
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
repair_timing -setup -max_passes 3
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing
estimate_parasitics -placement
report_clock_skew > $reports/clock_skew.txt
report_wns > $reports/timing.txt
report_tns >> $reports/timing.txt
report_worst_slack -min >> $reports/timing.txt
report_tns -min >> $reports/timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/timing_paths.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $reports/hold_paths.txt
