# Placement

source $::env(FLOW_DIR)/setup.tcl
set reports $::env(REPORTS)
file mkdir $reports

# global placement at the real clock
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains by location
source $::env(FLOW_DIR)/scan_stitch.tcl

# spare cell groups
# They come after the stitch, which stops on a scan flop whose clock is not a
# port's, and so the spare flops stay out of the chains.
source $::env(FLOW_DIR)/spares.tcl

# port buffers and electrical repair
# scan_enable reaches every scan flop, so repair builds its buffer tree here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# setup repair at the ideal clock
# The tree comes later, so this pass mends the paths that logic and placement
# make long, and leaves skew to the clock tree stage.
repair_timing -setup -max_passes 3

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# timing
# Setup is worst at the slow corner, which the path reports name.
estimate_parasitics -placement
report_design_area > $reports/area.txt
report_wns > $reports/timing.txt
report_tns >> $reports/timing.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $reports/timing_paths.txt
report_failing_paths -format tsv -max_count 2000 -scene slow -file $reports/failing_paths.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
