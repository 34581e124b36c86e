# Clock drivers sized to the transition limit

# Read the limit from the constraints
set sdc_file [open $::env(LAYOUT_SDC_FILE)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {set_max_transition\s+([0-9.]+)\s+-clock_path} $sdc_text -> ::clock_slew_limit]} {
  error "No transition limit on the clock path in $::env(LAYOUT_SDC_FILE)"
}

# Each size and the next larger one
set ::clock_driver_sizes {
  BUFx4 BUFx6f BUFx6f BUFx8 BUFx8 BUFx12f BUFx12f BUFx16f BUFx16f BUFx24
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}

# A leaf net clocks registers or macros directly
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { return 1 }
  }
  return 0
}

# Find the drivers of clock nets with a load pin over the aim. With the
# scope leaf, drivers of upper nets are left as they are and listed in
# ::clock_unsized with their worst slew, so that the halves of the tree keep
# the sizes that the tree builder balanced them with.
proc slow_clock_drivers {aim {scope all}} {
  set block [ord::get_db_block]
  set slow {}
  set ::clock_unsized {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$worst > $aim} {
      if {$driver eq ""} {
        puts "Clock net [$net getName] reaches [format %.1f $worst] ps from the clock port, which no sizing mends"
      } elseif {$scope eq "leaf" && ![is_leaf_net $net]} {
        lappend ::clock_unsized [list $driver $worst]
      } else {
        lappend slow [list $driver $worst]
      }
    }
  }
  return $slow
}

# List the upper drivers left unsized, with the worst slew on their nets
proc report_unsized_drivers {limit} {
  foreach entry $::clock_unsized {
    lassign $entry inst worst
    set state [expr {$worst > $limit ? "over the limit" : "under the limit"}]
    puts "Upper clock driver [$inst getName] ([[$inst getMaster] getName]) left unsized at [format %.1f $worst] ps, $state of $limit ps"
  }
}

# Buffers beside a driver on its input net that drive no leaf net
proc upper_siblings {inst} {
  set siblings {}
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} { return {} }
  foreach iterm [$input getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || ![$iterm isInputSignal]} continue
    if {![string match BUF* [[$other getMaster] getName]]} continue
    set output [[$other findITerm Y] getNet]
    if {$output ne "NULL" && ![is_leaf_net $output]} { lappend siblings $other }
  }
  return $siblings
}

# Step each slow driver up one size and return how many changed. A driver
# that is already the largest gets a twin beside it, fed from its own input,
# which takes the farther half of its loads, so that the loads keep the same
# depth in the tree. A twin placed out among those loads left its own input
# at 104 ps (run 23). With siblings set, an upper driver grows together with
# the upper buffers beside it on its input net.
set ::clock_twins 0
proc grow_clock_drivers {slow {siblings 0}} {
  set block [ord::get_db_block]
  set grown 0
  set done {}
  foreach entry $slow {
    lassign $entry inst worst
    if {[lsearch -exact $done $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    if {[dict exists $::clock_driver_sizes $size]} {
      set next "[dict get $::clock_driver_sizes $size]_ASAP7_75t_$flavour"
      $inst swapMaster [[ord::get_db] findMaster $next]
      lappend done $inst
      puts "Sized [$inst getName] from $master to $next ([format %.1f $worst] ps)"
      incr grown
      if {!$siblings || ![string match BUF* $size]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [is_leaf_net $output]} continue

      # Grow the upper buffers beside it by a step each
      foreach other [upper_siblings $inst] {
        if {[lsearch -exact $done $other] >= 0} continue
        set other_master [[$other getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $other_master -> other_size other_flavour]} continue
        if {![dict exists $::clock_driver_sizes $other_size]} continue
        set other_next "[dict get $::clock_driver_sizes $other_size]_ASAP7_75t_$other_flavour"
        $other swapMaster [[ord::get_db] findMaster $other_next]
        lappend done $other
        puts "Sized [$other getName] from $other_master to $other_next beside [$inst getName]"
        incr grown
      }
      continue
    }
    if {![string match BUF* $size]} {
      puts "No larger size for [$inst getName] ($master, [format %.1f $worst] ps)"
      continue
    }

    # Move the farther half of the loads to the twin
    lassign [$inst getLocation] x y
    set output [$inst findITerm Y]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend loads [list $iterm [expr {abs($load_x - $x) + abs($load_y - $y)}]]
    }
    if {[llength $loads] < 2} {
      puts "No twin for [$inst getName] ($master, [format %.1f $worst] ps): one load"
      continue
    }
    set far [lrange [lsort -real -decreasing -index 1 $loads] 0 [expr {[llength $loads] / 2 - 1}]]
    while {[$block findInst "clock_twin_$::clock_twins"] ne "NULL"} { incr ::clock_twins }
    set twin [odb::dbInst_create $block [$inst getMaster] "clock_twin_$::clock_twins"]
    set twin_net [odb::dbNet_create $block "clock_twin_net_$::clock_twins"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    # Free a spare flop, which is dont_touch against repair, for its move
    foreach load $far {
      set iterm [lindex $load 0]
      set load_inst [$iterm getInst]
      set held [$load_inst isDoNotTouch]
      $load_inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $twin_net
      $load_inst setDoNotTouch $held
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts "Twin of [$inst getName] ($master, [format %.1f $worst] ps) takes [llength $far] of its [llength $loads] loads"
    incr ::clock_twins
    incr grown
  }
  return $grown
}
