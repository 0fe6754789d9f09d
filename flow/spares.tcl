# Spare cell groups

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# refuse a second run
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    error "spare cell [$inst getName] is already in the design"
  }
}

# group contents
# The kit has no two-input mux, so a second inverter stands for it. Each group
# has its own tie-low cell, so that every tied input is a short local wire that
# an ECO can cut without touching another group, and the respin's logic 1 comes
# from the group's inverter on that net. The flops are the kit's scan flops with
# their clocks tied low, so the scan chains must be stitched before this runs.
set group_cells {
  flop0   SDFHx1_ASAP7_75t_R
  tie     TIELOx1_ASAP7_75t_R
  nand2   NAND2x1_ASAP7_75t_R
  nor2    NOR2x1_ASAP7_75t_R
  inv     INVx1_ASAP7_75t_R
  aoi21   AOI21x1_ASAP7_75t_R
  ao22    AO22x1_ASAP7_75t_R
  mux_inv INVx1_ASAP7_75t_R
  flop1   SDFHx1_ASAP7_75t_R
}
set group_width 0
foreach {role master_name} $group_cells {
  set master($role) [$db findMaster $master_name]
  if {$master($role) eq "NULL"} {
    error "the library has no $master_name for the spare groups"
  }
  incr group_width [$master($role) getWidth]
}
set logic_per_group [expr {[llength $group_cells] / 2 - 1}]

# instances after the scan swap
set instances 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} continue
  incr instances
}

# groups needed for the share
# The groups are sized for 15% more instances than the netlist has now, because
# repair, the clock tree and hold fixing add buffers after this step and the
# share must still hold at sign-off. Tie cells are not counted as spares.
set share [expr {([info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 1.5) / 100.0}]
set growth 1.15
set groups_needed [expr {int(ceil($share * $instances * $growth \
  / ($logic_per_group - $share * ($logic_per_group + 1))))}]
puts [format "spares: %d instances, %d groups needed for %.2f%% with %.0f%% growth" \
  $instances $groups_needed [expr {100 * $share}] [expr {100 * ($growth - 1)}]]

# rows by index
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - $core_y0) / $row_height}]
  lappend row_spans($index) [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# blockages
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return {x row orientation} of a group centred near (x, y), or nothing when
# no free row there holds a whole group. With a search of zero the group must
# fit on the spot; otherwise rows up to that many away are tried, the group may
# slide along its row past blockages, and the nearest free site is taken.
proc group_site {x y search} {
  global row_spans row_height core_y0 group_width site_width blocked
  set half [expr {$group_width / 2}]
  set row0 [expr {int(floor(($y - $core_y0) / double($row_height)))}]
  set best {}
  set best_distance 1e18
  for {set row [expr {$row0 - $search}]} {$row <= $row0 + $search} {incr row} {
    if {![info exists row_spans($row)]} continue
    set row_y [expr {$core_y0 + $row * $row_height}]
    foreach span $row_spans($row) {
      lassign $span x0 x1 orientation origin
      if {$x1 - $x0 < $group_width} continue
      if {$search == 0 && ($x - $half < $x0 || $x + $half > $x1)} continue
      set candidates [list [expr {$x - $half}]]
      set tried {}
      while {[llength $candidates]} {
        set candidates [lassign $candidates left]
        set left [expr {min(max($left, $x0), $x1 - $group_width)}]
        set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
        if {$left < $x0} {
          incr left $site_width
        }
        if {$left in $tried} continue
        lappend tried $left

        set blocker {}
        foreach box $blocked {
          lassign $box bx0 by0 bx1 by1
          if {$left < $bx1 && $left + $group_width > $bx0 && $row_y < $by1 && $row_y + $row_height > $by0} {
            set blocker $box
            break
          }
        }
        if {$blocker ne {}} {
          if {$search > 0} {
            lassign $blocker bx0 by0 bx1 by1
            lappend candidates [expr {$bx1 + $site_width - 1}] [expr {$bx0 - $group_width}]
          }
          continue
        }
        set dx [expr {$left + $half - $x}]
        set dy [expr {$row_y + $row_height / 2.0 - $y}]
        set distance [expr {$dx * $dx + $dy * $dy}]
        if {$distance < $best_distance} {
          set best [list $left $row $orientation]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Return the group sites of a square grid of the given pitch (um), offset by
# the given fraction of a pitch.
proc grid_sites {pitch offset} {
  global dbu core_x0 core_y0 core_x1 core_y1 group_width row_height
  set step [expr {$pitch * $dbu}]
  set sites {}
  for {set y [expr {$core_y0 + $offset * $step}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$core_x0 + $offset * $step}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
      set site [group_site [expr {int($x)}] [expr {int($y)}] 0]
      if {$site ne {}} {
        lappend sites $site
      }
    }
  }
  return $sites
}

# cell area of the cancel lanes and the register file, by tile
# Tiles sit between the points of the grid, so that an extra group lands
# halfway between four regular ones.
set dense_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_cncl* $name] && ![string match *u_csr* $name]} continue
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock]} continue
  lassign [$inst getLocation] x y
  lappend dense_cells [list $x $y [expr {double([$inst_master getWidth]) * [$inst_master getHeight]}]]
}
puts "spares: [llength $dense_cells] cells of the cancel lanes and the register file"

# Return the extra group sites over tiles that those cells fill to at least a
# quarter.
proc dense_sites {pitch} {
  global dbu core_x0 core_y0 dense_cells
  set step [expr {$pitch * $dbu}]
  array set area {}
  foreach cell $dense_cells {
    lassign $cell x y cell_area
    set key [expr {int(floor(($x - $core_x0) / $step - 0.5))}],[expr {int(floor(($y - $core_y0) / $step - 0.5))}]
    set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  }
  set sites {}
  foreach key [lsort [array names area]] {
    if {$area($key) < 0.25 * $step * $step} continue
    lassign [split $key ,] column row
    set site [group_site [expr {int($core_x0 + ($column + 1) * $step)}] \
      [expr {int($core_y0 + ($row + 1) * $step)}] 0]
    if {$site ne {}} {
      lappend sites $site
    }
  }
  return $sites
}

# grid pitch
# The reach target leaves 3 um of the 30 um rule for legalization. A square grid
# reaches p/sqrt(2), which sets the widest pitch, and the pitch then shrinks
# until the groups meet the share.
set reach 30.0
set reach_target [expr {$reach - 3.0}]
set pitch [expr {$reach_target * sqrt(2.0)}]
while 1 {
  set regular [grid_sites $pitch 0.5]
  set extra [dense_sites $pitch]
  if {[llength $regular] + [llength $extra] >= $groups_needed} break
  set pitch [expr {$pitch * 0.98}]
  if {$pitch < 5.0} {
    error "spare grid pitch fell below 5 um before the share was met"
  }
}
set sites [concat $regular $extra]
puts [format "spares: pitch %.2f um, %d regular and %d extra groups" $pitch [llength $regular] [llength $extra]]

# row points
# Every fourth row is sampled each micron along its spans.
set sample_step $dbu
set samples {}
foreach index [array names row_spans] {
  if {$index % 4} continue
  set y [expr {$core_y0 + $index * $row_height + $row_height / 2}]
  foreach span $row_spans($index) {
    lassign $span x0 x1
    for {set x $x0} {$x < $x1} {incr x $sample_step} {
      lappend samples $x $y
    }
    lappend samples $x1 $y
  }
}

# Return the largest distance (um) from a row point to a group centre, and
# that point.
proc farthest_point {} {
  global sites samples group_width row_height core_y0 reach dbu
  set bin [expr {$reach * $dbu}]
  array set bins {}
  foreach site $sites {
    lassign $site left row
    set x [expr {$left + $group_width / 2.0}]
    set y [expr {$core_y0 + ($row + 0.5) * $row_height}]
    lappend bins([expr {int($x / $bin)}],[expr {int($y / $bin)}]) $x $y
  }
  set worst 0.0
  set worst_point {}
  foreach {x y} $samples {
    set column [expr {int($x / $bin)}]
    set row [expr {int($y / $bin)}]
    set nearest 1e18
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists bins($key)]} continue
        foreach {gx gy} $bins($key) {
          set distance [expr {($gx - $x) * ($gx - $x) + ($gy - $y) * ($gy - $y)}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  return [list [expr {sqrt($worst) / $dbu}] $worst_point]
}

# fill holes in reach
# Points dropped beside memories and blockages can leave a row point too far
# from every group. Each pass adds a group at the farthest point.
lassign [farthest_point] worst worst_point
set filled 0
while {$worst > $reach_target} {
  set site [group_site {*}$worst_point 8]
  if {$site eq {}} {
    error [format "no room for a spare group near (%.2f, %.2f) um" \
      [expr {[lindex $worst_point 0] / double($dbu)}] [expr {[lindex $worst_point 1] / double($dbu)}]]
  }
  lappend sites $site
  incr filled
  if {$filled > 200} {
    error "spare groups still miss the reach after 200 added groups"
  }
  lassign [farthest_point] worst worst_point
}
puts "spares: $filled groups added for reach"

# create the groups
# Gates and tie cells are kept from optimization. The flops stay free, because
# the clock tree builder stops on a dont_touch flop.
set group 0
set spare_logic 0
set spare_ties 0
foreach site $sites {
  lassign $site x row orientation
  set y [expr {$core_y0 + $row * $row_height}]
  set prefix [format spare_g%03d $group]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach {role master_name} $group_cells {
    set inst [odb::dbInst_create $block $master($role) ${prefix}_$role]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master($role) getWidth]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $term connect $low
      } elseif {$role eq "tie"} {
        $term connect $low
      }
    }
    if {$role eq "tie"} {
      incr spare_ties
    } else {
      incr spare_logic
    }
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}

# supplies
global_connect
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "spare cell [$inst getName] has no supply on [[$term getMTerm] getName]"
    }
  }
}

# summary
set total [expr {$instances + $spare_logic + $spare_ties}]
puts [format "spares: %d groups, %d spare cells and %d tie cells" $group $spare_logic $spare_ties]
puts [format "spares: %.2f%% of %d instances are spare cells, %.2f%% with the tie cells" \
  [expr {100.0 * $spare_logic / $total}] $total [expr {100.0 * ($spare_logic + $spare_ties) / $total}]]
puts [format "spares: farthest row point %.2f um from a group centre, rule %.0f um" $worst $reach]
