# Floorplan of the block

source $::env(FLOW_DIR)/setup.tcl

# outline size
# The L holds the netlist, with its flops already counted as scan flops and the
# spare cells added, at the starting utilization. Its bounding box keeps the
# aspect of the settings but never gets lower than the eight residual memories
# of a column and a tapped strip under them. The notch is the northeast quarter,
# so the L has three quarters of the box.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set cell_area [expr {$cell_area * (1.0 + $::env(SPARE_SHARE) / 100.0)}]
set l_area [expr {($cell_area + $macro_area) / ($::env(START_UTILIZATION) / 100.0)}]

set site_width 0.054
set row_height 0.27
set ram_width 16.72
set ram_height 42.0
# Stack the memories two M4 tracks apart: abutted, the pin 48 nm above a
# memory's lower edge broke M4 spacing to the obstruction of the one below.
set ram_height [expr {$ram_height + 0.096}]
set aspect $::env(OUTLINE_ASPECT)
set lowest [expr {8 * $ram_height + 14.5}]
set die_width [expr {sqrt($l_area / 0.75 / $aspect)}]
set die_height [expr {max($die_width * $aspect, $lowest)}]
set die_width [expr {$l_area / 0.75 / $die_height}]
set die_width [expr {ceil($die_width / 2 / $site_width) * 2 * $site_width}]
set die_height [expr {ceil($die_height / 2 / $row_height) * 2 * $row_height}]
puts [format "outline: cells %.0f um2 with spares, memories %.0f um2, L %.0f um2, box %.2f x %.2f um" \
  $cell_area $macro_area $l_area $die_width $die_height]

# outline
# An L: the northeast quarter of the bounding box belongs to the neighbouring
# block, so the die is a polygon and no row, wire or pin goes there. The inner
# corner sits half a row above a row edge, so that the top rail of the south arm
# lies inside the core and its straps reach it.
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$die_height / 2 - $row_height / 2}]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

proc memories_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc index_after {name label} {
  regexp "${label}\\\\?\\\[(\[0-9\]+)\\\\?\\\]" $name -> index
  return $index
}

proc place_memory {inst x y orientation} {
  # Snap to the M4 track pitch, where the router reaches the memories' pins.
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# residual buffer
# Four columns of eight memories fill the west arm. Each pair of columns faces
# a lane channel, and the western column of a pair is mirrored so that its pins,
# all on the left edge, face the channel too. Channel c holds antenna 2c in its
# northern half and antenna 2c+1 in its southern half; banks 0 to 3 sit in the
# western column and 4 to 7 in the eastern one, from north to south. The two
# channels share what the columns leave of the arm, so the last column ends
# exactly on the notch.
set lane_channel [expr {($notch_x - 4 * $ram_width) / 2}]
set pair_width [expr {2 * $ram_width + $lane_channel}]
foreach inst [memories_matching *u_rbuf*gen_antenna*gen_bank*u_ram*] {
  set name [$inst getName]
  set antenna [index_after $name gen_antenna]
  set bank [index_after $name gen_bank]
  set channel [expr {$antenna / 2}]
  set slot [expr {($antenna % 2) * 4 + $bank % 4 + 1}]
  set y [expr {$die_height - $slot * $ram_height}]
  if {$bank < 4} {
    place_memory $inst [expr {$channel * $pair_width}] $y MY
  } else {
    place_memory $inst [expr {$channel * $pair_width + $ram_width + $lane_channel}] $y R0
  }
}

# detector memories
# The four reconstruction buffers stand in one column against the residual
# buffer, flush with the notch, pins east. The S-PSS waveform memory faces them
# across the detector's channel.
set detector_channel 30.0
set slot 1
foreach inst [memories_matching *u_det*u_recon*] {
  place_memory $inst $notch_x [expr {$notch_y - $slot * $ram_height}] MY
  incr slot
}
set inner_column [expr {$notch_x + $ram_width + $detector_channel}]
foreach inst [memories_matching *u_det*u_waveform*] {
  place_memory $inst $inner_column [expr {$notch_y - $ram_height}] R0
}

# template memory
# It sits at the west end of the search spine, which runs east along the middle
# of the south arm, with its pins towards the engines.
set spine_y [expr {$notch_y / 2}]
foreach inst [memories_matching *u_search*u_template*] {
  place_memory $inst $inner_column [expr {$spine_y - $ram_height / 2}] MY
}

# candidate lists
# Both lists stand near the east edge, between the peak finder at the east end
# of the spine and the sequencer along the south edge. They draw as much as a
# track table each on a smaller area, so they stand apart and away from the
# edge, with grid and tapped rows all round them.
set list_width 6.08
set list_height 16.8
set list_gap 10.8
set list_x [expr {$die_width - $list_width - $list_gap}]
set list_y 40.0
foreach inst [memories_matching *u_search*u_list*] {
  place_memory $inst $list_x $list_y R0
  set list_y [expr {$list_y + $list_height + $list_gap}]
}

# track table
# The three tables stand on the south edge with gaps wide enough for tapped rows.
set table_width 8.36
set table_gap 16.0
set table_x [expr {$notch_x + 60.0}]
foreach inst [memories_matching *u_trk*u_*] {
  place_memory $inst $table_x 0 R0
  set table_x [expr {$table_x + $table_width + $table_gap}]
}

# every memory placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "memory [$inst getName] has no place in the floorplan"
  }
}

# hold buffer room
# Every memory input needs hold buffers at every corner. A strip along each pin
# edge is kept from global placement, so that repair can put them next to the
# pins. The blockage is soft because taps stand in it.
set pin_strip 4.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list $x1 $y0 [expr {min($x1 + $pin_strip, $die_width)}] $y1]
  } else {
    set strip [list [expr {max($x0 - $pin_strip, 0)}] $y0 $x0 $y1]
  }
  create_blockage -region $strip -soft
}

# short gap under the reconstruction buffers
# A strip under the lowest buffer that is too low for tapped rows stays empty.
foreach inst [memories_matching *u_det*u_recon*] {
  set box [$inst getBBox]
  set gap [expr {double([$box yMin]) / $dbu}]
  if {$gap > 0 && $gap < 14.0} {
    create_blockage -region [list [expr {double([$box xMin]) / $dbu}] 0 [expr {double([$box xMax]) / $dbu}] $gap]
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# power grid
source $::env(FLOW_DIR)/pdn.tcl

# pins
# The stream enters on the west edge beside the residual memories, a quarter of
# their stack for each antenna: antennas 0 and 2 beside the northern half,
# where their banks are, and 1 and 3 beside the southern one. The memories stand
# flush with that edge, so the pins are set one by one on M6, which runs over
# them.
set stack_top $die_height
set band_height [expr {2 * $ram_height}]
set stream_pitch [expr {($band_height - 8.0) / 32}]
foreach {antenna band} {0 0 2 1 1 2 3 3} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set y [expr {$stack_top - ($band + 1) * $band_height + 4.0 + ($bit + 0.5) * $stream_pitch}]
    place_pin -pin_name "s_axis_tdata\[[expr {32 * $antenna + $bit}]\]" -layer M6 \
      -location [list 0 $y] -force_to_die_boundary
  }
}
# The handshake pins sit just below the stack, nearer the south edge, because
# the reset pin there reaches s_axis_tready within one port budget.
set y [expr {$stack_top - 8 * $ram_height - 9.0}]
foreach name {s_axis_tvalid s_axis_tready s_axis_tuser} {
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + 3.0}]
}

# The clock enters on the south edge below the centroid of the L, which lies at
# 5/12 of the width, and every other port leaves on the south edge too.
set clock_x [expr {5.0 * $die_width / 12}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {test_mode scan_enable scan_in* scan_out* rst_n}] \
  -region bottom:4-[expr {$clock_x - 10}]
set_io_pin_constraint -pin_names [get_ports {axil_clk axil_rst_n}] \
  -region bottom:[expr {$clock_x + 6}]-[expr {$clock_x + 20}]
set_io_pin_constraint -pin_names [get_ports s_axil_*] -region bottom:[expr {$notch_x + 4}]-[expr {$die_width - 50}]
set_io_pin_constraint -pin_names [get_ports rpt_*] -region bottom:[expr {$die_width - 48}]-[expr {$die_width - 4}]
place_pins -hor_layers M6 -ver_layers M5

# scan flops
source $::env(FLOW_DIR)/scan_swap.tcl
global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
