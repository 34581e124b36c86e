# Block abstract and netlists

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(HANDOFF_DIR)
set top isopod_rss

# Read the technology, the cells and the macros the layout was made with
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
puts "handoff: reading $::env(HANDOFF_DEF)"
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]
if {[$block getName] ne $top} {
  puts "handoff: FAIL the layout is of [$block getName], not $top"
  exit 1
}

# Find the layers of the supply pins
set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name ni $supply_layers} { lappend supply_layers $name }
    }
  }
}
if {[llength $supply_layers] == 0} {
  puts "handoff: FAIL the layout has no supply pins"
  exit 1
}

# Obstruct every routing layer below the lowest supply layer. The top routes
# over the block on the supply layers only, so those stay free.
set tech [ord::get_db_tech]
set lowest_supply [tcl::mathfunc::min {*}[lmap name $supply_layers { [$tech findLayer $name] getRoutingLevel }]]
set blocked {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level > 0 && $level < $lowest_supply} { lappend blocked [$layer getName] }
}
puts "handoff: supply pins on [join $supply_layers {, }], obstructions on [join $blocked {, }]"

# Write the abstract and put the obstructions in place of the tool's own.
# With -bloat_occupied_layers every layer in use is blocked over the whole
# die, the supply layers and implants too, so only the routing layers below
# the supply layers are kept.
set raw_lef $out_dir/work/$top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set handle [open $raw_lef]
set lines [split [read $handle] \n]
close $handle

set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_rect [format "%.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
  [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]

set written {}
set in_obstruction 0
foreach line $lines {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
    lappend written "  OBS"
    foreach name $blocked {
      lappend written "    LAYER $name ;" "      RECT $die_rect ;"
    }
    continue
  }
  if {$in_obstruction} {
    if {[string trim $line] eq "END"} {
      set in_obstruction 0
      lappend written $line
    }
    continue
  }
  lappend written $line
}
if {[lsearch -exact $written "  OBS"] < 0} {
  puts "handoff: FAIL the abstract has no obstruction section"
  exit 1
}
set handle [open $out_dir/lef/$top.lef w]
puts -nonewline $handle [join $written \n]
close $handle
puts "handoff: wrote $out_dir/lef/$top.lef"

# Leave out cells without signal pins (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}

# Write the netlist and the one with supply pins
write_verilog -remove_cells $physical $out_dir/netlist/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/netlist/$top.pg.v
puts "handoff: wrote $out_dir/netlist/$top.v and $top.pg.v"
