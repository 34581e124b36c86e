# Global route ending

# Take back the extra hold asked of the SRAM clock pins during repair
unset_clock_uncertainty -hold $::macro_clock_sinks

# Size the drivers of clock nets that the global routes read over the limit
# itself. These estimates read the upper clock nets slower than they route,
# and a lower aim here resized 28 drivers after the repairs and cost 20 ps of
# setup (run 23), so the repairs run again after any change. An upper driver
# grows with the upper buffers beside it, so that the halves of the tree
# stay balanced.
source $::env(FLOW_SCRIPTS)/clock_drivers.tcl
set changed 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  set slow [slow_clock_drivers $::clock_slew_limit]
  global_route -start_incremental
  set grown [grow_clock_drivers $slow 1]
  detailed_placement
  global_route -end_incremental
  puts "Clock drivers over the $::clock_slew_limit ps limit at global route: [llength $slow], $grown resized"
  incr changed $grown
  if {$grown == 0} break
}
if {$changed > 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
}
estimate_parasitics -global_routing
