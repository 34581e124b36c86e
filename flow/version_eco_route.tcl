# Version ECO routing

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# Read the nets of the patch
set handle [open $::env(ECO_NETS)]
set eco_nets {}
set branches [dict create]
foreach line [split [read $handle] \n] {
  if {[llength $line] >= 1} { lappend eco_nets [lindex $line 0] }
  if {[lindex $line 2] eq "branch"} { dict set branches [lindex $line 0] [lrange $line 3 end] }
}
close $handle
foreach name $eco_nets {
  if {[$block findNet $name] eq "NULL"} { utl::error FLW 61 "no net $name in $::env(ECO_PATCHED_DEF)" }
}

# Hold every other wire: the router moves neighbours of the nets it routes,
# whatever their wire type, but never special wiring. The shapes are copied
# one to one, so this session is written out only for the patch's nets.
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $eco_nets [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Holding $held nets as special wiring, routing [llength $eco_nets]"

# Route a branch net from one of its pins to the new ones alone, with its
# own wires kept as fixed shapes of the net
dict for {name ends} $branches {
  set net [$block findNet $name]
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  foreach iterm [$net getITerms] {
    set end "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $ends $end] < 0} { $iterm disconnect }
  }
  puts "Branch of $name between [join $ends {, }]"
}

# Route the patch's nets low
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_REPORT_DIR)/version_eco.guide -verbose
detailed_route -output_drc $::env(ECO_REPORT_DIR)/version_eco_drc.rpt \
  -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1

write_def $::env(ECO_ROUTED_DEF)
