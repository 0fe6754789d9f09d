# Final layout and reports

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set reports $::env(REPORTS)
set out_dir $::env(OUT_DIR)
file mkdir $reports
set block [ord::get_db_block]

# clocks as built
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# layout
puts "final layout"
write_db $out_dir/final.odb
write_def $out_dir/final.def

# netlists
# The plain netlist leaves out the fillers and taps, which have no logic. The
# one with supply pins keeps every cell.
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
write_verilog -include_pwr_gnd $out_dir/final_pg.v

# abstract
write_abstract_lef -bloat_occupied_layers $out_dir/final.lef

# placement and macros
check_placement -verbose -report_file_name $reports/placement.txt
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set report [open $reports/macros.txt w]
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {![$inst isFixed]} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts $report "illegal [$inst getName]: [join $faults {, }]"
  } else {
    puts $report "legal [$inst getName]"
  }
}
close $report

# supply pins
set open_pins {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
set report [open $reports/supply.txt w]
puts $report "unconnected supply pins: [llength $open_pins]"
foreach pin $open_pins {
  puts $report $pin
}
close $report
puts "unconnected supply pins: [llength $open_pins]"

# parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners. The
# timer sees the extraction only once the SPEF is read back. It is read for
# each corner by name, because a single read can leave the fast corner's hold
# off against sign-off.
puts "extraction"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}

# timing on extracted wires
puts "final timing"
write_timing_reports $reports
