# Global route ending

# Take back the extra hold asked of the SRAM clock pins during repair
unset_clock_uncertainty -hold $::macro_clock_sinks

# Size the drivers of clock nets that the global routes read over 92% of the
# limit. These estimates read an upper clock net from 4% slower to 6% faster
# than sign-off's extraction (run 31), and with the limit itself as the aim a
# 92 um net of slice 0's tree read 57.1 ps here and 60.6 ps at sign-off. The
# aim of 92% resizes about nine drivers. A lower aim in run 23 resized 28
# drivers and cost 20 ps of setup, so the repairs run again after any change.
# An upper driver grows with the upper buffers beside it, so that the halves
# of the tree stay balanced. A driver can take three rounds to reach a twin
# (two sizes, then the twin), so the loop runs until nothing grows, four
# rounds at most.
source $::env(FLOW_SCRIPTS)/clock_drivers.tcl
set changed 0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set aim [expr {0.92 * $::clock_slew_limit}]
  set slow [slow_clock_drivers $aim]
  global_route -start_incremental
  set grown [grow_clock_drivers $slow 1]
  detailed_placement
  global_route -end_incremental
  puts "Clock drivers over [format %.1f $aim] ps at global route: [llength $slow], $grown resized"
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
