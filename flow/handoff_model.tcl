# Block timing model at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set top isopod_rss
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Read the corner's cells in every threshold flavour, then the macros
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
dict for {group release} $releases {
  foreach flavour {RVT LVT SLVT} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "model: FAIL no single $group $flavour library of $release at $corner"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and the corner's parasitics
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
puts "model: $corner: reading $::env(HANDOFF_DEF)"
read_def $::env(HANDOFF_DEF)
puts "model: $corner: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints after the tree, as sign-off does
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the model of this corner alone. With several corners loaded the fast
# model takes the slow clock-to-output, which would hide hold misses at the top.
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_LIBERTY)
puts "model: $corner: wrote $::env(HANDOFF_LIBERTY)"
