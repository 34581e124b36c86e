# Timing repair after the clock tree

set block [ord::get_db_block]

# Keep repair off the spare flops again, now that they hang on leaves
foreach name $::spare_flops { [$block findInst $name] setDoNotTouch 1 }

source $::env(FLOW_SCRIPTS)/clock_drivers.tcl

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc pin_arrival {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {![llength $found]} { return {} }
  return [get_property $found arrival_max_rise]
}

# Mean clock arrival over a list of registers
proc mean_arrival {registers} {
  set sum 0.0
  set count 0
  foreach inst $registers {
    set arrival [pin_arrival $inst CLK]
    if {$arrival eq {}} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : {}}]
}

# Worst input slew and latest arrival among a net's loads, leaving one out
proc net_loads_timing {net {skip NULL}} {
  set slew 0.0
  set arrival 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $skip} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin]} continue
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return [list $slew $arrival]
}

# Find the registers on port paths: those reached from an input through
# logic alone, and those that reach an output so. The clock, the reset and
# the scan ports are left out, since the functional mode holds no port
# budget on them.
set port_registers [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || $name in {clk rst_n} || [string match scan_* $name]} continue
  lappend queue [list [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}] [$bterm getNet]]
}
set seen [dict create]
while {[llength $queue]} {
  lassign [lindex $queue end] way net
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen $way[$net getId]]} continue
  dict set seen $way[$net getId] 1
  foreach iterm [$net getITerms] {
    if {$way eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[is_register $inst]} { dict set port_registers [$inst getName] $inst }
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
      if {$way eq "forward" && [$other isOutputSignal]} { lappend queue [list forward $next] }
      if {$way eq "back" && [$other isInputSignal]} { lappend queue [list back $next] }
    }
  }
}

# Find the clock gate above each register, and the gates of port registers
proc register_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return NULL }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}
set all_registers {}
set gate_registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst findITerm CLK] eq "NULL"} continue
  lappend all_registers $inst
  set gate [register_gate $inst]
  if {$gate ne "NULL"} { dict lappend gate_registers [$gate getName] $inst }
}
set port_gates [dict create]
foreach inst [dict values $port_registers] {
  set gate [register_gate $inst]
  if {$gate ne "NULL"} { dict set port_gates [$gate getName] 1 }
}
puts "Found [dict size $port_registers] port registers under [dict size $port_gates] of [dict size $gate_registers] clock gates"

# Lift a port register's gate that hangs at the level of the register leaves
# onto the net above, so that the gate's own delay stands in for a leaf
# buffer's. A gate left there clocked the write-response register 26 ps
# after the mean (run 26). The lift stays only where it brings the gate's
# registers nearer to the mean of all registers, and delays the other loads
# of the net above by 2 ps at most.
set register_mean [mean_arrival $all_registers]
set lifted 0
dict for {gate_name registers} $gate_registers {
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set leaf_net [$gate_clock getNet]
  set leaf [clock_driver $leaf_net]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  if {![dict exists $port_gates $gate_name]} continue
  set above [[$leaf findITerm A] getNet]
  set leaf_level [is_leaf_net $leaf_net]
  foreach iterm [$above getITerms] {
    set sibling [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$sibling getMaster] getName]]} continue
    if {[is_leaf_net [[$sibling findITerm Y] getNet]]} { set leaf_level 1 }
  }
  if {!$leaf_level} continue

  set before [mean_arrival $registers]
  lassign [net_loads_timing $above] slew_before arrival_before
  $gate_clock disconnect
  $gate_clock connect $above
  set after [mean_arrival $registers]
  lassign [net_loads_timing $above $gate] slew_after arrival_after
  set delayed [expr {$arrival_after - $arrival_before}]
  if {abs($after - $register_mean) >= abs($before - $register_mean) || $delayed > 2.0} {
    $gate_clock disconnect
    $gate_clock connect $leaf_net
    puts "Kept $gate_name on [$leaf getName]: [format %+.1f [expr {$before - $register_mean}]] ps from the mean, [format %+.1f [expr {$after - $register_mean}]] lifted, others [format %+.1f $delayed] ps"
    continue
  }
  puts "Lifted $gate_name from [$leaf getName] to [$above getName]: its registers [format %+.1f [expr {$before - $register_mean}]] to [format %+.1f [expr {$after - $register_mean}]] ps from the mean, others [format %+.1f $delayed] ps"
  incr lifted

  # Remove the buffer that the lift left without a load
  set loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
puts "Lifted $lifted port register gates, mean register arrival [format %.1f $register_mean] ps"

# Give each SRAM clock pin a buffer of its own beside the pin, driven by the
# net above a nearby leaf buffer of its own tree, so that the SRAM is clocked
# at the same level and time as the flops around it. Where one of the 8
# nearest nets is free, a net takes one SRAM buffer at most, and none where it
# feeds a clock gate: two joined above the write-response gate's leaf took
# its slew from 19 to 38 ps (run 26). The trial joins read the slew at the
# net's other loads, not at the new buffer's input.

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
        if {[$load isInputSignal] && [is_register [$load getInst]]} { set registers 1 }
      }
      if {$registers} { lappend leaves $inst } else { lappend queue $output }
    }
  }
  return $leaves
}

# A net feeds a clock gate where a gate hangs on it or on a buffer below it
proc feeds_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {![string match BUF* $master]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} { return 1 }
    }
  }
  return 0
}

array set leaves_of {}
array set joined {}
set index 0
set fallbacks 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set net [$block findNet $net_name]
  if {![info exists leaves_of($net_name)]} {
    set leaves_of($net_name) [leaf_buffers $net]
  }
  set pin_box [$iterm getBBox]

  # The 8 nearest nets above leaves, and those of them that are free
  set nearest {}
  foreach leaf $leaves_of($net_name) {
    lassign [$leaf getLocation] x y
    lappend nearest [list $leaf [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]]
  }
  set candidates {}
  set nets {}
  foreach candidate [lsort -real -index 1 $nearest] {
    set leaf [lindex $candidate 0]
    set above [[$leaf findITerm A] getNet]
    if {[lsearch -exact $nets $above] >= 0} continue
    lappend nets $above
    lappend candidates [list $above $leaf]
    if {[llength $candidates] == 8} break
  }
  set free {}
  foreach candidate $candidates {
    set above [lindex $candidate 0]
    if {![info exists joined([$above getName])] && ![feeds_gate $above]} { lappend free $candidate }
  }
  if {![llength $free]} {
    set free $candidates
    incr fallbacks
  }
  if {![llength $free]} {
    $iterm connect $net
    continue
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] "macro_clock_buffer_$index"]
  set output [odb::dbNet_create $block "macro_clock_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # Try the buffer on each free net and keep the one that clocks the SRAM
  # earliest, the buffer and its longer wire coming on top of the leaf's
  # input, counting twice what the join delays the net's other loads by and
  # four times any slew that it leaves over the aim. The buffer copies the
  # nearest leaf's size, but no smaller than BUFx6f: a BUFx4 copy left a
  # staging macro 15 ps behind the other SRAMs.
  set best NULL
  set best_cost 1e18
  set aim [expr {0.8 * $::clock_slew_limit}]
  foreach candidate $free {
    lassign $candidate above leaf
    set master [[$leaf getMaster] getName]
    if {[regexp {^BUFx[234]_} $master]} { set master BUFx6f_ASAP7_75t_SL }
    lassign [net_loads_timing $above] slew_before arrival_before
    $buffer swapMaster [[ord::get_db] findMaster $master]
    [$buffer findITerm A] connect $above
    lassign [net_loads_timing $above $buffer] slew_after arrival_after
    set sram_arrival [pin_arrival $macro $pin_name]
    [$buffer findITerm A] disconnect
    if {$sram_arrival eq {}} continue
    set cost [expr {$sram_arrival + 2 * max(0.0, $arrival_after - $arrival_before) + 4 * max(0.0, $slew_after - $aim)}]
    if {$cost < $best_cost} {
      set best $above
      set best_cost $cost
      set best_master $master
      set best_arrival $sram_arrival
      set best_slew $slew_after
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 60 "no timed net to join $inst_name/$pin_name to"
  }
  $buffer swapMaster [[ord::get_db] findMaster $best_master]
  [$buffer findITerm A] connect $best
  set joined([$best getName]) $inst_name
  puts "Joined $inst_name/$pin_name to [$best getName] through $best_master, [format %+.1f [expr {$best_arrival - $register_mean}]] ps from the mean, slew [format %.1f $best_slew] ps"
  incr index
}
detailed_placement
puts "Joined [llength $::macro_clock_pins] SRAM clock pins to the register tree, $index through buffers of their own, $fallbacks on a net that feeds a gate or holds an SRAM already"

# Order the scan chains by clock leaf
source $::env(FLOW_SCRIPTS)/scan_order.tcl
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC_FILE)
estimate_parasitics -placement

# Size the drivers of the leaf nets to the clock path's transition limit,
# now that the SRAM buffers load the nets above the leaves. Aim at 80% of it,
# because the routed nets come out up to 30% slower than the placement's
# estimate. The nets above the leaves keep the tree builder's sizes until
# global route, which sizes them only over the limit itself: stepping up the
# head of the west half here took 11.5 ps off half the tree and set the skew
# (run 26).
for {set round 1} {$round <= 4} {incr round} {
  set slow [slow_clock_drivers [expr {0.8 * $::clock_slew_limit}] leaf]
  set grown [grow_clock_drivers $slow]
  puts "Leaf clock drivers over 80% of the $::clock_slew_limit ps limit: [llength $slow], $grown resized"
  if {$grown == 0} break
  detailed_placement
  estimate_parasitics -placement
}
report_unsized_drivers $::clock_slew_limit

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
