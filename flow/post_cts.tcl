# Timing repair after the clock tree

set block [ord::get_db_block]

# Keep repair off the spare flops again, now that they hang on leaves
foreach name $::spare_flops { [$block findInst $name] setDoNotTouch 1 }

# Give each SRAM clock pin a buffer of its own beside the pin, driven by the
# net above a nearby leaf buffer of its own tree, so that the SRAM is clocked
# at the same level and time as the flops around it

proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set registers 0
      foreach load [$output getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} { set registers 1 }
      }
      if {$registers} { lappend leaves $inst } else { lappend queue $output }
    }
  }
  return $leaves
}

array set leaves_of {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  if {![info exists leaves_of($net_name)]} {
    set leaves_of($net_name) [leaf_buffers $net]
  }
  set pin_box [$iterm getBBox]
  set nearest {}
  foreach leaf $leaves_of($net_name) {
    lassign [$leaf getLocation] x y
    lappend nearest [list $leaf [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
  }

  # Of the nearest leaves take the one fed earliest, because the SRAM's own
  # buffer and its longer wire come on top of the leaf's input
  set best ""
  set best_arrival 1e18
  foreach candidate [lrange [lsort -real -index 1 $nearest] 0 7] {
    lassign $candidate leaf distance
    set input [get_pins -quiet "[$leaf getName]/A"]
    set arrival [expr {[llength $input] ? [get_property $input arrival_max_rise] : 1e12 + $distance}]
    if {$arrival < $best_arrival} {
      set best $leaf
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    continue
  }
  # Copy the leaf's size, but no smaller than BUFx6f: a BUFx4 copy left a
  # staging macro 15 ps behind the other SRAMs, past the skew aim
  set master [$best getMaster]
  if {[string match BUFx4_* [$master getName]] || [string match BUFx2_* [$master getName]] || [string match BUFx3_* [$master getName]]} {
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
  }
  set buffer [odb::dbInst_create $block $master "macro_clock_buffer_$index"]
  set output [odb::dbNet_create $block "macro_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
puts "Joined [llength $::macro_clock_pins] SRAM clock pins to the register tree, $index through buffers of their own"

# Order the scan chains by clock leaf
source $::env(FLOW_SCRIPTS)/scan_order.tcl
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Size the tree's drivers to the clock path's transition limit, now that the
# SRAM buffers load the nets above the leaves. Aim at 80% of it, because the
# routed upper nets come out up to 30% slower than the placement's estimate.
source $::env(FLOW_SCRIPTS)/clock_drivers.tcl
for {set round 1} {$round <= 4} {incr round} {
  set slow [slow_clock_drivers [expr {0.8 * $::clock_slew_limit}]]
  set grown [grow_clock_drivers $slow]
  puts "Clock drivers over 80% of the $::clock_slew_limit ps limit: [llength $slow], $grown resized"
  if {$grown == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# Ask 8 ps more hold at the SRAM clock pins while repairing, because the
# estimates read the wires into the macros' data pins up to 14 ps faster than
# they are extracted (Specification, section Repair margins)
set ::macro_clock_sinks [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 18 $::macro_clock_sinks

# Free the kit's hold buffers for hold repair only
unset_dont_use [get_lib_cells HB*]

# Repair setup to 40 ps from here on. The floorplan's repair, which sees no
# wires, keeps the flow's margin of 0.
set ::env(SETUP_SLACK_MARGIN) 40
repair_timing_helper
unset_clock_uncertainty -hold $::macro_clock_sinks
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Report the tree at each corner
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
