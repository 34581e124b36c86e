# Block views as the top reads them

set platform $::env(FLOW_HOME)/platforms/asap7
set handoff $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set report_file $::env(INTEGRATION_REPORT)
set work_dir $handoff/work/integration
set block isopod_rss
set period_ps 952.0

proc fail {message} {
  puts "integration: FAIL $message"
  exit 1
}

# Name the interfaces by port prefix, in the order of the interface guide
set interfaces {
  "Clock and reset"          {clk rst_n}
  "Receive stream"           {rx_*}
  "AXI4 write address"       {m_axi_aw*}
  "AXI4 write data"          {m_axi_w*}
  "AXI4 write response"      {m_axi_b*}
  "AXI4 read address"        {m_axi_ar*}
  "AXI4 read data"           {m_axi_r*}
  "Configuration requests"   {cfg_*}
  "Configuration responses"  {rsp_*}
  "Events"                   {evt_*}
  "Scan"                     {scan_*}
  "Supply"                   {VDD VSS}
}

# Output loads in fF, as in the functional constraints
set output_loads {"AXI4 *" 8 "*" 4}

proc interface_of {name} {
  foreach {interface patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $interface }
    }
  }
  return ""
}

proc ps {seconds} { expr {$seconds * 1e12} }

# Time one corner's model in this session
proc measure {corner} {
  global platform handoff block period_ps output_loads work_dir
  set view $handoff/liberty/${block}_$corner.lib
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  if {[catch {read_lef $handoff/lef/$block.lef} message]} { fail "$corner: cannot read the abstract: $message" }
  if {[catch {read_liberty $view} message]} { fail "$corner: cannot read $view: $message" }
  if {[get_lib_cells -quiet ${block}_$corner/$block] eq ""} { fail "$corner: $view holds no cell $block" }
  read_verilog $work_dir/${block}_top.v
  if {[catch {link_design ${block}_top} message]} { fail "$corner: cannot link the top: $message" }

  # Clock the block from the top's clock port and time every port against it
  create_clock -name clk -period $period_ps [get_ports clk]
  set_propagated_clock [all_clocks]
  set data_inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
  set_input_delay 0 -clock clk $data_inputs
  set_output_delay 0 -clock clk [all_outputs]
  foreach port [all_outputs] {
    set interface [interface_of [get_full_name $port]]
    foreach {pattern load} $output_loads {
      if {[string match $pattern $interface]} { set_load $load $port; break }
    }
  }

  set handle [open $work_dir/$corner.txt w]

  # Read the clock pin's latency inside the block
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 2
  set text [sta::redirect_string_end]
  set found [regexp -line {^\s*(\S+)\s+(\S+)\s+internal clock latency\s*$} $text -> early late]
  if {!$found || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail "$corner: unreadable clock latency: $text"
  }
  puts $handle [list latency $early $late]

  # Setup and hold at inputs, clock-to-output at outputs
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set slack [ps [$path_end slack]]
      if {[get_property $end is_port] && [get_property $end direction] eq "output"} {
        puts $handle [list port [get_full_name $end] [expr {$side eq "max" ? "late" : "early"}] [ps [$path_end data_arrival_time]]]
      } elseif {[get_property $start is_port]} {
        if {$side eq "max"} {
          puts $handle [list port [get_full_name $start] setup [expr {$period_ps - $slack}]]
        } else {
          puts $handle [list port [get_full_name $start] hold [expr {-$slack}]]
        }
      }
    }
  }
  close $handle
}

if {[info exists ::env(INTEGRATION_CORNER)]} {
  measure $::env(INTEGRATION_CORNER)
  exit 0
}

# Check that every view is there before reading any
set lef_file $handoff/lef/$block.lef
set views [list $lef_file]
foreach corner $corners {
  lappend views $handoff/liberty/${block}_$corner.lib
}
foreach view $views {
  if {![file readable $view] || [file size $view] == 0} { fail "view $view is missing or empty" }
}
file mkdir $work_dir

# Read the technology and the block's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef_file} message]} { fail "cannot read $lef_file: $message" }
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} { fail "$lef_file holds no macro $block" }
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]

# Count the abstract's pins by interface
array set pin_count {}
array set bus_width {}
set signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set interface [interface_of $name]
  if {$interface eq ""} { fail "pin $name of the abstract belongs to no interface" }
  incr pin_count($interface)
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set direction [string tolower [$mterm getIoType]]
  lappend signals [list $name $direction]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    if {![info exists bus_width($base)] || $index + 1 > [lindex $bus_width($base) 0]} {
      set bus_width($base) [list [expr {$index + 1}] $direction]
    }
  } else {
    set bus_width($name) [list 0 $direction]
  }
}

# Write a top that instantiates the block with every signal pin on a port
set top_file $work_dir/${block}_top.v
set declarations {}
set connections {}
foreach base [lsort [array names bus_width]] {
  lassign $bus_width($base) bits direction
  set range [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set handle [open $top_file w]
puts $handle "module ${block}_top ([join [lsort [array names bus_width]] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $block u_block (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle


# Time each corner in a session of its own. With several corners loaded,
# report_clock_latency gives every corner the first model's internal latency.
array set figures {}
array set latency {}
foreach corner $corners {
  file delete $work_dir/$corner.txt
  puts "integration: timing the $corner model"
  if {[catch {exec env INTEGRATION_CORNER=$corner openroad -exit -no_splash -threads 1 [info script] \
               > $work_dir/$corner.log 2>@1} message]} {
    fail "$corner: the timing session failed ([string trim [exec tail -3 $work_dir/$corner.log]])"
  }
  set handle [open $work_dir/$corner.txt]
  foreach row [split [string trim [read $handle]] \n] {
    if {[catch {llength $row}] || [lindex $row 0] ni {latency port}} { fail "$corner: unreadable line $row" }
    if {[lindex $row 0] eq "latency"} {
      set latency($corner) [lrange $row 1 2]
    } else {
      lassign $row - port kind value
      set figures($corner,$port,$kind) $value
    }
  }
  close $handle
  if {![info exists latency($corner)]} { fail "$corner: no clock latency" }
}

proc shown {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

proc worst {held value side} {
  if {$value eq ""} { return $held }
  if {$held eq ""} { return $value }
  return [expr {$side eq "max" ? max($held, $value) : min($held, $value)}]
}

# Gather the figures by interface
set lines {}
lappend lines "Block $block as the top reads it"
lappend lines ""
lappend lines "Views: [file tail $lef_file], [join [lmap corner $corners { file tail $handoff/liberty/${block}_$corner.lib }] {, }]."
lappend lines "Top: [file tail $top_file], clock ideal at the clk pin with a $period_ps ps period, input slew 0, loads of the functional constraints."
lappend lines ""
lappend lines [format "Die %.3f x %.3f um (%.1f um2), %d pins" $width $height [expr {$width * $height}] [llength [$master getMTerms]]]
lappend lines ""
lappend lines [format "%-26s %6s" interface pins]
foreach {interface patterns} $interfaces {
  set count [expr {[info exists pin_count($interface)] ? $pin_count($interface) : 0}]
  if {$count == 0} { fail "no pin of interface $interface in the abstract" }
  lappend lines [format "%-26s %6d" $interface $count]
}

# Read the clock pin's latency from each model
lappend lines ""
lappend lines "Clock latency inside the block, clk pin to the registers (ps)"
foreach corner $corners {
  lassign $latency($corner) early late
  lappend lines [format "  %-4s rising edge   early %7.1f   late %7.1f" $corner $early $late]
}

lappend lines ""
lappend lines "Port timing by interface (ps): worst setup and hold at the inputs, clock-to-output range at the outputs"
lappend lines [format "%-4s %-26s %6s %6s %8s %8s %6s %8s %8s %8s" \
  corner interface inputs timed setup hold outputs timed early late]
set ports_file [file rootname $report_file].tsv
set ports_handle [open $ports_file w]
puts $ports_handle [join {corner interface port direction setup_ps hold_ps early_ps late_ps} \t]
foreach corner $corners {
  foreach {interface patterns} $interfaces {
    if {$interface eq "Supply"} continue
    set inputs 0; set timed_inputs 0; set setup ""; set hold ""
    set outputs 0; set timed_outputs 0; set early ""; set late ""
    foreach signal $signals {
      lassign $signal port direction
      if {[interface_of $port] ne $interface || $port eq "clk"} continue
      foreach kind {setup hold early late} {
        set port_figure($kind) [expr {[info exists figures($corner,$port,$kind)] ? $figures($corner,$port,$kind) : ""}]
      }
      if {$direction eq "input"} {
        incr inputs
        if {$port_figure(setup) ne "" || $port_figure(hold) ne ""} { incr timed_inputs }
        set setup [worst $setup $port_figure(setup) max]
        set hold [worst $hold $port_figure(hold) max]
      } else {
        incr outputs
        if {$port_figure(late) ne ""} { incr timed_outputs }
        set early [worst $early $port_figure(early) min]
        set late [worst $late $port_figure(late) max]
      }
      puts $ports_handle [join [concat $corner [list $interface] $port $direction \
        [lmap kind {setup hold early late} { shown $port_figure($kind) }]] \t]
    }
    if {$inputs + $outputs == 0} continue
    lappend lines [format "%-4s %-26s %6d %6d %8s %8s %6d %8s %8s %8s" $corner $interface \
      $inputs $timed_inputs [shown $setup] [shown $hold] $outputs $timed_outputs [shown $early] [shown $late]]
  }
}
close $ports_handle
lappend lines ""
lappend lines "A port that is not timed has no arc to clk in the functional mode: scan enables held by case analysis,"
lappend lines "inputs that the block does not read and outputs that it ties. Each port's figures are in [file tail $ports_file]."

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "integration: PASS, figures in $report_file"
