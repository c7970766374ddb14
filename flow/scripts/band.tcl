# MACRO BAND
# The macro band runs along the south edge. West to east it holds the handle cache column,
# the walker pairs in level order and the payload pairs in lane group order. Each pair faces
# its pins over a shared channel, and neighbouring pairs stand back to back.

set ::band_height 84.0
set ::band_west_column 20.0
set ::band_channel_min 22.0
# Strip down the middle of each pair channel that keeps its rows, for the SRAM inputs' hold
# buffers; the rest of the channel has no rows, so the placer cannot fill it with logic
set ::band_strip_width 4.968
# Gap between the two handle cache macros of the column. Abutted, way 1's lowest pin (rd_out[0])
# lies 48 nm above the shared edge, and the router left one M4 spacing violation between its
# wire and way 0 in every run that routed to the end (r33f, r36). The rows' macro halo keeps
# the gap free of cells.
set ::band_column_gap 1.0

proc band_micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc band_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Macro instances by name and master; escaped brackets in odb names are dropped first
proc band_find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${pattern}\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "band: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc band_level_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_walk_engine\.g_level\[[0-9]+\]\.u_walk_level\.u_sums\.u_sram$} $name]} {
      incr count
    }
  }
  if {$count < 2 || $count > 4} {
    error "band: found $count walker levels, expected 2 to 4"
  }
  return $count
}

# Columns from west to east: {kind label {instances south to north}}
proc band_columns {} {
  set columns {}
  lappend columns [list column handle_cache [list \
    [band_find_macro {u_walk_engine\.u_handle_cache\.u_way_0\.u_sram} fakeram_256x64] \
    [band_find_macro {u_walk_engine\.u_handle_cache\.u_way_1\.u_sram} fakeram_256x64]]]
  for {set level 0} {$level < [band_level_count]} {incr level} {
    set prefix "u_walk_engine\\.g_level\\\[$level\\\]\\.u_walk_level"
    lappend columns [list pair level_$level [list \
      [band_find_macro "$prefix\\.u_sums\\.u_sram" fakeram_256x128] \
      [band_find_macro "$prefix\\.u_entries\\.u_sram" fakeram_256x128]]]
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend columns [list pair lane_$lane [list \
      [band_find_macro "u_payload_buffer\\.g_bank\\\[0\\\]\\.g_lane\\\[$lane\\\]\\.u_ram\\.u_sram" fakeram_256x128] \
      [band_find_macro "u_payload_buffer\\.g_bank\\\[1\\\]\\.g_lane\\\[$lane\\\]\\.u_ram\\.u_sram" fakeram_256x128]]]
  }
  return $columns
}

# Signal pins of a macro with their pin layer and the centre across that layer's direction, in
# dbu from the macro's origin. Only layers that run east-west are handled, as the fakeram's M4.
proc band_pin_offsets {master} {
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
        lappend offsets [list [$mterm getName] [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $offsets
}

# Lowest y at or above y_min (dbu) that puts every signal pin of the master on a track of its
# layer. Pins off the track grid get no planar access in detailed routing (DRT-0418), and
# their via-only access failed in the channel between two payload macros (DRT-0255).
proc band_track_y {master y_min} {
  set offsets [band_pin_offsets $master]
  if {![llength $offsets]} {
    error "band: [$master getName] has no signal pins on an east-west layer"
  }
  lassign [lindex $offsets 0] name layer_name offset
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
    error "band: no single track pattern in y on $layer_name"
  }
  lassign [$grid getGridPatternY 0] origin count pitch
  foreach item $offsets {
    lassign $item other_name other_layer other_offset
    if {$other_layer ne $layer_name || ($other_offset - $offset) % $pitch != 0} {
      error "band: [$master getName] pins $name and $other_name cannot share one track grid"
    }
  }
  set residue [expr {($y_min + $offset - $origin) % $pitch}]
  return [expr {$residue == 0 ? $y_min : $y_min + $pitch - $residue}]
}

# Placement of every macro: {instance x y orientation} in microns, and the band's x extents
proc band_layout {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_lx [band_micron [$core xMin]]
  set core_ly [band_micron [$core yMin]]
  set core_width [band_micron [$core dx]]
  set columns [band_columns]

  set macro_width 0.0
  set pair_count 0
  foreach column $columns {
    lassign $column kind label instances
    if {$kind eq "pair"} {
      incr pair_count
      set macro_width [expr {$macro_width + 2 * [band_micron [[[lindex $instances 0] getMaster] getWidth]]}]
    } else {
      set macro_width [expr {$macro_width + [band_micron [[[lindex $instances 0] getMaster] getWidth]]}]
    }
  }

  # Channels share the width left after the west column
  set channel [expr {($core_width - $::band_west_column - $macro_width) / $pair_count}]
  if {$channel < $::band_channel_min} {
    error [format "band: core width %.2f um leaves %.2f um channels, below %.1f" $core_width $channel $::band_channel_min]
  }
  set channel [expr {floor($channel * 1000) / 1000.0}]
  set west_column [expr {$core_width - $macro_width - $pair_count * $channel}]

  set placements {}
  set spans {}
  set x [expr {$core_lx + $west_column}]
  foreach column $columns {
    lassign $column kind label instances
    set width [band_micron [[[lindex $instances 0] getMaster] getWidth]]
    set start $x
    if {$kind eq "column"} {
      set y [band_dbu $core_ly]
      foreach inst $instances {
        set y [band_track_y [$inst getMaster] $y]
        lappend placements [list $inst $x [band_micron $y] R0]
        set y [expr {$y + [[$inst getMaster] getHeight] + [band_dbu $::band_column_gap]}]
      }
      set x [expr {$x + $width}]
    } else {
      lassign $instances west east
      # Mirroring about the y axis keeps the pins' y, so both macros of a pair share the snap
      set y [band_micron [band_track_y [$west getMaster] [band_dbu $core_ly]]]
      lappend placements [list $west $x $y MY]
      lappend placements [list $east [expr {$x + $width + $channel}] $y R0]
      set x [expr {$x + 2 * $width + $channel}]
    }
    dict set spans $label [list $start $x]
  }
  return [list $placements $spans $channel $west_column]
}

# Parts of each pair channel without rows, in microns {x0 y0 x1 y1}: the channel over the
# band's height less the middle strip. Strip edges fall on the placement sites.
proc band_blocked_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_lx [band_micron [$core xMin]]
  set core_ly [band_micron [$core yMin]]
  set site_width [band_micron [[[lindex [$block getRows] 0] getSite] getWidth]]
  lassign [band_layout] placements spans channel west_column
  set boxes {}
  foreach column [band_columns] {
    lassign $column kind label instances
    if {$kind ne "pair"} continue
    lassign [dict get $spans $label] start end
    set width [band_micron [[[lindex $instances 0] getMaster] getWidth]]
    set channel_lx [expr {$start + $width}]
    set channel_ux [expr {$end - $width}]
    set middle [expr {($channel_lx + $channel_ux) / 2.0}]
    set strip_lx [expr {$core_lx + round(($middle - $::band_strip_width / 2.0 - $core_lx) / $site_width) * $site_width}]
    set strip_ux [expr {$strip_lx + $::band_strip_width}]
    set band_uy [expr {$core_ly + $::band_height}]
    lappend boxes [list $channel_lx $core_ly $strip_lx $band_uy] [list $strip_ux $core_ly $channel_ux $band_uy]
  }
  return $boxes
}
