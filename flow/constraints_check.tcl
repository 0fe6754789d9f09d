# Constraint check of one mode

source $::env(FLOW_DIR)/setup.tcl

# clocks as built
set ::clock_tree_built 1
puts "constraints: $::env(FLOW_SDC)"
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gaps
check_setup -verbose > $::env(OUT_REPORT)
