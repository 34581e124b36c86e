# Macro placement by rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27
set core_sites [expr {int(floor([ord::dbu_to_microns [$core dx]] / $site_width + 1e-6))}]
set core_height [ord::dbu_to_microns [$core dy]]
set channel_sites [expr {int(ceil($::env(PIN_CHANNEL_UM) / $site_width - 1e-6))}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp "^$pattern\$" [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "[llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc sites_of {master} {
  global site_width
  return [expr {int(ceil([ord::dbu_to_microns [$master getWidth]] / $site_width - 1e-6))}]
}

proc height_of {master} {
  return [ord::dbu_to_microns [$master getHeight]]
}

# Put a macro at a site column and a height in the core, on the row grid, and
# hold it there
proc put_macro {inst column y orientation} {
  global core site_width row_height
  set x [expr {[ord::dbu_to_microns [$core xMin]] + $column * $site_width}]
  set y [expr {[ord::dbu_to_microns [$core yMin]] + $row_height * floor($y / $row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Move a column to the nearest one east (or west) at which the macro's edge
# lies on a multiple of 0.432 um, on both the site grid and the M5 tracks.
# At some offsets between tracks the router found no access to the pins on
# a macro's edge, and which macro was hit changed with every shift.
proc on_tracks {column {direction 1}} {
  global core site_width
  while {abs(fmod([ord::dbu_to_microns [$core xMin]] + $column * $site_width + 1e-6, 0.432)) > 1e-3} {
    incr column $direction
  }
  return $column
}
set track_reserve 7

set large [[ord::get_db] findMaster fakeram_256x128]
set large_sites [sites_of $large]
set medium [[ord::get_db] findMaster fakeram_256x64]
set medium_sites [sites_of $medium]
set small [[ord::get_db] findMaster fakeregfile_128x64]

# North row: each slice's descriptor pair, then its completion pair. The west
# macro of a pair is turned R180 and the east one MX, so that their pins face
# the channel and their clock pins face the middle band.
set north_channel [expr {min(int(12.0 / $site_width), ($core_sites - 16 * $large_sites - 4 * (1 + 4 * $track_reserve)) / 8)}]
if {$north_channel < $channel_sites} {
  utl::error FLW 2 "the core leaves north channels of [expr {$north_channel * $site_width}] um"
}

# Leave one site between macros that stand back to back. Their width is not
# a whole number of sites, so abutting on the site grid would leave 0.02 um
# between their M4 obstructions, under the spacing rule of 0.024 um.
set slice_sites [expr {4 * $large_sites + 2 * $north_channel + 1 + 4 * $track_reserve}]
set slice_gap [expr {($core_sites - 4 * $slice_sites) / 3}]
set north_y [expr {$row_height * floor(($core_height - [height_of $large]) / $row_height + 1e-6)}]
puts "North row: channels [expr {$north_channel * $site_width}] um, slice gaps [expr {$slice_gap * $site_width}] um"
for {set slice 0} {$slice < 4} {incr slice} {
  set column [expr {$slice * ($slice_sites + $slice_gap)}]
  set slice_name "g_slice\\\[$slice\\\]\\.u_slice"
  foreach group {g_desc g_cpl} {
    set column [on_tracks $column]
    put_macro [find_macro "$slice_name\\.$group\\\[0\\\]\\.u_ram\\.u_macro"] $column $north_y R180
    set column [on_tracks [expr {$column + $large_sites + $north_channel}]]
    put_macro [find_macro "$slice_name\\.$group\\\[1\\\]\\.u_ram\\.u_macro"] $column $north_y MX
    incr column $large_sites
    if {$group eq "g_desc"} {
      set seam $column
      incr column
    }
  }

  # Middle band: the ring configuration macro under the second descriptor
  # macro with its pins to the west, the pointer file under the first completion
  # macro with its pins to the east, back to back at the seam of the two pairs.
  put_macro [find_macro "$slice_name\\.u_cfg_ram\\.u_macro"] \
    [on_tracks [expr {$seam - $medium_sites}] -1] [expr {$north_y - [height_of $medium]}] MX
  put_macro [find_macro "$slice_name\\.u_ptr_ram\\.u_macro"] \
    [on_tracks $seam] [expr {$north_y - [height_of $small]}] R180
}

# South row: the indirection macro beside the clock root, the staging row of
# four facing pairs, and room for the write issuer at the east end. The clock
# pins face north into the middle band.
set root_gap [on_tracks [expr {int(12.0 / $site_width)}]]
put_macro [find_macro {u_indirection\..*u_macro}] $root_gap 0 MY

# The staging channels are wider than the least, because every pair puts
# two full pin edges into one channel and the wires out of it run on M6
# alone over the macros.
set staging_channel_sites [expr {int(ceil($::env(STAGING_CHANNEL_UM) / $site_width - 1e-6))}]
set staging_sites [expr {8 * $large_sites + 4 * $staging_channel_sites + 3 + 8 * $track_reserve}]
set spare [expr {$core_sites - $root_gap - $medium_sites - $staging_sites}]
set front_end_share 0.6
set column [expr {$root_gap + $medium_sites + int($front_end_share * $spare)}]
puts "South row: staging row from [expr {$column * $site_width}] um, issuer room [expr {($core_sites - $column - $staging_sites) * $site_width}] um"
# Each channel holds the two banks of one 128-bit slice of the beat, one of
# each half, so that a slice's read data land beside its own channel and only
# the queue's output crosses the row toward the write issuer.
set position 0
foreach bank {0 4 1 5 2 6 3 7} {
  set inst [find_macro "u_staging\\.g_bank\\\[$bank\\\]\\.u_ram\\.u_macro"]
  set column [on_tracks $column]
  if {[incr position] % 2 == 1} {
    put_macro $inst $column 0 MY
    incr column [expr {$large_sites + $staging_channel_sites}]
  } else {
    put_macro $inst $column 0 R0
    incr column [expr {$large_sites + 1}]
  }
}
