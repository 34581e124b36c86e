# Setup repair after placement

# Keep the port buffers. Setup repair removed the input buffers of two
# receive data pins as it restructured their loads, and sign-off requires a
# buffer between every port and the logic.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [string match "BUF*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "Port buffers kept from repair: $kept"

# Repair setup once the placed wires are known, so that the placed database is
# timed as it will be built. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
