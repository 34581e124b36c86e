# Clock tree setup

set block [ord::get_db_block]

# Take the SRAM clock pins off the tree, to be joined to the register tree
# once it stands (post_cts.tcl). The tree builder would give the macros a
# tree of their own, which clocks them well before the flops around them.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk wclk rclk} [[$iterm getMTerm] getName]] < 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $::macro_clock_pins] SRAM clock pins off the tree"

# Swap each clock gate to its SLVT twin of the same size. The gates sit in
# the middle of the longest branches (the staging queue's gate was 32 ps of
# the 371 ps to its last flop at SS in run 06), and the SLVT cell is 16 ps
# faster with the same footprint and pins.
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(ICGx\w+)_ASAP7_75t_[RL]$} $master_name -> size]} continue
  $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
  incr gates
}
puts "Swapped $gates clock gates to SLVT"

# Free the spare flops for the tree builder, which stops at a dont_touch
# sink, and keep them again after the tree (flow/post_cts.tcl)
set ::spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 0
    lappend ::spare_flops [$inst getName]
  }
}
puts "Freed [llength $::spare_flops] spare flops for the tree builder"

# Build one tree from the clock pin, gated branches balanced against the
# rest, with SLVT buffers to keep the far corner under the insertion limit
# Aim the leaves at 37.5 ps, the libraries' own pace. Left to the clock path's
# transition limit the tree aims at about 46 ps there, and gets 22 ps later.
set ::env(CTS_ARGS) [list -buf_list $::env(CLOCK_BUFFER_CELLS) -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none -max_slew 37.5]
