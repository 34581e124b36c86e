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

# Find the drivers of clock nets with a load pin over the aim
proc slow_clock_drivers {aim} {
  set block [ord::get_db_block]
  set slow {}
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
      } else {
        lappend slow [list $driver $worst]
      }
    }
  }
  return $slow
}

# Step each slow driver up one size and return how many changed. A driver
# that is already the largest gets a twin beside it, fed from its own input,
# which takes the farther half of its loads, so that the loads keep the same
# depth in the tree. A twin placed out among those loads left its own input
# at 104 ps (run 23).
set ::clock_twins 0
proc grow_clock_drivers {slow} {
  set block [ord::get_db_block]
  set grown 0
  foreach entry $slow {
    lassign $entry inst worst
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    if {[dict exists $::clock_driver_sizes $size]} {
      $inst swapMaster [[ord::get_db] findMaster "[dict get $::clock_driver_sizes $size]_ASAP7_75t_$flavour"]
      incr grown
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
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts "Twin of [$inst getName] ($master, [format %.1f $worst] ps) takes [llength $far] of its [llength $loads] loads"
    incr ::clock_twins
    incr grown
  }
  return $grown
}
