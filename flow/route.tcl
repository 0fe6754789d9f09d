# Detailed routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]

# clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# route
set_thread_count $::env(FLOW_THREADS)
puts "detailed route on $::env(FLOW_THREADS) threads"
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# port registers
source $::env(FLOW_DIR)/port_clock.tcl

# repair on routed wires
# The stock commands have no repair of a routed block, so the repair that the
# tool offers comes in through a hook, where there is one.
if {[info exists ::env(ROUTE_REPAIR_HOOK)] && $::env(ROUTE_REPAIR_HOOK) ne ""} {
  puts "timing repair on routed wires"
  source $::env(ROUTE_REPAIR_HOOK)
}

# fillers
# Only the plain fillers go in after routing, in every threshold flavour, since
# a gap beside SLVT cells takes only an SLVT filler. The decap cells carry M1
# shapes that routed wires may already pass over.
puts "filler cells"
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# antennas after fill
check_antennas -report_file $reports/antenna.txt

# unrouted nets
# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set report [open $reports/unrouted.txt w]
puts $report "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
  puts $report $name
}
close $report
puts "unrouted nets: [llength $unrouted]"

# Extraction drops the router's patches, so the database is written first.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing on extracted wires
puts "extraction and timing"
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_reports $reports
