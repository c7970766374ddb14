source [file join [file dirname [info script]] band.tcl]

# MACRO PLACEMENT
# Pins of every fakeram are on its west edge. The west macro of a pair is mirrored so that
# both face the channel between them. The handle cache column faces the west column.

lassign [band_layout] placements spans channel west_column
puts [format "Macro band: channel %.3f um, west column %.3f um" $channel $west_column]
foreach placement $placements {
  lassign $placement inst x y orientation
  set x [band_micron [band_dbu $x]]
  set y [band_micron [band_dbu $y]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "  %-60s %9.3f %9.3f %s" [$inst getName] $x $y $orientation]
}
foreach placement $placements {
  [lindex $placement 0] setPlacementStatus FIRM
}

# PORT REGIONS
source [file join [file dirname [info script]] regions.tcl]
