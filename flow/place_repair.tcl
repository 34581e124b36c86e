# Setup repair after placement

# Keep a buffer between every port and the logic, as sign-off requires.
# Timing-driven placement had turned the input buffer of rx_tdata[501] into
# an inverter pair, and repair then removed the pair, so an input left
# without a buffer gets one again. Every port buffer is then marked
# do-not-touch, because setup repair also removed buffers as it rebuilt their
# loads.
set block [ord::get_db_block]
set added 0
set kept 0
set unbuffered {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  set buffers {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      lappend buffers $inst
    } else {
      incr others
    }
  }
  if {[$bterm getIoType] eq "INPUT" && $others > 0} {
    set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets [$net getName]] -buffer_name input_port_buffer]
    set buffers [list [$block findInst [get_full_name $buffer]]]
    incr added
  } elseif {$others > 0} {
    lappend unbuffered [$bterm getName]
  }
  foreach inst $buffers {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Port buffers: $added inputs buffered again, $kept kept from repair"
if {[llength $unbuffered]} {
  utl::warn FLW 3 "outputs driven by logic without a buffer: [lrange $unbuffered 0 9]"
}

# Repair setup once the placed wires are known, so that the placed database is
# timed as it will be built. The repair also buffers the ends that miss hold
# on the ideal clock, even when asked for setup alone (28 hold buffers at the
# SRAM data pins in run 23), and no margin is kept there. The rest of hold
# repair waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Cover the cells that repair placed beyond the spare modules' reach
source $::env(FLOW_SCRIPTS)/spare_topup.tcl
