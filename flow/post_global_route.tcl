# Global route ending

# Take back the extra hold asked of the SRAM clock pins during repair
unset_clock_uncertainty -hold $::macro_clock_sinks

# Size the tree's drivers again on the global routes, which see the upper
# clock nets climb to M6 and M7, and aim at 90% of the limit
source $::env(FLOW_SCRIPTS)/clock_drivers.tcl
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set slow [slow_clock_drivers [expr {0.9 * $::clock_slew_limit}]]
  global_route -start_incremental
  set grown [grow_clock_drivers $slow]
  detailed_placement
  global_route -end_incremental
  puts "Clock drivers over 90% of the $::clock_slew_limit ps limit at global route: [llength $slow], $grown resized"
  if {$grown == 0} break
}
estimate_parasitics -global_routing
