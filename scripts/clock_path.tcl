# Clock latency breakdown

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set def_file $::env(CLOCK_DEF)
set corner_name [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set sink_count [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : 5}]
set report_file $::env(CLOCK_PATH_REPORT)

proc fail {message} {
  puts "clock path: FAIL $message"
  exit 1
}

# Read the libraries and the layout
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_211120.lib.gz \
                                  $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_220122.lib.gz]] 0]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $root/constraints/isopod_rss_$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "[file rootname $def_file].spef"}]
if {![file readable $spef]} { fail "no parasitics at $spef" }
read_spef $spef

# Sum each routed net's length by layer
set block [ord::get_db_block]
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc layer_lengths {net} {
  global micron
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[llength $last]} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / double($micron)}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [[$via getTopLayer] getName]
      if {$layer eq [[$via getBottomLayer] getName]} { set layer [[$via getBottomLayer] getName] }
    }
  }
  return $lengths
}

# Find the sinks with the latest clock arrival
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match -nocase *inf* $arrival]} continue
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {[llength $arrivals] == 0} { fail "no clocked sink" }
set arrivals [lsort -real -decreasing -index 1 $arrivals]

# Walk each late sink back to the clock pin
set handle [open $report_file w]
puts $handle "Clock latency of the $sink_count latest sinks, mode $mode at $corner_name, [file tail $def_file] with [file tail $spef]"
puts $handle "Each stage: driver, cell delay (ps), wire delay to the next input (ps), wire by layer (um), fanout, location (um)"
foreach entry [lrange $arrivals 0 [expr {$sink_count - 1}]] {
  lassign $entry sink_name sink_arrival
  puts $handle ""
  puts $handle [format "sink %s at %.1f ps" $sink_name $sink_arrival]
  set stages {}
  set load_pin [get_pins $sink_name]
  while {1} {
    set net [get_nets -of_objects $load_pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set load_arrival [get_property $load_pin arrival_max_rise]
    set db_net [$block findNet [get_full_name $net]]
    set lengths [expr {$db_net eq "NULL" ? {} : [layer_lengths $db_net]}]
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] == 0} { fail "no driver on [get_full_name $net]" }
      set stages [linsert $stages 0 [list [get_full_name $port] port 0.0 $load_arrival $lengths $fanout {}]]
      break
    }
    set driver_arrival [get_property $driver arrival_max_rise]
    set instance [get_cells -of_objects $driver]
    set input [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
    foreach candidate [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $candidate is_clock] || [string match *CLK [get_full_name $candidate]] || [string match */A [get_full_name $candidate]]} {
        set input $candidate
        break
      }
    }
    set input_arrival [get_property $input arrival_max_rise]
    set db_inst [$block findInst [get_full_name $instance]]
    set location {}
    if {$db_inst ne "NULL"} {
      lassign [$db_inst getLocation] x y
      set location [format "%.1f %.1f" [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
    set stages [linsert $stages 0 [list [get_full_name $driver] [get_property $instance ref_name] \
      [expr {$driver_arrival - $input_arrival}] [expr {$load_arrival - $driver_arrival}] $lengths $fanout $location]]
    set load_pin $input
  }
  set cell_total 0.0
  set wire_total 0.0
  foreach stage $stages {
    lassign $stage driver master cell_delay wire_delay lengths fanout location
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    set layers {}
    dict for {layer length} $lengths { lappend layers [format "%s %.1f" $layer $length] }
    puts $handle [format "  %-48s %-20s cell %6.1f  wire %6.1f  fanout %3d  at (%s)  %s" \
      $driver $master $cell_delay $wire_delay $fanout $location [join $layers ", "]]
  }
  puts $handle [format "  total: cells %.1f ps, wires %.1f ps, %d stages" $cell_total $wire_total [llength $stages]]
}
close $handle
puts "clock path: wrote $report_file"
