# Version ECO: spare cells for the ID register's version field

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_level [[[$block getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 50 "[plain_name $inst] has no pin $pin" }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# Follow a net up through buffers to the net that carries its logic
proc root {net} {
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} { return $net }
    set net [pin_net $inst A]
  }
}

# The net and every net that buffers repeat from it
proc family {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [loads [lindex $found $index]] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} { lappend found [pin_net $inst Y] }
    }
  }
  return $found
}

proc input_roots {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found [root [$iterm getNet]] }
  }
  return $found
}

# Truth table of a net over a few nets taken as inputs, each given as a
# pattern of bits over all their values; empty where other nets count
proc truth {net inputs mask {depth 0}} {
  if {[dict exists $inputs $net]} { return [dict get $inputs $net] }
  set inst [driver $net]
  if {$inst eq "NULL" || $depth > 8} { return {} }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return {} }
  set output {}
  array set value {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
      set output $pin
    } elseif {[$iterm isInputSignal]} {
      set value($pin) [truth [$iterm getNet] $inputs $mask [expr {$depth + 1}]]
      if {$value($pin) eq {}} { return {} }
    }
  }
  set function [get_property [lindex [get_lib_pins */[$master getName]/$output] 0] function]
  if {$function eq {}} { return {} }
  set formula [string map {* & + | ! ~} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
  return [expr "($formula) & $mask"]
}

# Nets within a few gates of some nets that have a truth table over them
proc find_logic {inputs mask wanted} {
  set found {}
  dict for {net pattern} $inputs {
    if {$pattern == $wanted} { lappend found $net }
  }
  set seen [dict create]
  set front [dict keys $inputs]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
          set result [$out getNet]
          if {![$out isOutputSignal] || $result eq "NULL" || [dict exists $seen $result]} continue
          dict set seen $result 1
          set table [truth $result $inputs $mask]
          if {$table eq {}} continue
          lappend next $result
          if {$table == $wanted} { lappend found $result }
        }
      }
    }
    set front $next
  }
  return $found
}

proc top_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set level 0
  set walker [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# Of nets that carry the same logic, the one with a pin nearest to a
# place, among those wired no higher than the patch may route
proc nearest {nets place} {
  lassign $place x y
  set best NULL
  set best_key {}
  foreach net $nets {
    set distance {}
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance eq {} || $d < $distance} { set distance $d }
    }
    set high [expr {[top_wire_level $net] > $::top_level}]
    set key [list $high $distance]
    if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {$best eq "NULL"} { utl::error FLW 51 "no net to choose from" }
  foreach net $nets {
    puts [format "  %s %-28s %3d pins, wired up to level %d" [expr {$net eq $best ? "*" : " "}] [$net getName] \
      [llength [$net getITerms]] [top_wire_level $net]]
  }
  return $best
}

# Index the configuration unit's registers and the spare cells by name
array set registers {}
set spares {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match u_config.* $name] && [[$inst getMaster] isSequential]} {
    set registers([regsub {\$.*$} $name {}]) $inst
  } elseif {[string match spare_* $name]} {
    lappend spares $inst
  }
}
proc register {name} {
  if {![info exists ::registers($name)]} { utl::error FLW 52 "no register $name" }
  return $::registers($name)
}

# Take the ID bit that the patch sets from the release and patched versions
# (ID bits 27:20). They must differ in one bit that the release has clear,
# because spare gates can only add a term to the register's data input.
foreach {key value} [list base $::env(ECO_BASE_VERSION) patched $::env(ECO_VERSION)] {
  if {![string is integer -strict $value] || $value < 0 || $value > 0xff} {
    utl::error FLW 59 "the $key ID version '$value' is not an 8-bit number"
  }
  set version($key) $value
}
set change [expr {$version(base) ^ $version(patched)}]
if {$change == 0 || ($change & ($change - 1)) != 0 || ($version(base) & $change) != 0} {
  utl::error FLW 59 [format "versions 0x%02x and 0x%02x do not differ in one bit that is clear in 0x%02x" \
    $version(base) $version(patched) $version(base)]
}
set id_bit 20
while {!($change & 1)} {
  set change [expr {$change >> 1}]
  incr id_bit
}
puts [format "Version 0x%02x to 0x%02x sets ID bit %d" $version(base) $version(patched) $id_bit]

# Find the register and its data mux, and the mux's hold enable: the input
# that the muxes of the other response-data bits share
set target [register u_config.rsp_second\[$id_bit\]]
set old_data [pin_net $target D]
set mux [driver [root $old_data]]
set shared [dict create]
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit == $id_bit} continue
  set other [driver [root [pin_net [register u_config.rsp_second\[$bit\]] D]]]
  foreach net [lsort -unique [input_roots $other]] { dict incr shared $net }
}
set finish NULL
set finish_count 0
foreach net [input_roots $mux] {
  if {[dict exists $shared $net] && [dict get $shared $net] > $finish_count} {
    set finish $net
    set finish_count [dict get $shared $net]
  }
}
if {$finish eq "NULL" || $finish_count < 32} { utl::error FLW 53 "no hold enable shared by the response-data muxes" }
puts "Register [plain_name $target], data [$old_data getName] from [plain_name $mux]"

# Check that the register holds its value while the enable is low, so that
# the patch may add its term to the data input
set inputs [dict create]
foreach net [family $finish] { dict set inputs $net 0xaaaaaaaa }
foreach net [family [pin_net $target QN]] { dict set inputs $net 0xcccccccc }
set free_patterns {0xf0f0f0f0 0xff00ff00 0xffff0000}
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {[truth $net $inputs 0xffffffff] ne {}} continue
  if {![llength $free_patterns]} { utl::error FLW 57 "the data mux [plain_name $mux] has too many inputs" }
  dict set inputs $net [lindex $free_patterns 0]
  set free_patterns [lrange $free_patterns 1 end]
}
set data_table [truth $old_data $inputs 0xffffffff]
if {$data_table eq {} || ($data_table & 0x55555555) != (~0xcccccccc & 0x55555555)} {
  utl::error FLW 58 "[$old_data getName] does not hold the register while [$finish getName] is low"
}
puts "Hold enable [$finish getName], shared by $finish_count of the other 63 bits"

# Find the index nets of the ID's selection by their function of the
# index registers, whatever cells repair has made of them. Each register's
# QN gives a pattern over the 16 values of index bits 0, 1, 2 and 4.
set inputs [dict create]
set mask 0xffff
set position 0
set index_places {}
foreach bit {0 1 2 4} {
  set pattern 0
  for {set value 0} {$value < 16} {incr value} {
    if {!(($value >> $position) & 1)} { set pattern [expr {$pattern | (1 << $value)}] }
  }
  set low_pattern($bit) $pattern
  set flop [register u_config.index\[$bit\]]
  lappend index_places [centre $flop]
  foreach net [family [pin_net $flop QN]] { dict set inputs $net $pattern }
  incr position
}
foreach bit {0 1 2 4} {
  set source(index_low_$bit) [find_logic $inputs $mask $low_pattern($bit)]
}
set source(state_low) [family [pin_net [register u_config.state\[2\]] QN]]
set source(finish) [family $finish]
set source(data) [list $old_data]

# The patch: index 0x0000 (bits 4 and 0 low) or 0x0017 (bits 4 and 2:0
# high) selects the ID, outside the answer state (state bit 2 low), and a
# finishing request then sets the ID bit. Each gate is taken near its anchor,
# the index registers or the data register. A2 of the OA21 stays on its
# tie net, so that the OA21 serves as an AND.
set new_data data_$id_bit
set gates [list \
  index_4_2   NOR2x1  index    {A index_low_4 B index_low_2} \
  index_0_1   NOR2x1  index    {A index_low_0 B index_low_1} \
  id_select   AO22x1  index    {A1 index_low_4 A2 index_low_0 B1 index_4_2 B2 index_0_1} \
  id_value    OA21x2  register {A1 id_select B state_low} \
  $new_data   AO21x1  register {A1 finish A2 id_value B data} \
]
set sum_x 0
set sum_y 0
foreach place $index_places {
  incr sum_x [lindex $place 0]
  incr sum_y [lindex $place 1]
}
set anchor(index) [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
set anchor(register) [centre $target]

# Find the free spares: inputs on a tie cell, output unloaded
array set module_cells {}
foreach inst $spares {
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal] && [llength [loads $net]]} { set free 0 }
    if {[$iterm isInputSignal]} {
      set tie [driver $net]
      if {$tie eq "NULL" || ![regexp {^TIELO} [[$tie getMaster] getName]]} { set free 0 }
    }
  }
  if {$free} { lappend module_cells([regsub {_[^_]+_[0-9]+$} [plain_name $inst] {}]) $inst }
}
set module_places {}
foreach module [array names module_cells] {
  set sum_x 0
  set sum_y 0
  foreach inst $module_cells($module) {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $module_cells($module)]
  lappend module_places $module [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Choose each gate's spare by distance from its anchor, the nearest module first
set used {}
foreach {name kind group pins} $gates {
  lassign $anchor($group) ax ay
  set ranked {}
  foreach {module place} $module_places {
    lappend ranked [list $module [expr {abs([lindex $place 0] - $ax) + abs([lindex $place 1] - $ay)}]]
  }
  set cell NULL
  foreach entry [lsort -integer -index 1 $ranked] {
    lassign $entry module distance
    foreach inst $module_cells($module) {
      if {[string match ${kind}_* [[$inst getMaster] getName]] && [lsearch -exact $used $inst] < 0} {
        set cell $inst
        break
      }
    }
    if {$cell ne "NULL"} break
  }
  if {$cell eq "NULL"} { utl::error FLW 55 "no free spare $kind" }
  lappend used $cell
  set spare($name) $cell
  puts [format "Gate %-10s %-8s %s, module %.1f um from the %s anchor" $name $kind [plain_name $cell] \
    [expr {double($distance) / $dbu}] $group]
}

# Take each source from the nets of its logic that lies nearest to the
# spares that it feeds
foreach {name kind group pins} $gates {
  foreach {pin from} $pins {
    if {[info exists source($from)]} { lappend readers($from) [centre $spare($name)] }
  }
}
foreach from [array names readers] {
  set sum_x 0
  set sum_y 0
  foreach place $readers($from) {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set count [llength $readers($from)]
  if {![llength $source($from)]} { utl::error FLW 54 "no net carries $from" }
  puts "Source $from, [llength $source($from)] nets:"
  set chosen($from) [nearest $source($from) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
}

# Rewire: free each spare input from its tie net and connect the logic
set touched {}
set lost [dict create]
set gained [dict create]
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    dict set ::lost [$old getName] 1
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched $net
  dict lappend ::gained [$net getName] $iterm
}
foreach {name kind group pins} $gates {
  set inst $spare($name)
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block version_eco_$name]
  if {$output eq "NULL"} { utl::error FLW 56 "net version_eco_$name exists" }
  set chosen($name) $output
  attach $inst Y $output
}
foreach {name kind group pins} $gates {
  foreach {pin from} $pins { attach $spare($name) $pin $chosen($from) }
}
attach $target D $chosen($new_data)
foreach {name kind group pins} $gates { $spare($name) setDoNotTouch 1 }

# Strip the wires of every net whose pins changed. Kept wires were moved by
# the router all the same, and on layers above the patch's. A net that only
# gains pins and is wired above the patch's layers keeps its wires instead,
# and gets a branch from its pin nearest to the new ones: on the release 1.4
# layout the hold enable runs on M5, and no net of its logic lies lower.
set eco_nets [lsort -unique $touched]
set handle [open $::env(ECO_NETS) w]
foreach net $eco_nets {
  set name [$net getName]
  set pins [llength [$net getITerms]]
  if {[$net getWire] ne "NULL" && ![dict exists $lost $name] && [dict exists $gained $name] &&
      [top_wire_level $net] > $top_level} {
    set new_pins [dict get $gained $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $new_pins {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $new_pins]}]
    set y [expr {$sum_y / [llength $new_pins]}]
    set branch NULL
    set best 0
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $new_pins $iterm] >= 0 || ![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$branch eq "NULL" || $distance < $best} {
        set branch $iterm
        set best $distance
      }
    }
    if {$branch eq "NULL"} { utl::error FLW 62 "no pin of $name to branch from" }
    set ends {}
    foreach iterm [concat [list $branch] $new_pins] {
      lappend ends "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
    puts $handle [format "%s %d branch %s" $name $pins [join $ends " "]]
    puts [format "Net %-40s %d pins, kept wires, branch from %s" $name $pins [lindex $ends 0]]
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $handle [format "%s %d" $name $pins]
  puts [format "Net %-40s %d pins" $name $pins]
}
close $handle
puts "Patch: [llength $eco_nets] nets change their pins"

write_def $::env(ECO_PATCHED_DEF)
write_sdc -no_timestamp $::env(ECO_SDC)
