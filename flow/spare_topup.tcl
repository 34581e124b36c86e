# Spare modules for cells placed out of reach by repair

# Repair after the spare modules were planned adds buffers, some of them far
# out along long port nets at the die's edge (a reset buffer 42.7 um from the
# nearest module in run 31). Give each such cell a module of its own.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round(($::env(SPARE_DISTANCE_UM) - $::env(SPARE_MARGIN_UM)) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find each module's centre and the highest module number of each region
set points [dict create]
set highest [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_m([0-9]+)_} [$inst getName] -> region number]} continue
  dict lappend points "$region $number" [$inst getLocation]
  if {![dict exists $highest $region] || $number > [dict get $highest $region]} {
    dict set highest $region $number
  }
}
set centres {}
dict for {key locations} $points {
  set sum_x 0
  set sum_y 0
  foreach location $locations {
    incr sum_x [lindex $location 0]
    incr sum_y [lindex $location 1]
  }
  set count [llength $locations]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lindex $key 0]]
}

# Collect the standard cells beyond reach of every module
proc nearest_centre {centres x y} {
  set best {}
  set best_distance -1
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $centre
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Take a cell that global placement left over a macro to the nearest edge of
# the macro, where legalization will put it. Three of the four cells that
# called for a module on the first layout of ID version 0x15 lay over
# staging or descriptor macros. Macros that abut in a row count as one.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set merged {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set index [lindex [lsearch -all -exact -index 3 $merged $y1] end]
  if {$index ne ""} {
    lassign [lindex $merged $index] mx0 my0 mx1 my1
    if {$my0 == $y0 && $x0 - $mx1 < 2 * $dbu} {
      lset merged $index [list $mx0 $my0 [expr {max($mx1, $x1)}] $my1]
      continue
    }
  }
  lappend merged $box
}
proc off_macros {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
  }
  return [list $x $y]
}

set far {}
set projected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lassign [$inst getLocation] cell_x cell_y
  lassign [off_macros $merged $cell_x $cell_y] x y
  if {$x != $cell_x || $y != $cell_y} { incr projected }
  lassign [nearest_centre $centres $x $y] centre gap
  if {$gap > $reach} { lappend far [list $x $y $gap] }
}
puts "Cells over macros, judged at the macro edge: $projected"

# Split the module's cells over two rows of about equal width
set module_cells {}
foreach item $::env(SPARE_MODULE) {
  lassign [split $item :] kind cell count
  set master [$db findMaster $cell$::env(SPARE_MASTER_SUFFIX)]
  if {$master eq "NULL"} { utl::error FLW 44 "no spare master $cell$::env(SPARE_MASTER_SUFFIX)" }
  for {set index 1} {$index <= $count} {incr index} { lappend module_cells [list $kind $index $master] }
}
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

set clock_net [[$block findBTerm clk] getNet]
set module_width [tcl::mathfunc::max {*}$row_width]

# Note the spans of every row that legalization cannot use: macros with
# their halos, fixed cells and placement blockages. A module dropped onto
# a macro, where global placement had left the far cell, was spread 31.2 um
# across by legalization (first layout of ID version 0x15). Movable cells
# are left out, since legalization moves them around a module anyway.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && ![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set first [expr {max(0, ($y0 - [$core yMin]) / $row_height)}]
  set last [expr {($y1 - 1 - [$core yMin]) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} { dict lappend occupied $row [list $x0 $x1] }
}

# Find the free spot for a module nearest to a point, within reach of it
proc free_spot {occupied core row_height site_width module_width span limit mx my} {
  set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
  set centre_row [expr {($my - [$core yMin]) / $row_height}]
  set best {}
  set best_distance -1
  for {set row [expr {max(0, $centre_row - $span)}]} {$row <= min($rows - 2, $centre_row + $span)} {incr row} {
    set spans {}
    foreach r [list $row [expr {$row + 1}]] {
      if {[dict exists $occupied $r]} { lappend spans {*}[dict get $occupied $r] }
    }
    set spans [lsort -integer -index 0 $spans]
    lappend spans [list [$core xMax] [$core xMax]]
    set free_from [$core xMin]
    foreach taken $spans {
      lassign $taken x0 x1
      set gap_end [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
      if {$gap_end - $free_from >= $module_width} {
        set x [expr {max($free_from, min($mx - $module_width / 2, $gap_end - $module_width))}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        set y [expr {[$core yMin] + $row * $row_height}]
        set distance [expr {abs($x + $module_width / 2 - $mx) + abs($y + $row_height - $my)}]
        if {$distance <= $limit && ($best_distance < 0 || $distance < $best_distance)} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
      set edge [expr {[$core xMin] + (($x1 - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
      set free_from [expr {max($free_from, $edge)}]
    }
  }
  return $best
}
set span [expr {$reach / $row_height}]

# Build a module at the farthest cell until every cell is within reach, in
# the region of the module nearest to it
set added 0
while {[llength $far]} {
  set far [lsort -integer -decreasing -index 2 $far]
  lassign [lindex $far 0] mx my
  lassign [nearest_centre $centres $mx $my] nearest
  set region [lindex $nearest 2]
  dict incr highest $region
  set module "spare_${region}_m[dict get $highest $region]"

  set tie_net [odb::dbNet_create $block "${module}_tie"]
  set spot [free_spot $occupied $core $row_height $site_width $module_width $span $reach $mx $my]
  if {$spot eq ""} { utl::error FLW 45 "no free sites for $module within reach of its cell" }
  lassign $spot module_x row_y
  foreach row [list [expr {($row_y - [$core yMin]) / $row_height}] [expr {($row_y - [$core yMin]) / $row_height + 1}]] {
    dict lappend occupied $row [list $module_x [expr {$module_x + $module_width}]]
  }
  for {set row 0} {$row < 2} {incr row} {
    set x $module_x
    set y [expr {$row_y + $row * $row_height}]
    foreach item [lindex $row_cells $row] {
      lassign $item kind index master
      set inst [odb::dbInst_create $block $master "${module}_${kind}_$index"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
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
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr added
  set cx [expr {$module_x + $module_width / 2}]
  set cy [expr {$row_y + $row_height}]
  puts [format "Spare module %s added at %.1f %.1f um for a cell at %.1f %.1f um, %.1f um from the nearest module" \
    $module [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($mx) / $dbu}] \
    [expr {double($my) / $dbu}] [expr {double([lindex $far 0 2]) / $dbu}]]

  # Keep the cells that the new module leaves out of reach
  lappend centres [list $cx $cy $region]
  set still {}
  foreach cell $far {
    lassign $cell x y
    set gap [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$gap > $reach} { lappend still [list $x $y [expr {min($gap, [lindex $cell 2])}]] }
  }
  set far $still
}
puts "Spare modules added after repair: $added"
