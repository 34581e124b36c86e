# Worst paths and hold buffers

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set mode func
set path_count 5
set out_dir [expr {[info exists ::env(PATH_REPORT_DIR)] ? $::env(PATH_REPORT_DIR) : "$root/build/checks/paths"}]
set def_file [expr {[info exists ::env(PATH_DEF)] ? $::env(PATH_DEF) : "$root/build/flow/results/6_final.def"}]
set signoff_run [expr {[info exists ::env(PATH_SIGNOFF)] ? $::env(PATH_SIGNOFF) : ""}]

# Each scene is a corner and the check timed there
set scenes {SS max FF min}
set check_names {max setup min hold}
set classes {
  reg_reg  "register to register"
  in_reg   "input to register"
  reg_out  "register to output"
  macro    "through a macro"
  in_out   "input to output"
}

proc fail {message} {
  puts "paths: FAIL $message"
  exit 1
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc short_master {name} {
  string map {_ASAP7_75t_ _} $name
}

proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Read the corner's libraries, the layout, the constraints and the wires
proc read_scene {corner} {
  global platform root macros mode def_file signoff_run
  puts "paths: $corner: reading the libraries and $def_file"
  foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
      if {![llength $found]} { fail "$corner: no $group $vt library" }
      read_liberty [lindex $found 0]
    }
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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

  # Read the wires before the constraints, because the port budgets take
  # their reference pin from the clock arrivals, and again after them,
  # because a load set after the first read is timed wrongly.
  set spef $signoff_run/parasitics/$corner.spef
  puts "paths: $corner: reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc constraints/isopod_rss_$mode.sdc
  cd $here
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $spef
}

# Describe one path end in a line of the scene file, with the launch clock
# left for later
proc describe {path_end check class} {
  set points [get_property $path_end points]
  if {![llength $points]} { fail "path without points at [get_full_name [$path_end pin]]" }
  set first [get_property [lindex $points 0] pin]

  # Split the data path into cell and wire stages
  set levels 0
  set buffers 0
  set wire 0.0
  set stages {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
          && [$pin instance] eq [$previous_pin instance]} {
        incr levels
        set master [get_property [$pin instance] ref_name]
        if {[regexp {^(BUF|HB)} $master]} { incr buffers }
        lappend stages [list $delay [instance_of [get_full_name $pin]] [short_master $master]]
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set previous [list $pin $arrival]
  }
  set start_arrival [get_property [lindex $points 0] arrival]
  set end_arrival [get_property [lindex $points end] arrival]
  set largest [lrange [lsort -real -decreasing -index 0 $stages] 0 1]
  set launch [expr {[$first is_top_level_port] ? "port" : [short_master [get_property [$first instance] ref_name]]}]
  list path $check $class [ps [$path_end slack]] [$path_end check_role] [get_full_name $first] \
    [get_full_name [$path_end pin]] $levels $buffers $launch $start_arrival \
    [expr {$end_arrival - $start_arrival - $wire}] $wire $largest [ps [$path_end target_clk_delay]] \
    [ps [$path_end margin]] [$path_end is_output_delay]
}

# Keep the worst path ends of a query whose end passes the filter. The
# search is widened until enough remain, because the ends left out can
# crowd the first ones. A path end lives only until the timer searches
# again, and reading a pin's arrival can start a search, so every path end
# is read before any clock arrival.
proc worst_paths {check class clock_pin_of filter arguments} {
  global path_count
  set wanted [expr {4 * $path_count}]
  while 1 {
    set found [find_timing_paths -path_delay $check -endpoint_path_count 1 -group_path_count $wanted \
                 -sort_by_slack {*}$arguments]
    set kept {}
    foreach path_end $found {
      if {[llength $kept] == $path_count} break
      if {[{*}$filter [get_full_name [$path_end pin]]]} {
        lappend kept [describe $path_end $check $class]
      }
    }
    if {[llength $kept] == $path_count || [llength $found] < $wanted || $wanted >= 2560} break
    set wanted [expr {$wanted * 2}]
  }

  # Add the clock arrival at the start and the launch delay after it
  set edge [expr {$check eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  set lines {}
  foreach line $kept {
    set start [lindex $line 5]
    set start_arrival [lindex $line 10]
    if {[lindex $line 9] eq "port"} {
      set line [lreplace $line 10 10 "" $start_arrival]
    } else {
      set instance [instance_of $start]
      if {![dict exists $clock_pin_of $instance]} { fail "no clock pin for the start $start" }
      set clock_arrival [get_property [get_pins [dict get $clock_pin_of $instance]] $edge]
      if {![string is double -strict $clock_arrival]} { fail "unreadable clock arrival at the start $start" }
      set line [lreplace $line 10 10 $clock_arrival [expr {$start_arrival - $clock_arrival}]]
    }
    lappend lines $line
  }
  return $lines
}

# Count the buffers that hold repair inserted, by what they feed
proc count_hold_buffers {} {
  global macros
  set block [ord::get_db_block]
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell_area 0.0
  set cells 0
  foreach class {scan functional input} {
    set count($class) 0
    set area($class) 0.0
  }
  set behind_scan_in 0
  set other_count 0
  set other_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK} || [$master isBlock]} continue
    set cell [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $cell}]
    incr cells
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} {
      if {[string match HB* [$master getName]]} {
        incr other_count
        set other_area [expr {$other_area + $cell}]
      }
      continue
    }

    # Follow buffers back to the driver
    set source ""
    set net [[$inst findITerm A] getNet]
    while {$source eq ""} {
      if {$net eq "NULL"} { fail "hold buffer $name has an open input" }
      set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} continue; $bterm getName }]
      if {[llength $ports]} {
        set source [expr {[string match scan_in* [lindex $ports 0]] ? "scan_in" : "port"}]
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} { fail "no driver of net [$net getName] before $name" }
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set source cell
        break
      }
      set net [[$driver findITerm A] getNet]
    }

    # Follow buffers forward to the pins that the buffer feeds
    set sinks {}
    set pending [list [[$inst findITerm Y] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL"} { fail "hold buffer $name has an open output" }
      if {[llength [$net getBTerms]]} { lappend sinks port }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        } else {
          lappend sinks [[$iterm getMTerm] getName]
        }
      }
    }
    if {![llength $sinks]} { fail "hold buffer $name feeds nothing" }

    if {[lsort -unique $sinks] eq "SI"} {
      set class scan
      if {$source eq "scan_in"} { incr behind_scan_in }
    } elseif {$source eq "port"} {
      set class input
    } else {
      set class functional
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell}]
  }
  set lines {}
  foreach class {scan functional input} {
    lappend lines [list buffers $class $count($class) $area($class)]
  }
  lappend lines [list buffers behind_scan_in $behind_scan_in 0]
  lappend lines [list buffers other_hb $other_count $other_area]
  lappend lines [list cells $cells $cell_area]
  return $lines
}

# Time one corner in this session
proc measure {corner check} {
  global macros out_dir classes
  read_scene $corner

  # Sort the start and end pins
  set macro_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_names [string map {\\ {}} [$inst getName]] }
  }
  if {![llength $macro_names]} { fail "$corner: no macros in the layout" }
  set ::macro_set [dict create]
  foreach name $macro_names { dict set ::macro_set $name 1 }
  set clock_pin_of [dict create]
  set register_clocks {}
  set macro_clocks {}
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set instance [instance_of [get_full_name $pin]]
    dict set clock_pin_of $instance [get_full_name $pin]
    dict set clock_pins [get_full_name $pin] 1
    if {[dict exists $::macro_set $instance]} { lappend macro_clocks $pin } else { lappend register_clocks $pin }
  }
  set macro_inputs {}
  foreach name $macro_names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {![dict exists $clock_pins [get_full_name $pin]]} { lappend macro_inputs $pin }
    }
  }
  if {![llength $register_clocks] || ![llength $macro_clocks] || ![llength $macro_inputs]} {
    fail "$corner: no clocked registers or macro pins"
  }
  puts "paths: $corner: [llength $register_clocks] register clock pins, [llength $macro_names] macros"
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]

  # Find the worst ends of each class
  set lines {}
  puts "paths: $corner: register to output"
  lappend lines {*}[worst_paths $check reg_out $clock_pin_of {apply {pin {expr 1}}} [list -from $register_clocks -to $outputs]]
  puts "paths: $corner: register to register"
  lappend lines {*}[worst_paths $check reg_reg $clock_pin_of {apply {pin {
    expr {[string first / $pin] >= 0 && ![dict exists $::macro_set [string range $pin 0 [expr {[string last / $pin] - 1}]]]}
  }}} [list -from $register_clocks]]
  puts "paths: $corner: input to output"
  lappend lines {*}[worst_paths $check in_out $clock_pin_of {apply {pin {expr 1}}} [list -from $inputs -to $outputs]]
  puts "paths: $corner: input to register"
  lappend lines {*}[worst_paths $check in_reg $clock_pin_of {apply {pin {
    expr {[string first / $pin] >= 0 && ![dict exists $::macro_set [string range $pin 0 [expr {[string last / $pin] - 1}]]]}
  }}} [list -from $inputs]]
  puts "paths: $corner: through the macros"
  set through [worst_paths $check macro $clock_pin_of {apply {pin {expr 1}}} [list -from $macro_clocks]]
  lappend through {*}[worst_paths $check macro $clock_pin_of {apply {pin {expr 1}}} [list -to $macro_inputs]]
  set seen [dict create]
  set kept 0
  foreach line [lsort -real -index 3 $through] {
    set ends [lrange $line 5 6]
    if {[dict exists $seen $ends] || $kept == $::path_count} continue
    dict set seen $ends 1
    lappend lines $line
    incr kept
  }
  lappend lines [list worst $check [ps [sta::worst_slack_cmd $check]]]

  # Note the drivers that the SPEF left without wires
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { fail "$corner: unreadable parasitic annotation report" }
  lappend lines [list unannotated $unannotated]

  if {$corner eq "SS"} {
    puts "paths: $corner: counting hold buffers"
    lappend lines {*}[count_hold_buffers]
  }

  set handle [open $out_dir/$corner.txt w]
  foreach line $lines { puts $handle $line }
  close $handle
  puts "paths: $corner: done"
}

if {[info exists ::env(PATH_SCENE)]} {
  measure {*}[split $::env(PATH_SCENE) :]
  exit 0
}

# Check the inputs before the long sessions start
if {![file readable $def_file]} { fail "no layout $def_file" }
if {$signoff_run eq "" || ![file isdirectory $signoff_run]} { fail "no sign-off run given (PATH_SIGNOFF)" }
foreach corner {SS FF} {
  if {![file readable $signoff_run/parasitics/$corner.spef]} { fail "no $signoff_run/parasitics/$corner.spef" }
}

# The sign-off parasitics must come from this very layout, so the DEF's hash
# is held to the one that the run recorded under its path from the root.
package require json
set def_key $def_file
if {[string first $root/ $def_key] == 0} { set def_key [string range $def_key [string length $root/] end] }
if {[catch {
  set handle [open $signoff_run/report.json]
  set record [json::json2dict [read $handle]]
  close $handle
  set recorded [dict get $record inputs $def_key]
} message]} { fail "unreadable $signoff_run/report.json: $message" }
set digest [lindex [exec sha256sum $def_file] 0]
if {$digest ne $recorded} { fail "sign-off run [file tail $signoff_run] was made from another layout than $def_file" }

# Read the worst slack of each sign-off report
array set signoff_slack {}
foreach {corner check file} {SS max setup.rpt FF min hold.rpt} {
  set report $signoff_run/timing/$mode/$corner/$file
  if {![file readable $report]} { fail "no sign-off report $report" }
  set handle [open $report]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} [read $handle]]
  close $handle
  if {![llength $slacks]} { fail "no slack in $report" }
  set least ""
  foreach {- value} $slacks {
    if {$least eq "" || $value < $least} { set least $value }
  }
  set signoff_slack($check) [expr {$least * 1000.0}]
}

# Start one session for each corner, both at once
file mkdir $out_dir
set began [clock seconds]
foreach {corner check} $scenes {
  file delete $out_dir/$corner.txt $out_dir/$corner.status
  puts "paths: $corner: started, log in $out_dir/$corner.log"
  exec env PATH_SCENE=$corner:$check PATH_DEF=$def_file PATH_SIGNOFF=$signoff_run PATH_REPORT_DIR=$out_dir sh -c \
    {openroad -exit -no_splash -threads 1 "$1" > "$2.log" 2>&1; echo $? > "$2.part"; mv "$2.part" "$2.status"} \
    sh [info script] $out_dir/$corner &
}

# Wait for both sessions
set broken {}
set waiting {SS FF}
while {[llength $waiting]} {
  after 5000
  if {[clock seconds] - $began > 3600} { fail "sessions [join $waiting {, }] still running after an hour" }
  foreach corner $waiting {
    if {![file exists $out_dir/$corner.status]} continue
    set handle [open $out_dir/$corner.status]
    set status [string trim [read $handle]]
    close $handle
    if {$status ne "0"} { lappend broken $corner }
    puts "paths: $corner finished with status $status after [expr {[clock seconds] - $began}] s"
    set waiting [lsearch -all -inline -not -exact $waiting $corner]
  }
}
if {[llength $broken]} { fail "sessions [join $broken {, }] failed; see their logs in $out_dir" }

# Gather the scene files
set paths {}
foreach {corner check} $scenes {
  set handle [open $out_dir/$corner.txt]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  foreach row $rows {
    if {[catch {llength $row}]} { fail "unreadable line in $corner.txt: $row" }
    switch -- [lindex $row 0] {
      path { lappend paths $row }
      worst { set worst([lindex $row 1]) [lindex $row 2] }
      unannotated { set unannotated($corner) [lindex $row 1] }
      buffers { set buffers([lindex $row 1]) [lrange $row 2 3] }
      cells { lassign [lrange $row 1 2] cell_count cell_area }
      default { fail "unreadable line in $corner.txt: $row" }
    }
  }
}
foreach check {max min} {
  if {![info exists worst($check)]} { fail "no worst [dict get $check_names $check] slack from the sessions" }
}
foreach class {scan functional input behind_scan_in other_hb} {
  if {![info exists buffers($class)]} { fail "no hold buffer count for $class" }
}
if {![info exists cell_area]} { fail "no standard-cell area from the sessions" }

# Write the report
set lines {}
lappend lines "Worst paths of isopod_rss in mode $mode"
lappend lines ""
lappend lines "Layout [file tail $def_file] (sha256 [string range $digest 0 11]), constraints constraints/isopod_rss_$mode.sdc"
lappend lines "as after the tree, with propagated clocks and derates. Parasitics of sign-off run [file tail $signoff_run]:"
lappend lines "SS.spef at SS for setup and FF.spef at FF for hold, one corner for each session. Unannotated"
lappend lines "drivers $unannotated(SS) at SS and $unannotated(FF) at FF. Times in ps."
lappend lines ""
lappend lines [format "%-12s %12s %12s %12s" "worst slack" "this report" "sign-off" difference]
foreach {corner check} $scenes {
  lappend lines [format "%-12s %12.2f %12.1f %+12.2f" "[dict get $check_names $check] $corner" $worst($check) \
    $signoff_slack($check) [expr {$worst($check) - $signoff_slack($check)}]]
}
lappend lines "The sign-off figures are the least slack in timing/$mode/SS/setup.rpt and FF/hold.rpt of that run."
lappend lines ""
lappend lines "Each path gives its start and end pins, the levels of cells between them and the buffers among them."
lappend lines "The line below splits the arrival: the clock at the start and the launch delay of its cell, or the"
lappend lines "arrival at an input port (its input delay after the clock at its reference pin), then the cells, with"
lappend lines "the two largest, and the wires. The end clock is the capture clock at the end or at an output's"
lappend lines "reference pin, and the skew is the end clock less the start clock."

foreach {corner check} $scenes {
  foreach {class title} $classes {
    set rows [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $paths $check] $class]
    if {![llength $rows]} {
      if {$class eq "in_out"} continue
      fail "no [dict get $check_names $check] path $title at $corner"
    }
    lappend lines ""
    lappend lines "[string totitle [dict get $check_names $check]] at $corner, $title"
    set rank 0
    foreach row $rows {
      lassign $row - - - slack role start end levels buffer_count launch launch_clock launch_delay cells wire largest capture margin output
      incr rank
      lappend lines [format "%d %+7.1f %-13s levels %2d, buffers %d  %s" $rank $slack $role $levels $buffer_count $start]
      lappend lines [format "%-45s-> %s" "" $end]
      if {$launch eq "port"} {
        set origin [format "input at %.1f" $launch_delay]
      } else {
        set origin [format "start clock %.1f, %s %.1f" $launch_clock $launch $launch_delay]
      }
      set stages [join [lmap stage $largest { format "%s %.1f" [lindex $stage 2] [lindex $stage 0] }] ", "]
      if {$levels} {
        set detail [format "cells %.1f (largest %s), wires %.1f" $cells $stages $wire]
      } else {
        set detail [format "no cells, wires %.1f" $wire]
      }
      if {$output} {
        set finish [format "end clock %.1f, output delay %.1f" $capture [expr {abs($margin) < 0.05 ? 0.0 : $margin}]]
      } else {
        set finish [format "end clock %.1f, %s %.1f" $capture [expr {$check eq "max" ? "setup" : "hold"}] $margin]
      }
      if {$launch ne "port"} {
        append finish [format ", skew %+.1f" [expr {$capture - $launch_clock}]]
      }
      lappend lines "  $origin; $detail; $finish"
    }
  }
}

# Hold buffers
set hold_count 0
set hold_area 0.0
foreach class {scan functional input} {
  lassign $buffers($class) count area
  incr hold_count $count
  set hold_area [expr {$hold_area + $area}]
}
if {$hold_count == 0} { fail "no hold buffers found in $def_file" }
lappend lines ""
lappend lines "Hold buffers"
lappend lines ""
lappend lines "A hold buffer is an instance named hold<N>, the name that hold repair gives the buffers it inserts."
lappend lines "Each is followed through buffers to the pins it feeds and back to its driver. It is on a scan link"
lappend lines "where it feeds only SI pins, on an input port where its driver is a port, and functional otherwise."
lappend lines "Standard-cell area is every placed cell but fillers, taps and macros ([format %.1f $cell_area] um2, $cell_count cells)."
lappend lines ""
lappend lines [format "%-22s %8s %10s %9s" class buffers "area um2" "of cells"]
foreach {class title} {scan "scan links" functional "functional paths" input "input ports"} {
  lassign $buffers($class) count area
  lappend lines [format "%-22s %8d %10.1f %8.2f%%" $title $count $area [expr {100.0 * $area / $cell_area}]]
}
lappend lines [format "%-22s %8d %10.1f %8.2f%%   target below 7%%" total $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
lappend lines ""
lassign $buffers(other_hb) other_count other_area
lappend lines "[lindex $buffers(behind_scan_in) 0] of the scan-link buffers sit behind a scan_in port. $other_count further cells of the"
lappend lines [format "HB masters (%.1f um2) carry other names, such as port buffers that repair resized, and are not" $other_area]
lappend lines [format "counted. With them the share is %.2f%%." [expr {100.0 * ($hold_area + $other_area) / $cell_area}]]

set report_file $out_dir/report.txt
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "paths: done in [expr {[clock seconds] - $began}] s, report in $report_file"
