# Global routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS)
file mkdir $reports

# clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# routing capacity
# M2 carries the way into the M1 pins beside the rails, so it keeps back the
# most. Above M3 the grid's straps already take a share, and M5 to M6 cross
# the memories' straps, where a further cut left M6 over capacity along the
# residual columns' pin edges.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M7 0.0

# route
puts "global route"
global_route -guide_file $reports/route.guide -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
puts "timing repair on global routes"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -max_passes 3
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt -verbose
check_placement -verbose

# antennas
# The kit's technology LEF has no antenna rules, so both steps are expected to
# find nothing. They stay in the flow for a kit that has them.
puts "antenna repair"
repair_antennas
check_antennas -report_file $reports/antenna.txt
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing
puts "timing on global routes"
estimate_parasitics -global_routing
write_timing_reports $reports
