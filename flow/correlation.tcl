# Endpoint slack and clock arrival at one stage

source $::env(SCRIPTS_DIR)/load.tcl

# Read the stage's constraints without the library of the driving cell, so
# that the fast corner can be read alone
set stage $::env(REPORT_STAGE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set copy [open $::env(RESULTS_DIR)/correlation_$stage.sdc w]
puts $copy [regsub -all -- {-library \S+ } [read $source] {}]
close $source
close $copy
load_design $stage.odb correlation_$stage.sdc

# Time the stage on the wires that it knows of
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  read_spef $parasitics
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en off where the functional mode is compared. Reading that
# mode's constraints here again lost the port budgets' reference pins.
if {[info exists ::env(REPORT_FUNCTIONAL)]} {
  set_case_analysis 0 [get_ports scan_en]
}

set corner [lindex $::env(CORNERS) 0]
set report [open $::env(REPORT_FILE) w]
puts $report "# stage $stage parasitics $parasitics corner $corner"

# Write the slack of each listed endpoint, worst path to it
set endpoints [open $::env(REPORT_ENDPOINTS)]
while {[gets $endpoints line] >= 0} {
  lassign $line side name
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    puts $report "slack\t$side\t$name\tmissing"
    continue
  }
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $report "slack\t$side\t$name\tuntimed"
    continue
  }
  set path [lindex $paths 0]
  set clock_arrival [get_property [get_property $path endpoint_clock_pin] arrival_max_rise]
  puts $report [format "slack\t%s\t%s\t%.2f\t%.2f" $side $name [get_property $path slack] \
    $clock_arrival]
}
close $endpoints

# Write the clock arrival at every register and macro clock pin
foreach pin [get_pins -hierarchical */CLK] {
  puts $report [format "sink\t%s\t%.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach pin [get_pins -quiet -hierarchical {*/clk */wclk */rclk}] {
  puts $report [format "sink\t%s\t%.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
