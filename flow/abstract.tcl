# Abstract of a finished layout

source $::env(FLOW_DIR)/setup.tcl

# write the abstract
puts "abstract of $::env(IN_DB)"
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
