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

# Move each clock gate to the middle of the registers that it clocks. The
# placer leaves a gate beside its enable logic: the write channel's data
# gate stood 86 um east of its registers, its branch doubled back, and its
# registers were the latest sinks at 422 ps (run 31).
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[$gclk getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} continue
  $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  incr moved
}
detailed_placement
puts "Moved $moved clock gates to the middle of their registers"

# Build one tree from the clock pin, gated branches balanced against the
# rest, with SLVT buffers to keep the far corner under the insertion limit
# Aim the leaves at 37.5 ps, the libraries' own pace. Left to the clock path's
# transition limit the tree aims at about 46 ps there, and gets 22 ps later.
set ::env(CTS_ARGS) [list -buf_list $::env(CLOCK_BUFFER_CELLS) -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none -max_slew 37.5]
