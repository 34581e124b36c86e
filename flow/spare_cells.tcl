# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Plan each module closer than the checked distance, so that legalization and
# repair can move cells by the margin and the placed layout still holds it
set distance [expr {round($::env(SPARE_DISTANCE_UM) * $dbu)}]
set reach [expr {round(($::env(SPARE_DISTANCE_UM) - $::env(SPARE_MARGIN_UM)) * $dbu)}]
set least $::env(SPARE_LEAST_MODULES)

# Read the module's cells and the regions
set module_cells {}
set module_width 0
foreach item $::env(SPARE_MODULE) {
  lassign [split $item :] kind cell count
  set master [$db findMaster $cell$::env(SPARE_MASTER_SUFFIX)]
  if {$master eq "NULL"} { utl::error FLW 40 "no spare master $cell$::env(SPARE_MASTER_SUFFIX)" }
  for {set index 1} {$index <= $count} {incr index} {
    lappend module_cells [list $kind $index $master]
    incr module_width [$master getWidth]
  }
}
set region_names {}
set region_prefixes {}
foreach item $::env(SPARE_REGIONS) {
  lassign [split $item :] name units
  lappend region_names $name
  set prefixes {}
  foreach unit [split $units ,] { lappend prefixes "$unit." }
  lappend region_prefixes $prefixes
}
set region_count [llength $region_names]

# Collect the standard cells, their centres and regions
set xs {}
set ys {}
set owners {}
set region_area [lrepeat $region_count 0.0]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy]}]
    continue
  }
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} { utl::error FLW 41 "spare cells are already placed ($name)" }
  set owner -1
  for {set region 0} {$region < $region_count && $owner < 0} {incr region} {
    foreach prefix [lindex $region_prefixes $region] {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        set owner $region
        break
      }
    }
  }
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend owners $owner
  if {$owner >= 0} {
    lset region_area $owner [expr {[lindex $region_area $owner] + double([$box dx]) * [$box dy]}]
  }
}
set cell_count [llength $xs]

# Mark the cells that stand in a row segment as long as a whole module. A
# module put into a sliver between macros is scattered by legalization.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
}
set roomy {}
foreach x $xs y $ys {
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set wide 0
  if {[info exists segments($row_y)]} {
    foreach segment $segments($row_y) {
      lassign $segment low high
      if {$x >= $low && $x < $high && $high - $low >= $module_width} { set wide 1 }
    }
  }
  lappend roomy $wide
}

# Size the first set from the free core area over one module's reach, a
# square of diagonal 2D, and share it out by cell area
set free_area [expr {double([$core dx]) * [$core dy] - $macro_area}]
set planned [expr {int(ceil($free_area / (2.0 * $distance * $distance)))}]
set total_area 0.0
foreach area $region_area { set total_area [expr {$total_area + $area}] }
puts [format "Spare modules: %d standard cells, %.0f um2 free, %d modules planned at %.1f um" \
  $cell_count [expr {$free_area / $dbu / $dbu}] $planned [expr {double($distance) / $dbu}]]

proc nearest_index {xs ys x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach cx $xs cy $ys {
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  return $best
}

# Seed each region's modules by farthest point and settle them by k-means
# on a thinned set of its cells, then move each onto the nearest cell with
# room around it
set module_x {}
set module_y {}
set module_region {}
for {set region 0} {$region < $region_count} {incr region} {
  set share [expr {[lindex $region_area $region] / $total_area}]
  set count [expr {max($least, round($planned * $share))}]
  set members {}
  set index 0
  foreach owner $owners {
    if {$owner == $region} { lappend members $index }
    incr index
  }
  if {![llength $members]} { utl::error FLW 42 "no cells in spare region [lindex $region_names $region]" }
  set step [expr {max(1, [llength $members] / 4000)}]
  set px {}
  set py {}
  set roomy_x {}
  set roomy_y {}
  for {set index 0} {$index < [llength $members]} {incr index $step} {
    set member [lindex $members $index]
    lappend px [lindex $xs $member]
    lappend py [lindex $ys $member]
    if {[lindex $roomy $member]} {
      lappend roomy_x [lindex $xs $member]
      lappend roomy_y [lindex $ys $member]
    }
  }
  if {![llength $roomy_x]} {
    set roomy_x $px
    set roomy_y $py
  }
  set points [llength $px]

  set mean_x 0.0
  set mean_y 0.0
  foreach x $px y $py {
    set mean_x [expr {$mean_x + $x}]
    set mean_y [expr {$mean_y + $y}]
  }
  set first [nearest_index $px $py [expr {$mean_x / $points}] [expr {$mean_y / $points}]]
  set seeds_x [list [lindex $px $first]]
  set seeds_y [list [lindex $py $first]]
  set gap {}
  foreach x $px y $py {
    lappend gap [expr {abs($x - [lindex $seeds_x 0]) + abs($y - [lindex $seeds_y 0])}]
  }
  while {[llength $seeds_x] < $count} {
    set far 0
    set far_gap -1
    set index 0
    foreach value $gap {
      if {$value > $far_gap} {
        set far $index
        set far_gap $value
      }
      incr index
    }
    set sx [lindex $px $far]
    set sy [lindex $py $far]
    lappend seeds_x $sx
    lappend seeds_y $sy
    set index 0
    foreach x $px y $py {
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$d < [lindex $gap $index]} { lset gap $index $d }
      incr index
    }
  }

  for {set round 0} {$round < 10} {incr round} {
    set sum_x [lrepeat $count 0.0]
    set sum_y [lrepeat $count 0.0]
    set size [lrepeat $count 0]
    foreach x $px y $py {
      set seed [nearest_index $seeds_x $seeds_y $x $y]
      lset sum_x $seed [expr {[lindex $sum_x $seed] + $x}]
      lset sum_y $seed [expr {[lindex $sum_y $seed] + $y}]
      lset size $seed [expr {[lindex $size $seed] + 1}]
    }
    for {set seed 0} {$seed < $count} {incr seed} {
      set members_in [lindex $size $seed]
      if {$members_in == 0} continue
      lset seeds_x $seed [expr {[lindex $sum_x $seed] / $members_in}]
      lset seeds_y $seed [expr {[lindex $sum_y $seed] / $members_in}]
    }
  }
  foreach sx $seeds_x sy $seeds_y {
    set snap [nearest_index $roomy_x $roomy_y $sx $sy]
    lappend module_x [lindex $roomy_x $snap]
    lappend module_y [lindex $roomy_y $snap]
    lappend module_region $region
  }
}
set seeded [llength $module_x]

# Add a module wherever a cell is still beyond reach, starting with the
# farthest. Of the roomy cells within reach of it, take the one that reaches
# the most cells still uncovered.
set gap {}
foreach x $xs y $ys {
  set best -1
  foreach mx $module_x my $module_y {
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best < 0 || $d < $best} { set best $d }
  }
  lappend gap $best
}
while {1} {
  set far -1
  set far_gap $reach
  set index 0
  foreach value $gap {
    if {$value > $far_gap} {
      set far $index
      set far_gap $value
    }
    incr index
  }
  if {$far < 0} break
  set fx [lindex $xs $far]
  set fy [lindex $ys $far]

  set candidates {}
  set pool {}
  set votes [lrepeat $region_count 0]
  set index 0
  foreach x $xs y $ys value $gap owner $owners wide $roomy {
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$d <= $reach && $wide} { lappend candidates $index }
    if {$value > $reach && $d <= 2 * $reach} { lappend pool $index }
    if {$value > $reach && $d <= $reach && $owner >= 0} { lset votes $owner [expr {[lindex $votes $owner] + 1}] }
    incr index
  }
  if {![llength $candidates]} { set candidates [list $far] }
  set candidates [lsort -integer -unique $candidates]
  set step [expr {max(1, [llength $candidates] / 64)}]
  set pool_step [expr {max(1, [llength $pool] / 3000)}]
  set best $far
  set best_score -1
  for {set index 0} {$index < [llength $candidates]} {incr index $step} {
    set candidate [lindex $candidates $index]
    set cx [lindex $xs $candidate]
    set cy [lindex $ys $candidate]
    set score 0
    for {set item 0} {$item < [llength $pool]} {incr item $pool_step} {
      set member [lindex $pool $item]
      if {abs([lindex $xs $member] - $cx) + abs([lindex $ys $member] - $cy) <= $reach} { incr score }
    }
    if {$score > $best_score} {
      set best $candidate
      set best_score $score
    }
  }
  set mx [lindex $xs $best]
  set my [lindex $ys $best]

  # Give it to the region with most uncovered cells around the farthest
  # cell, or else to the region of the nearest module
  set region -1
  set most 0
  for {set candidate 0} {$candidate < $region_count} {incr candidate} {
    if {[lindex $votes $candidate] > $most} {
      set region $candidate
      set most [lindex $votes $candidate]
    }
  }
  if {$region < 0} {
    set region [lindex $module_region [nearest_index $module_x $module_y $mx $my]]
  }
  lappend module_x $mx
  lappend module_y $my
  lappend module_region $region
  set index 0
  foreach x $xs y $ys value $gap {
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$d < $value} { lset gap $index $d }
    incr index
  }
}
set added [expr {[llength $module_x] - $seeded}]

# Drop modules whose cells all have another module within reach, fewest
# cells first, keeping the least count in every region
set covers {}
set cover_count [lrepeat $cell_count 0]
foreach mx $module_x my $module_y {
  set members {}
  set index 0
  foreach x $xs y $ys {
    if {abs($x - $mx) + abs($y - $my) <= $reach} {
      lappend members $index
      lset cover_count $index [expr {[lindex $cover_count $index] + 1}]
    }
    incr index
  }
  lappend covers $members
}
set region_modules [lrepeat $region_count 0]
foreach region $module_region { lset region_modules $region [expr {[lindex $region_modules $region] + 1}] }
set kept [lrepeat [llength $module_x] 1]
while {1} {
  set drop -1
  set drop_size 0
  set module 0
  foreach members $covers region $module_region keep $kept {
    if {$keep && [lindex $region_modules $region] > $least && ($drop < 0 || [llength $members] < $drop_size)} {
      set needed 0
      foreach member $members {
        if {[lindex $cover_count $member] < 2} {
          set needed 1
          break
        }
      }
      if {!$needed} {
        set drop $module
        set drop_size [llength $members]
      }
    }
    incr module
  }
  if {$drop < 0} break
  lset kept $drop 0
  set region [lindex $module_region $drop]
  lset region_modules $region [expr {[lindex $region_modules $region] - 1}]
  foreach member [lindex $covers $drop] { lset cover_count $member [expr {[lindex $cover_count $member] - 1}] }
}
set kept_x {}
set kept_y {}
set kept_region {}
foreach mx $module_x my $module_y region $module_region keep $kept {
  if {!$keep} continue
  lappend kept_x $mx
  lappend kept_y $my
  lappend kept_region $region
}
set dropped [expr {[llength $module_x] - [llength $kept_x]}]
set module_x $kept_x
set module_y $kept_y
set module_region $kept_region

set worst 0
foreach x $xs y $ys {
  set best -1
  foreach mx $module_x my $module_y {
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best < 0 || $d < $best} { set best $d }
  }
  if {$best > $worst} { set worst $best }
}
puts [format "Spare modules: %d seeded by region, %d added for reach, %d dropped, farthest cell %.1f um from a module" \
  $seeded $added $dropped [expr {double($worst) / $dbu}]]

# Find the net that clocks the registers before the tree
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend clock_nets [$bterm getNet] }
  }
}
if {[llength $clock_nets] != 1} { utl::error FLW 43 "expected one clock port net, found [llength $clock_nets]" }
set clock_net [lindex $clock_nets 0]

# Split the module's cells over two rows of about equal width
set row_width {0 0}
set row_cells {{} {}}
foreach item [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $module_cells] {
  set row [expr {[lindex $row_width 0] <= [lindex $row_width 1] ? 0 : 1}]
  lset row_width $row [expr {[lindex $row_width $row] + [[lindex $item 2] getWidth]}]
  set cells [lindex $row_cells $row]
  lappend cells $item
  lset row_cells $row $cells
}

# Build each module around its point: a tie cell on every input, the flop
# on the register clock, outputs open
set numbers [lrepeat $region_count 0]
set created 0
foreach mx $module_x my $module_y region $module_region {
  lset numbers $region [expr {[lindex $numbers $region] + 1}]
  set module "spare_[lindex $region_names $region]_m[lindex $numbers $region]"
  set tie_net [odb::dbNet_create $block "${module}_tie"]
  set insts {}
  set row_y [expr {[$core yMin] + (($my - [$core yMin]) / $row_height) * $row_height}]
  for {set row 0} {$row < 2} {incr row} {
    set x [expr {$mx - [lindex $row_width $row] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {$row_y + $row * $row_height}]
    foreach item [lindex $row_cells $row] {
      lassign $item kind index master
      set inst [odb::dbInst_create $block $master "${module}_${kind}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend insts $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT" && [$master getType] eq "CORE_TIELOW"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      incr created
    }
  }

  # Keep repair off every spare cell and the tie net. Repair after placement
  # had swapped free spare flops to RVT, so the flops are freed only while
  # the tree builder moves their clock pins (flow/clock_tree.tcl).
  foreach inst $insts { $inst setDoNotTouch 1 }
  $tie_net setDoNotTouch 1
}

set report {}
for {set region 0} {$region < $region_count} {incr region} {
  lappend report "[lindex $region_names $region] [lindex $numbers $region]"
}
puts "Spare modules by region: [join $report {, }]"
puts "Placed [llength $module_x] spare modules of [llength $module_cells] cells, $created cells"
