# Global route setup

# Route the upper levels of the clock tree, those that reach no register or
# macro, on M6 and M7 at twice the spacing. The width stays the least: the
# router wrote 16 mm of double-width clock wire back at the least width,
# because the cuts under it would have had to be as wide as the metal.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
create_ndr -name clock_trunk -spacing *2
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock])} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
puts "Routing $trunk_nets upper clock nets on $::env(CLOCK_TRUNK_LAYERS) at twice the spacing"

# Ask 8 ps more hold at the SRAM clock pins while repairing, as after the tree
set ::macro_clock_sinks [get_pins {*u_macro/clk *u_macro/wclk *u_macro/rclk}]
set_clock_uncertainty -hold 18 $::macro_clock_sinks

# Repair setup to 40 ps, as after the tree
set ::env(SETUP_SLACK_MARGIN) 40
