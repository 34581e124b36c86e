# Clock tree slew

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set out_dir [expr {[info exists ::env(SLEW_DIR)] ? $::env(SLEW_DIR) : "$root/build/checks/clock"}]
set def_file [expr {[info exists ::env(SLEW_DEF)] ? $::env(SLEW_DEF) : "$root/build/flow/results/6_final.def"}]
set sdc_dir [expr {[info exists ::env(SLEW_SDC_DIR)] ? $::env(SLEW_SDC_DIR) : "$root/constraints"}]
set signoff_run [expr {[info exists ::env(PATH_SIGNOFF)] ? $::env(PATH_SIGNOFF) : ""}]
set scenes [expr {[info exists ::env(SLEW_SCENES)] ? $::env(SLEW_SCENES) : "func:SS func:TT func:FF shift:SS shift:TT shift:FF"}]
set jobs [expr {[info exists ::env(SLEW_JOBS)] ? $::env(SLEW_JOBS) : 3}]
set classes {
  register    "register clock pins"
  sram        "SRAM clock pins"
  tree_input  "tree cell inputs"
  tree_output "tree cell outputs"
}

proc fail {message} {
  puts "slew: FAIL $message"
  exit 1
}

# Take the limit from the one clock-path transition line of a mode's SDC.
# Any other form of such a line is refused rather than skipped, so that a
# limit is never read from a line that the timer takes differently.
proc read_limit {sdc} {
  if {[catch {open $sdc} handle]} { fail "cannot read $sdc" }
  set limits {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\M} $line] || ![regexp -- {-clock_path} $line]} continue
    if {![regexp {^\s*set_max_transition\s+([0-9]+(?:\.[0-9]+)?)\s+-clock_path\s+\[all_clocks\]\s*$} $line -> limit]} {
      close $handle
      fail "unparsed clock transition line in [file tail $sdc]: [string trim $line]"
    }
    lappend limits $limit
  }
  close $handle
  if {[llength $limits] != 1} {
    fail "[file tail $sdc] has [llength $limits] clock transition limits, not exactly one"
  }
  return [lindex $limits 0]
}

# Read the corner's libraries, the layout, its extraction and the mode's constraints
proc read_scene {mode corner} {
  global platform root macros def_file sdc_dir signoff_run
  puts "slew: $mode $corner: reading the libraries and $def_file"
  foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]]
      if {![llength $found]} { fail "$mode $corner: no $group $vt library" }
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

  set spef $signoff_run/parasitics/$corner.spef
  puts "slew: $mode $corner: reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc $sdc_dir/isopod_rss_$mode.sdc
  cd $here
  set_propagated_clock [all_clocks]
}

# Walk the tree from the clock port and sort its pins by class
proc trace_tree {} {
  global macros
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name $pin] 1 }

  set found [dict create register {} sram {} tree_input {} tree_output {}]
  set seen [dict create]
  set root_net [[sta::sta_to_db_port [get_ports clk]] getNet]
  if {$root_net eq "NULL"} { fail "the clk port has no net" }
  set pending [get_nets [$root_net getName]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1

    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} continue
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set pin_name [get_property $pin lib_pin_name]
      if {$master in $macros} {
        if {$pin_name ni {clk wclk rclk}} { fail "clock reaches [get_full_name $pin] of a macro" }
        dict lappend found sram $pin
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin_name eq "CLK")} {
        dict lappend found tree_input $pin
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict lappend found tree_output $output
          lappend pending {*}[get_nets -of_objects $output]
        }
      } elseif {[dict exists $clock_pins [get_full_name $pin]]} {
        dict lappend found register $pin
      } else {
        fail "clock reaches [get_full_name $pin] ($master), which is neither a tree cell nor a clock pin"
      }
    }
  }

  # Every register and macro must hang on the tree, or its slew goes unread
  set reached [dict create]
  foreach class {register sram} {
    foreach pin [dict get $found $class] { dict set reached [get_full_name $pin] 1 }
  }
  set missed 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {![dict exists $reached [get_full_name $pin]]} {
      if {$missed == 0} { puts "slew: [get_full_name $pin] is off the tree" }
      incr missed
    }
  }
  if {$missed} { fail "$missed register or SRAM clock pins are off the tree" }
  return $found
}

# Measure one mode and corner in this session
proc measure {mode corner} {
  global out_dir classes
  read_scene $mode $corner
  set limit [read_limit $::sdc_dir/isopod_rss_$mode.sdc]
  set found [trace_tree]
  foreach {class title} $classes {
    if {![llength [dict get $found $class]]} { fail "$mode $corner: no $title on the clock tree" }
  }
  puts "slew: $mode $corner: [llength [dict get $found register]] register and [llength [dict get $found sram]] SRAM clock pins,\
    [llength [dict get $found tree_input]] tree cells"

  # Refuse a tree net that the extraction left without wires, since its
  # slew would read low
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $text]} { fail "$mode $corner: unreadable parasitic annotation report" }
  set unannotated [dict create]
  foreach line [split $text \n] {
    if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
  }
  foreach driver [concat [get_ports clk] [dict get $found tree_output]] {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      fail "$mode $corner: the clock net of [get_full_name $driver] has no extracted wires"
    }
  }

  # Read the worst transition at every pin
  set lines [list [list limit $limit]]
  foreach {class title} $classes {
    set worst ""
    set over 0
    set slews {}
    foreach pin [dict get $found $class] {
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall] || [string match -nocase *inf* "$rise $fall"]} {
        fail "$mode $corner: unreadable slew $rise $fall at [get_full_name $pin]"
      }
      set slew [expr {max($rise, $fall)}]
      lappend slews $slew
      if {$slew > $limit} { incr over }
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew [expr {$rise >= $fall ? "rise" : "fall"}] $pin]
      }
    }
    lassign $worst slew edge pin
    set cell [get_cells -of_objects $pin]
    set net [get_nets -of_objects $pin]
    set driver_pins [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver_pins]} {
      set driver [get_cells -of_objects $driver_pins]
      set driver_text [list [get_full_name $driver] [get_property $driver ref_name]]
    } else {
      set driver_text {clk port}
    }
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set median [lindex [lsort -real $slews] [expr {[llength $slews] / 2}]]
    lappend lines [list class $class [llength [dict get $found $class]] $median $slew $edge $over [get_full_name $pin] \
      [get_property $cell ref_name] {*}$driver_text $fanout]
  }

  set handle [open $out_dir/$mode-$corner.txt w]
  foreach line $lines { puts $handle $line }
  close $handle
  puts "slew: $mode $corner: done"
}

if {[info exists ::env(SLEW_SCENE)]} {
  measure {*}[split $::env(SLEW_SCENE) :]
  exit 0
}

# Check every input before the long sessions start
set modes {}
foreach scene $scenes {
  lassign [split $scene :] mode corner
  if {$mode ni {func shift} || $corner ni {SS TT FF}} { fail "unknown scene $scene" }
  if {$mode ni $modes} { lappend modes $mode }
}
foreach mode $modes {
  set limit($mode) [read_limit $sdc_dir/isopod_rss_$mode.sdc]
  puts "slew: $mode: limit $limit($mode) ps from [file tail $sdc_dir]/isopod_rss_$mode.sdc"
}
if {![file readable $def_file]} { fail "no layout $def_file" }
if {$signoff_run eq "" || ![file isdirectory $signoff_run]} { fail "no sign-off run given (PATH_SIGNOFF)" }
foreach scene $scenes {
  set corner [lindex [split $scene :] 1]
  if {![file readable $signoff_run/parasitics/$corner.spef]} { fail "no $signoff_run/parasitics/$corner.spef" }
}

# Hold the layout to the one that the sign-off run extracted, whose hash
# the run recorded under the layout's path from the root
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

# Start one session for each mode and corner, a few at once
file mkdir $out_dir
set began [clock seconds]
set waiting $scenes
set running {}
set broken {}
while {[llength $waiting] || [llength $running]} {
  while {[llength $waiting] && [llength $running] < $jobs} {
    set scene [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set name [string map {: -} $scene]
    file delete $out_dir/$name.txt $out_dir/$name.status
    puts "slew: $scene: started, log in $out_dir/$name.log"
    exec env SLEW_SCENE=$scene SLEW_DEF=$def_file SLEW_SDC_DIR=$sdc_dir PATH_SIGNOFF=$signoff_run SLEW_DIR=$out_dir sh -c \
      {openroad -exit -no_splash -threads 1 "$1" > "$2.log" 2>&1; echo $? > "$2.part"; mv "$2.part" "$2.status"} \
      sh [info script] $out_dir/$name &
    lappend running $scene
  }
  after 5000
  if {[clock seconds] - $began > 3600} { fail "sessions [join $running {, }] still running after an hour" }
  foreach scene $running {
    set name [string map {: -} $scene]
    if {![file exists $out_dir/$name.status]} continue
    set handle [open $out_dir/$name.status]
    set status [string trim [read $handle]]
    close $handle
    if {$status ne "0"} {
      lappend broken $scene
      puts "slew: $scene: [exec tail -1 $out_dir/$name.log]"
    }
    puts "slew: $scene finished with status $status after [expr {[clock seconds] - $began}] s"
    set running [lsearch -all -inline -not -exact $running $scene]
  }
}
if {[llength $broken]} { fail "sessions [join $broken {, }] failed; see their logs in $out_dir" }

# Gather the scene files
set table {}
set misses {}
set row_format "%-6s %-6s %-18s %6s %7s %7s  %-5s %5s  %s"
foreach scene $scenes {
  lassign [split $scene :] mode corner
  set name [string map {: -} $scene]
  set handle [open $out_dir/$name.txt]
  set rows [split [string trim [read $handle]] \n]
  close $handle
  set worst ""
  set total 0
  set total_over 0
  set seen_classes {}
  foreach row $rows {
    if {[catch {llength $row}]} { fail "unreadable line in $name.txt: $row" }
    switch -- [lindex $row 0] {
      limit {
        if {[lindex $row 1] != $limit($mode)} { fail "$scene read limit [lindex $row 1], not $limit($mode)" }
      }
      class {
        lassign $row - class count median slew edge over pin master driver driver_master fanout
        lappend seen_classes $class
        incr total $count
        incr total_over $over
        lappend table [format $row_format $mode $corner [dict get $classes $class] $count [format %.1f $median] \
          [format %.1f $slew] $edge $over \
          "$pin ($master), driven by $driver ($driver_master, fanout $fanout)"]
        if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew $pin $master] }
        if {$over} { lappend misses "$over [dict get $classes $class] over $limit($mode) ps in $mode $corner, worst [format %.1f $slew] ps at $pin" }
      }
      default { fail "unreadable line in $name.txt: $row" }
    }
  }
  if {[lsort $seen_classes] ne [lsort [dict keys $classes]]} { fail "$name.txt lacks a pin class" }
  lassign $worst slew pin master
  puts [format "slew: %s %s: %d pins, worst %.1f ps at %s (%s), %d over %s ps" $mode $corner $total $slew $pin $master $total_over $limit($mode)]
}

# Write the table
set lines {}
lappend lines "Clock tree slew of isopod_rss"
lappend lines ""
lappend lines "Layout [file tail $def_file] (sha256 [string range $digest 0 11]), parasitics of sign-off run [file tail $signoff_run],"
lappend lines "propagated clocks. The worse of the rising and falling transition at every pin of the tree from the"
lappend lines "clk port in ps, the median and the worst of each class, against the clock-path limit of each mode's"
lappend lines "constraints: [join [lmap mode $modes { string cat "$mode $limit($mode) ps" }] {, }]."
lappend lines ""
lappend lines [format $row_format mode corner class pins median worst edge over "worst pin"]
lappend lines {*}$table

set report_file $out_dir/slew.txt
set handle [open $report_file w]
puts $handle [join $lines \n]
foreach miss $misses { puts $handle "MISS $miss" }
close $handle
foreach line $lines { puts $line }

if {[llength $misses]} {
  foreach miss $misses { puts "slew: MISS $miss" }
  puts "slew: FAIL [llength $misses] misses, report in $report_file"
  exit 1
}
puts "slew: PASS in [expr {[clock seconds] - $began}] s, report in $report_file"
