# Read-back of the hand-off views

set step $::env(CHECK_STEP)
set views $::env(HANDOFF_DIR)
set out_dir $::env(CHECK_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
file mkdir $out_dir
set results_file $out_dir/$step.txt
if {$step ne "lef"} {
  set corner $::env(CHECK_CORNER)
  set tag [dict get {slow SS fast FF} $corner]
  set delays [expr {$corner eq "slow" ? {setup hold} : {hold}}]
  set results_file $out_dir/${step}_$corner.txt
}
set results [open $results_file w]

proc note {args} {
  puts "handoff-check: [join $args]"
  flush stdout
}

proc record {args} {
  puts $::results [join $args]
}

# name the interface groups by direction and port pattern
set groups {
  stream_in   input  s_axis_*
  stream_out  output s_axis_*
  report_out  output rpt_*
  report_in   input  rpt_*
  axil_in     input  s_axil_*
  axil_out    output s_axil_*
}

# list bit names and directions of ports or library pins
proc port_bits {objects} {
  set bits {}
  foreach object $objects {
    if {[$object is_bus]} continue
    dict set bits [get_full_name $object] [get_property $object direction]
  }
  return $bits
}

# record the worst slack of each group
# The paths are found from the group's inputs or to its outputs, so each
# figure belongs to the interface alone and not to the paths inside the block.
proc group_slacks {view corner delays} {
  foreach {group direction pattern} $::groups {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
      record check ${view}_$corner fail "no $direction port matches $pattern"
      continue
    }
    foreach delay $delays {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $side $ports -path_delay [dict get {setup max hold min} $delay] \
                   -group_path_count 1]
      set worst {}
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst eq ""} {
        record check ${view}_$corner fail "no $delay path for $group"
        continue
      }
      lassign $worst slack from to
      record slack $view $corner $delay $group [format %.2f $slack] $from $to
      note "$view $corner $delay $group [format %.2f $slack] ps ($from to $to)"
    }
  }
}

if {$step eq "lef"} {
  # read the abstract on the kit's technology
  note "abstract $views/slsd.lef"
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef -library $views/slsd.lef
  set block [[ord::get_db] findMaster slsd]
  if {$block eq "NULL"} {
    record check lef fail "the LEF has no macro slsd"
  } else {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    record size [$block getWidth] [$block getHeight] $dbu [$block getType]
    note "macro slsd [$block getType], [expr {[$block getWidth] / double($dbu)}] x [expr {[$block getHeight] / double($dbu)}] um"

    # count the shapes of each pin
    foreach terminal [$block getMTerms] {
      set shapes 0
      foreach pin [$terminal getMPins] {
        incr shapes [llength [$pin getGeometry]]
      }
      set use [string tolower [$terminal getSigType]]
      if {$use in {power ground}} {
        record supply [$terminal getName] $use $shapes
        continue
      }
      record port lef [$terminal getName] [string tolower [$terminal getIoType]]
      record shapes [$terminal getName] $shapes
    }
  }
  record done
  close $results
  exit
}

if {$step eq "abstract"} {
  # read the block model and the driver's cell
  # Each corner's model is read in a session of its own, as it was written.
  # With both corners in one session, OpenSTA takes the clock tree paths of
  # the first library read at every corner. The SDC's driving cell needs the
  # buffer's own library, the only kit library read here.
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
  read_liberty $views/slsd_$corner.lib
  set library slsd_$corner
  set cell [get_lib_cells -quiet $library/slsd]
  if {![llength $cell]} {
    record check liberty_$corner fail "the library $library has no cell slsd"
    record done
    close $results
    exit
  }

  # list the model's pins and arcs
  dict for {name direction} [port_bits [get_lib_pins $library/slsd/*]] {
    record port liberty_$corner $name $direction
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    foreach end [list [$arcs from] [$arcs to]] {
      if {$end ne "NULL"} {
        dict lappend roles [$end name] [$arcs role]
      }
    }
  }

  # write a top around the block
  set top_file $out_dir/slsd_top_$corner.v
  note "abstract $corner: top netlist $top_file"
  set names {}
  set declarations {}
  foreach pin [get_lib_pins $library/slsd/*] {
    if {[$pin is_bus_bit]} continue
    set range ""
    if {[$pin is_bus]} {
      set members [$pin member_iterator]
      set indices {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    }
    lappend names [get_name $pin]
    lappend declarations "  [get_property $pin direction] $range[get_name $pin];"
  }
  set top [open $top_file w]
  puts $top "// Top around the slsd model, written by scripts/handoff_check.tcl"
  puts $top "module slsd_top ([join $names {, }]);"
  puts $top [join $declarations \n]
  puts $top "  slsd u_slsd ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $top_file
  link_design slsd_top

  # copy the block constraints for the top
  # The memories' derate names cells that are inside the model, so the copy
  # drops it. The global derates stay, because the model's early and late
  # arcs are only about 3% apart (536.97 and 553.33 ps from axil_clk to
  # s_axil_arready at the slow corner), not the 10% of a derated path.
  set sdc_file $out_dir/slsd_top_func.sdc
  set source [open $views/slsd_func.sdc]
  set copy [open $sdc_file w]
  puts $copy "# slsd_func.sdc for the top, written by scripts/handoff_check.tcl"
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set macros |set_timing_derate .*\$macros)} $line]} {
      puts $copy "# dropped at the top: $line"
      incr dropped
      continue
    }

    # count the budgets from the block's reference registers
    # Inside the block the SDC measures every budget from the clock at one
    # register of the tree. At the top that register is inside the model, so
    # each clock gets a virtual twin whose latency is that register's
    # arrival from the flat run: late for maximum delays and early for
    # minimum ones. The outputs' twin has the two swapped, because a virtual
    # clock that captures takes its minimum latency for setup.
    if {[regexp {^\s*source .*sdc\.tcl} $line]} {
      puts $copy "# replaced at the top: $line"
      continue
    }
    if {[regexp {^\s*set (core|bus)_edge } $line -> domain]} {
      set clock [dict get {core clk bus axil_clk} $domain]
      puts $copy "set ${domain}_edge {-clock ${clock}_reference}"
      puts $copy "set ${domain}_edge_out {-clock ${clock}_reference_out}"
      continue
    }
    if {[regexp {^\s*set_output_delay} $line]} {
      set line [string map {{$core_edge} {$core_edge_out} {$bus_edge} {$bus_edge_out}} $line]
    }
    puts $copy $line
    if {[regexp {^\s*create_generated_clock} $line]} {
      foreach {clock early late period} $::env(CHECK_REFERENCE) {
        puts $copy "create_clock -name ${clock}_reference -period $period"
        puts $copy "set_clock_latency -min $early \[get_clocks ${clock}_reference\]"
        puts $copy "set_clock_latency -max $late \[get_clocks ${clock}_reference\]"
        puts $copy "create_clock -name ${clock}_reference_out -period $period"
        puts $copy "set_clock_latency -min $late \[get_clocks ${clock}_reference_out\]"
        puts $copy "set_clock_latency -max $early \[get_clocks ${clock}_reference_out\]"
      }
    }
  }
  close $source
  close $copy
  note "abstract $corner: constraints $sdc_file, $dropped lines of the memories' derate dropped"

  # read them with the block's clocks propagated
  # The top has no tree, so the clocks reach the model's pins at their edges,
  # and the model's own clock tree paths then enter each check and arc.
  set ::flow_free_test_pins 0
  read_sdc $sdc_file
  set_propagated_clock [get_clocks {clk axil_clk}]

  # find ports without a check or an arc
  # Ports that the SDC holds by case analysis need none in this mode, and
  # inputs that nothing reads are left for the flat run to confirm.
  foreach pin [get_lib_pins $library/slsd/*] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    set found [expr {[dict exists $roles $name] ? [lsort -unique [dict get $roles $name]] : {}}]
    record arcs liberty_$corner $name [join [lmap role $found {string map {" " _} $role}] ,]
    if {[lsearch -regexp $found {^(setup|hold|Reg Clk to Q|combinational|width)$}] >= 0} continue
    set constant [sta::pin_sim_logic_value [get_pins u_slsd/$name]]
    record noarc liberty_$corner $name [expr {$constant in {0 1} ? "case_$constant" : "none"}]
  }

  # find timed ports without a constrained path
  set open {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins u_slsd/$name]
    if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} continue
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $side $port -path_delay max]]} {
      lappend open $name
    }
  }
  record unconstrained abstract $corner {*}$open
  note "abstract $corner: [llength $open] ports without a constrained path: $open"

  # time each interface
  group_slacks abstract $corner $delays
  record done
  close $results
  exit
}

if {$step eq "flat"} {
  # read the kit's cells and memories of one corner, as the timing view did
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
  }
  foreach memory {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $lib_dir/$memory.lib
  }

  # read the routed netlist
  note "flat $corner: netlist $views/slsd.v"
  read_verilog $views/slsd.v
  link_design slsd
  dict for {name direction} [port_bits [get_ports *]] {
    record port netlist $name $direction
  }

  # find inputs that nothing reads
  foreach port [get_ports * -filter "direction == input"] {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      record unloaded [get_full_name $port]
    }
  }

  # read the parasitics
  note "flat $corner: [llength [get_cells *]] instances, parasitics $views/slsd.spef"
  read_spef $views/slsd.spef

  # apply the block constraints on the built tree
  # The parasitics are read first, so that the port budgets are taken from
  # the routed tree's mean clock arrival.
  set ::clock_tree_built 1
  set ::flow_free_test_pins 0
  read_sdc $views/slsd_func.sdc
  set_propagated_clock [all_clocks]
  note "flat $corner: mean clock arrival clk [format %.1f [mean_clock_arrival clk]] ps,\
    axil_clk [format %.1f [mean_clock_arrival axil_clk]] ps"

  # record the reference register of each clock
  # The budgets count from the clock at the register that the SDC picks as
  # nearest the tree's mean, its late arrival for maximum delays and its
  # early one for minimum delays. The top needs both figures.
  foreach clock {clk axil_clk} {
    set edge [at_mean_arrival $clock]
    set index [lsearch $edge -reference_pin]
    if {$index < 0} {
      record check flat_$corner fail "no reference register for $clock"
      continue
    }
    set pin [lindex $edge [expr {$index + 1}]]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      record check flat_$corner fail "no rising arrival at [get_full_name $pin]: [string map {\n { }} $text]"
      continue
    }
    record reference $clock $early $late [get_full_name $pin] [get_property [get_clocks $clock] period]
    note "flat $corner: $clock budgets from [get_full_name $pin], early $early ps, late $late ps"
  }

  # time each interface
  group_slacks flat $corner $delays
  record done
  close $results
  exit
}

error "unknown CHECK_STEP $step"
