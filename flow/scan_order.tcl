# Scan chain order by clock leaf

# Restitch the chains once the tree stands, so that consecutive flops share
# a leaf net wherever they can. A link between two leaves needs hold margin
# against their skew, and a link within one leaf needs almost none. Each
# chain keeps its place west to east and its pins, and runs north through
# the west half of its leaves and back south through the east half.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Group the scan flops by the net on their clock pin
array set leaf_flops {}
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  lappend leaf_flops([$leaf getName]) $inst
  incr count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the leaves by the x of their middle
set leaves {}
foreach name [array names leaf_flops] {
  set sum_x 0
  set sum_y 0
  foreach inst $leaf_flops($name) {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set size [llength $leaf_flops($name)]
  lappend leaves [list $name [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
set leaves [lsort -integer -index 1 $leaves]
puts "Ordering $count scan flops under [llength $leaves] clock leaves into $chains chains"

# Fill the chains from west to east with whole leaves, splitting a leaf only
# where a chain reaches its length
set groups {}
set chain 0
set filled 0
proc chain_length {chain chains count} {
  expr {($chain + 1) * $count / $chains - $chain * $count / $chains}
}
set target [chain_length $chain $chains $count]
set chain_groups [dict create]
foreach leaf $leaves {
  lassign $leaf name x y
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}
  }}} $leaf_flops($name)]
  while {[llength $flops]} {
    set room [expr {$target - $filled}]
    set part [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]
    dict lappend chain_groups $chain $part
    incr filled [llength $part]
    if {$filled == $target && $chain < $chains - 1} {
      incr chain
      set filled 0
      set target [chain_length $chain $chains $count]
    }
  }
}

proc group_middle {group} {
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Take the flops of one group nearest first, from the point reached
proc walk_group {group x y} {
  set order {}
  while {[llength $group]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $group {
      lassign [center $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $group $best]
    set group [lreplace $group $best $best]
    lappend order $inst
    lassign [center $inst] x y
  }
  return $order
}

# Follow an input port through the buffers behind it
proc buffered_input {net} {
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} { return $net }
    set net $next
  }
}

proc load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Find the buffer input that begins an output port's own path, walking back
# through buffers that drive nothing else
proc output_path_start {net} {
  set start ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return $start }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [load_count $net] != 1} { return $start }
    set start [$inst findITerm A]
    set net [$start getNet]
  }
}

# Find each chain's first and last connection before any is moved
for {set chain 0} {$chain < $chains} {incr chain} {
  set input_net($chain) [buffered_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set output_pin($chain) [output_path_start [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {$output_pin($chain) eq ""} { utl::error FLW 30 "scan_out\[$chain\] has no buffer path to its chain" }
}

# Lift every scan input off its net
set lifted {}
foreach name [array names leaf_flops] {
  foreach inst $leaf_flops($name) {
    set net [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
    if {$net ne "NULL"} { lappend lifted [$net getName] }
  }
}

# Link each chain, leaf by leaf
set links 0
set changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set chain_list [dict get $chain_groups $chain]
  set middles {}
  foreach group $chain_list { lappend middles [lindex [group_middle $group] 0] }
  set split [lindex [lsort -integer $middles] [expr {[llength $middles] / 2}]]
  set west {}
  set east {}
  foreach group $chain_list {
    lassign [group_middle $group] x y
    if {$x < $split} { lappend west [list $group $y] } else { lappend east [list $group $y] }
  }
  set route [concat [lsort -integer -increasing -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

  set net $input_net($chain)
  lassign [center [lindex $route 0 0 0]] x y
  set length 0
  foreach item $route {
    foreach inst [walk_group [lindex $item 0] $x $y] {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        [$inst findITerm QN] connect $net
      }
      lassign [center $inst] x y
      incr length
      incr links
    }
    incr changes
  }
  # Port buffers are kept from repair, so free this one for the move alone
  set buffer [$output_pin($chain) getInst]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set old_net [$output_pin($chain) getNet]
  $output_pin($chain) disconnect
  $output_pin($chain) connect $net
  $buffer setDoNotTouch $kept
  lappend lifted [$old_net getName]
  puts [format "  chain %2d: %5d flops under %4d leaves" $chain $length [llength $route]]
}
puts "Linked $links scan flops with [expr {$changes - $chains}] leaf changes"

# Remove the buffers that the old links left without a load
set removed 0
set queue [lsort -unique $lifted]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]} {
      puts "kept [$inst getName] on [$net getName]"
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend queue [$input getName] }
  } elseif {$driver eq "" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "Removed $removed buffers left without a load"
