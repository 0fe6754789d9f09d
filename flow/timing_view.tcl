# Timing view of one corner

source $::env(FLOW_DIR)/setup.tcl

# clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

# Liberty
set corner $::env(FLOW_CORNERS)
puts "timing view at the $corner corner"
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $::env(OUT_LIB)
