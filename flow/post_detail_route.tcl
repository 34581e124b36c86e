# Clock slew repair on the routed wires

# The estimates before routing read some long clock wires up to 14% faster
# than sign-off's extraction, so a few loads of the tree came out over the
# transition limit: a twin's single load 90 um away at 61.4 ps and an SRAM
# clock buffer 117 um from its tap at 60.7 ps (run 31). Extract the routed
# wires, which read at most 6% under sign-off there, and mend each tree load
# over 93% of the limit: a repeater halfway along a wire longer than 40 um,
# else a larger driver. Then route the changed nets again.
source $::env(FLOW_SCRIPTS)/clock_drivers.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set aim [expr {0.93 * $::clock_slew_limit}]
set long_wire [expr {40 * $dbu}]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeat until no load is over the aim, at most three rounds. A twin that
# growth puts beside a driver leaves the wire to a far load as long as it
# was: on the first layout of ID version 0x15 such a load read 65.6 ps on
# sign-off's extraction. A load of a twin, or of a driver that grew in an
# earlier round, gets a repeater, whatever its wire.
define_process_corner -ext_model_index 0 X
set repeaters 0
set resized 0
set grown {}
set rerouted 0
for {set round 1} {$round <= 3} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_route_clock.spef
  read_spef $::env(RESULTS_DIR)/5_2_route_clock.spef

  # Find the tree's loads over the aim and their drivers
  set slow_loads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $aim} { lappend slow_loads [list $iterm $driver $slew] }
    }
  }
  puts "Round $round: clock tree loads over [format %.1f $aim] ps on the routed wires: [llength $slow_loads]"
  if {![llength $slow_loads]} break

  # Lock the placement, so that only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set grown_before $grown
  foreach entry $slow_loads {
    lassign $entry iterm driver slew
    set net [$iterm getNet]
    lassign [pin_centre $driver] driver_x driver_y
    lassign [pin_centre $iterm] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set driver_inst [$driver getInst]
    set load [$iterm getInst]
    set twin [string match clock_twin_* [$driver_inst getName]]
    if {$length > $long_wire || $twin || [lsearch -exact $grown_before [$driver_inst getName]] >= 0} {
      set name "clock_repeater_$repeaters"
      set repeater [odb::dbInst_create $block $repeater_master $name]
      set repeater_net [odb::dbNet_create $block "clock_repeater_net_$repeaters"]
      $repeater_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $repeater_net
      $load setDoNotTouch $held
      $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
      $repeater setPlacementStatus PLACED
      puts [format "Repeater %s halfway from %s to %s, %.1f um, %.1f ps" $name [$driver_inst getName] \
        [$load getName] [expr {double($length) / $dbu}] $slew]
      incr repeaters
    } elseif {[$driver_inst getPlacementStatus] eq "LOCKED"} {
      $driver_inst setPlacementStatus PLACED
      incr resized [grow_clock_drivers [list [list $driver_inst $slew]]]
      lappend grown [$driver_inst getName]
    }
  }

  # Place the new and resized cells, and route their nets again
  detailed_placement
  set nets {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    foreach inst_iterm [$inst getITerms] {
      set inst_net [$inst_iterm getNet]
      if {$inst_net ne "NULL" && ![$inst_net isSpecial]} { lappend nets $inst_net }
    }
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  if {[llength $nets]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  incr rerouted [llength $nets]
}
puts "Clock slew repair after routing: $repeaters repeaters, $resized drivers grown, $rerouted nets routed again"

# Route the nets of the router's last violations again. A via pair of one
# net over the north macro row kept a cut spacing violation through every
# iteration of the router (first layout of ID version 0x15), and goes once
# the net is routed afresh beside the nets that now stand.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set violations 0
  set repair_nets {}
  set report_file [open $drc_report]
  foreach line [split [read $report_file] \n] {
    if {[string match "violation type:*" $line]} { incr violations }
    if {![regexp {^\s*srcs:} $line]} continue
    foreach token [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $token 4 end]]
      if {$net eq "NULL"} { utl::error FLW 46 "router violation names an unknown net, $token" }
      lappend repair_nets $net
    }
  }
  close $report_file
  if {$violations == 0} break
  set repair_nets [lsort -unique $repair_nets]
  if {![llength $repair_nets]} {
    puts "Router violations left: $violations, none of them on a net"
    break
  }
  puts "Router violations left: $violations, round $round routes again: [join [lmap net $repair_nets {$net getName}] {, }]"
  global_route -start_incremental
  foreach net $repair_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
