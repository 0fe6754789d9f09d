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

# markers left after repair
# A marker that survives the repair is cleared by routing its signal nets once
# more, with the metal on both sides of the marker's layer blocked over its
# box for that route alone, since the router would otherwise repeat the same
# wire from the same guides.
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set marker_nets {}
set marker_boxes {}
set report [open $reports/route_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend marker_nets [string range $source 4 end]
      }
    }
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend marker_boxes [list $x1 $y1 $x2 $y2 $layer]
  }
}
close $report
set marker_nets [lsort -unique $marker_nets]
if {[llength $marker_nets]} {
  puts "router markers left on [llength $marker_nets] nets: [join $marker_nets { }]"
  set blocks {}
  foreach box $marker_boxes {
    lassign $box x1 y1 x2 y2 name
    set layer [$tech findLayer $name]
    set levels [list [$layer getRoutingLevel]]
    if {[$layer getType] eq "CUT"} {
      set levels [list [[$layer getLowerLayer] getRoutingLevel] [[$layer getUpperLayer] getRoutingLevel]]
    }
    foreach level $levels {
      set metal [$tech findRoutingLayer $level]
      lappend blocks [odb::dbObstruction_create $block $metal [expr {int(($x1 - 0.1) * $dbu)}] \
        [expr {int(($y1 - 0.1) * $dbu)}] [expr {int(($x2 + 0.1) * $dbu)}] [expr {int(($y2 + 0.1) * $dbu)}]]
    }
  }
  global_route -start_incremental
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  foreach obstruction $blocks {
    odb::dbObstruction_destroy $obstruction
  }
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
