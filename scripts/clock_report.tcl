# Clock tree report

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set results $root/build/flow/results/asap7/isopod_rss/base
set out_dir [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "$root/build/checks/clock"}]
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
# The pointer file's read and write clocks are reported apart
set macro_groups {
  fakeram_256x128 {fakeram_256x128 clk}
  fakeram_256x64 {fakeram_256x64 clk}
  {fakeregfile_128x64 rclk} {fakeregfile_128x64 rclk}
  {fakeregfile_128x64 wclk} {fakeregfile_128x64 wclk}
}
set modes {func shift}
set corners {ss ff}

# Take the newest layout after the clock tree unless one is named
if {[info exists ::env(CLOCK_DEF)]} {
  set def_file $::env(CLOCK_DEF)
} else {
  set def_file ""
  foreach stage {4_cts 5_route 6_final 7_eco} {
    set candidate $results/$stage.def
    if {[file exists $candidate] && ($def_file eq "" || [file mtime $candidate] >= [file mtime $def_file])} {
      set def_file $candidate
    }
  }
}

proc fail {message} {
  puts "clock: FAIL $message"
  exit 1
}

# Measure one mode and corner in this session
proc measure {scene def_file} {
  global platform root macros macro_groups out_dir
  lassign [split $scene :] mode corner
  set corner_name [string toupper $corner]
  puts "clock: $mode $corner: reading the libraries and $def_file"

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

  # Read the corner's own extraction where a folder of them is named
  if {[info exists ::env(CLOCK_SPEF_DIR)]} {
    set spef $::env(CLOCK_SPEF_DIR)/$corner_name.spef
    if {![file readable $spef]} { fail "$mode $corner: no parasitics $spef" }
  } else {
    set spef [file rootname $def_file].spef
  }

  # Annotate extracted wires before the constraints, as sign-off does, so
  # that the port budgets count from the same mean clock arrival
  set extracted [file exists $spef]
  if {$extracted} {
    puts "clock: $mode $corner: reading $spef"
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
  }

  # Read the mode's constraints as after the tree, with the derates taken
  # off, so that the figures are the tree's own delays at this corner.
  set ::clock_tree_built 1
  read_sdc $root/constraints/isopod_rss_$mode.sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # Estimate wires from placement where nothing was extracted
  if {!$extracted} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Find the flops behind the clock gates of each slice and of the issuer
  set block [ord::get_db_block]
  array set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_slice\[(\d+)\]\.} $name -> slice]} {
      set group "gated slice $slice"
    } elseif {[string match u_issuer.* $name]} {
      set group "gated issuer"
    } else {
      continue
    }
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} { lappend pending [$output getNet] }
          }
        } else {
          set gated([string map {\\ {}} [$load getName]]) $group
        }
      }
    }
  }

  # Collect the sinks by group
  array set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set inst [string map {\\ {}} [get_full_name $cell]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || $master in $macros} continue
    lappend sinks(flops) $pin
    if {[info exists gated($inst)]} { lappend sinks($gated($inst)) $pin }
  }
  dict for {group clock_pin} $macro_groups {
    lassign $clock_pin macro pin_name
    set sinks($group) [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "lib_pin_name == $pin_name"]
    if {[llength $sinks($group)] == 0} { fail "$mode $corner: no $pin_name pins on $macro" }
  }
  set sinks(all) [concat $sinks(flops) {*}[lmap group [dict keys $macro_groups] { set sinks($group) }]]
  puts "clock: $mode $corner: [llength $sinks(all)] sinks, [llength $sinks(flops)] flops, [array size gated] gated"

  # Measure the rising clock arrival at every sink. A sink that the clock
  # does not reach in this mode is counted apart and reported as a miss.
  set handle [open $out_dir/$mode-$corner.txt w]
  puts $handle "parasitics $parasitics"
  set groups [concat flops [lsort -dictionary [array names sinks gated*]] [dict keys $macro_groups] all]
  foreach group $groups {
    set count 0
    set unclocked 0
    set total 0.0
    set least ""
    set most ""
    foreach pin $sinks($group) {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} { fail "$mode $corner: unreadable arrival $arrival at [get_full_name $pin]" }
      if {[string match -nocase *inf* $arrival]} {
        if {$unclocked == 0} { puts "clock: $mode $corner: no clock arrival at [get_full_name $pin]" }
        incr unclocked
        continue
      }
      if {$least eq "" || $arrival < $least} { set least $arrival }
      if {$most eq "" || $arrival > $most} { set most $arrival }
      set total [expr {$total + $arrival}]
      incr count
    }
    if {$count + $unclocked == 0} { fail "$mode $corner: group $group has no sinks" }
    set mean [expr {$count ? $total / $count : ""}]
    puts $handle [list group $group $count $least $mean $most $unclocked]
  }

  # Count hold buffers, threshold flavours and area
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set repair_area 0.0
  set cells 0
  set slvt_cells 0
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set placed_area [expr {$placed_area + $area}]
    if {$type eq "BLOCK" || $type eq "CORE_WELLTAP"} continue
    set master_name [$master getName]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match HB* $master_name] || [string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      if {[string match hold* [$inst getName]]} { set repair_area [expr {$repair_area + $area}] }
    }
    if {[string match *_SL $master_name]} { incr slvt_cells }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  puts $handle [list share hold_pct [expr {100.0 * $hold_area / $cell_area}]]
  puts $handle [list share repair_pct [expr {100.0 * $repair_area / $cell_area}]]
  puts $handle [list share slvt_pct [expr {100.0 * $slvt_cells / $cells}]]
  puts $handle [list share utilization_pct [expr {100.0 * $placed_area / $core_area}]]
  puts $handle [list share cells $cells]
  close $handle
  puts "clock: $mode $corner: done"
}

if {[info exists ::env(CLOCK_SCENE)]} {
  measure $::env(CLOCK_SCENE) $def_file
  exit 0
}

if {$def_file eq "" || ![file readable $def_file]} { fail "no layout after the clock tree to read" }
file mkdir $out_dir
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$root/build/checks/clock_report.txt"}]

# Start one session for each mode and corner, at most four at once
foreach mode $modes {
  foreach corner $corners {
    file delete $out_dir/$mode-$corner.txt $out_dir/$mode-$corner.status
    set log $out_dir/$mode-$corner.log
    puts "clock: $mode $corner: started, log in $log"
    exec env CLOCK_SCENE=$mode:$corner CLOCK_DEF=$def_file sh -c \
      {openroad -exit -no_splash -threads 1 "$1" > "$2.log" 2>&1; echo $? > "$2.part"; mv "$2.part" "$2.status"} \
      sh [info script] $out_dir/$mode-$corner &
  }
}

# Wait for every session to end
set broken {}
set start [clock seconds]
set waiting {}
foreach mode $modes { foreach corner $corners { lappend waiting $mode-$corner } }
while {[llength $waiting]} {
  after 5000
  if {[clock seconds] - $start > 3600} { fail "sessions [join $waiting {, }] still running after an hour" }
  foreach scene $waiting {
    if {![file exists $out_dir/$scene.status]} continue
    set handle [open $out_dir/$scene.status]
    set status [string trim [read $handle]]
    close $handle
    if {$status ne "0"} { lappend broken $scene }
    puts "clock: $scene finished with status $status after [expr {[clock seconds] - $start}] s"
    set waiting [lsearch -all -inline -not -exact $waiting $scene]
  }
}
if {[llength $broken]} { fail "sessions [join $broken {, }] failed; see their logs in $out_dir" }

# Gather the figures and hold them to the targets
set insertion_limit 380.0
set skew_limit 60.0
set hold_limit 7.0
set slvt_limit 32.0
set misses {}
set lines {}
lappend lines "Clock tree of isopod_rss"
lappend lines ""
lappend lines "Layout [file tail $def_file], rising clock arrival at every sink from the clk pin, without derates."
set table {}
set parasitics {}
set row_format "%-6s %-6s %-24s %6s %8s %8s %8s %8s %8s %8s %9s"
foreach mode $modes {
  foreach corner $corners {
    set handle [open $out_dir/$mode-$corner.txt]
    set rows [split [string trim [read $handle]] \n]
    close $handle
    foreach row $rows {
      if {[string match parasitics* $row]} {
        set source "[string toupper $corner] [string range $row 11 end]"
        if {$source ni $parasitics} { lappend parasitics $source }
        continue
      }
      if {[catch {llength $row}] || [lindex $row 0] ni {group share}} { fail "unreadable line in $mode-$corner.txt: $row" }
      if {[lindex $row 0] eq "share"} {
        set share([lindex $row 1]) [lindex $row 2]
        continue
      }
      lassign $row - group count least mean most unclocked
      if {$unclocked > 0} {
        lappend misses "$unclocked sinks without clock arrival in $mode $corner $group"
      }
      if {$count == 0} {
        lappend table [format $row_format $mode [string toupper $corner] $group $count - - - - - - $unclocked]
        continue
      }
      set skew [expr {$most - $least}]
      set insertion_margin [expr {$insertion_limit - $most}]
      set skew_margin [expr {$skew_limit - $skew}]
      lappend table [format $row_format $mode [string toupper $corner] $group $count \
        [format %.1f $least] [format %.1f $mean] [format %.1f $most] [format %.1f $insertion_margin] \
        [format %.1f $skew] [format %.1f $skew_margin] $unclocked]

      # Keep the worst of each for the summary
      if {![info exists worst_insertion] || $insertion_margin < [lindex $worst_insertion 0]} {
        set worst_insertion [list $insertion_margin $most "$mode [string toupper $corner] $group"]
      }
      if {![info exists worst_skew] || $skew_margin < [lindex $worst_skew 0]} {
        set worst_skew [list $skew_margin $skew "$mode [string toupper $corner] $group"]
      }
      if {$most > $insertion_limit} { lappend misses [format "insertion %.1f ps in %s %s %s" $most $mode $corner $group] }
      if {$skew > $skew_limit} { lappend misses [format "skew %.1f ps in %s %s %s" $skew $mode $corner $group] }
    }
  }
}
lappend lines "Parasitics: [join $parasitics {, }]."
lappend lines ""
lappend lines [format $row_format mode corner group sinks min_ps mean_ps max_ps margin skew_ps margin unclocked]
lappend lines {*}$table
lappend lines ""
if {[info exists worst_insertion]} {
  lassign $worst_insertion margin value where
  lappend lines [format "%-34s %6.1f ps   limit %.0f ps, margin %.1f ps (%s)" "worst insertion delay" $value $insertion_limit $margin $where]
  lassign $worst_skew margin value where
  lappend lines [format "%-34s %6.1f ps   limit %.0f ps, margin %.1f ps (%s)" "worst skew within a group" $value $skew_limit $margin $where]
}
lappend lines [format "%-34s %6.2f%%   limit below %.0f%%" "hold buffers (HB*, hold*) of area" $share(hold_pct) $hold_limit]
lappend lines [format "%-34s %6.2f%%" "  of which hold repair (hold*)" $share(repair_pct)]
lappend lines [format "%-34s %6.2f%%   limit %.0f%%" "SLVT cells of [expr {int($share(cells))}]" $share(slvt_pct) $slvt_limit]
lappend lines [format "%-34s %6.2f%%" "utilization of the core" $share(utilization_pct)]
if {$share(hold_pct) >= $hold_limit} { lappend misses [format "hold buffers %.2f%% of standard-cell area" $share(hold_pct)] }
if {$share(slvt_pct) > $slvt_limit} { lappend misses [format "SLVT %.2f%% of cells" $share(slvt_pct)] }
lappend lines ""
lappend lines "Limits: insertion at most $insertion_limit ps and skew at most $skew_limit ps in every group, mode and corner."
lappend lines "A margin is the limit less the figure, so a negative one is a miss."

set handle [open $report_file w]
puts $handle [join $lines \n]
foreach miss $misses { puts $handle "MISS $miss" }
close $handle
puts [join $lines \n]

if {[llength $misses]} {
  foreach miss $misses { puts "clock: MISS $miss" }
  puts "clock: FAIL [llength $misses] misses, report in $report_file"
  exit 1
}
puts "clock: PASS, report in $report_file"
