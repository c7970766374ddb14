source [file join [file dirname [info script]] band.tcl]

# PIN GROUPS
# Ingress takes the whole west edge and the write master the east edge beside the logic band,
# both on M4 and M6. The read master sits on the north edge above the walker span, and the
# slow ports on the south edge at the west end, with clk at the southwest corner.

proc pin_sort_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %06d" $base $bit]
  }
  return [format "%s %06d" $name 0]
}

proc pin_order {names first} {
  set keyed {}
  foreach name $names {
    set base [regsub {\[.*} $name ""]
    set rank [llength $first]
    for {set index 0} {$index < [llength $first]} {incr index} {
      if {[string match [lindex $first $index] $base]} {
        set rank $index
        break
      }
    }
    lappend keyed [list [format %03d $rank] [pin_sort_key $name] $name]
  }
  set ordered {}
  foreach item [lsort -command pin_compare $keyed] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc pin_compare {a b} {
  set rank [string compare [lindex $a 0] [lindex $b 0]]
  if {$rank != 0} {
    return $rank
  }
  return [string compare [lindex $a 1] [lindex $b 1]]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set groups [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -regexp -- $name {
    {^s_axis_} { dict lappend groups west $name }
    {^m_axi_wr_} { dict lappend groups east $name }
    {^m_axi_rd_} { dict lappend groups north $name }
    {^(clk|rst_n|pclk|presetn|scan_en|test_mode|scan_in|scan_out|apb_|irq)} { dict lappend groups south $name }
    default { error "pins: no side for port $name" }
  }
}

# Bus order along each edge, from the south or west end
set west [pin_order [dict get $groups west] {s_axis_tdata s_axis_tkeep s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready}]
set east [pin_order [dict get $groups east] {m_axi_wr_wdata m_axi_wr_wstrb m_axi_wr_wlast m_axi_wr_wvalid m_axi_wr_wready m_axi_wr_aw* m_axi_wr_b*}]
set north [pin_order [dict get $groups north] {m_axi_rd_ar* m_axi_rd_rdata m_axi_rd_r*}]
set south [pin_order [dict get $groups south] {clk rst_n pclk presetn scan_en test_mode scan_in scan_out apb_* irq}]

# EDGE SEGMENTS
lassign [band_layout] placements spans channel west_column
set die [$block getDieArea]
set die_lx [band_micron [$die xMin]]
set die_ly [band_micron [$die yMin]]
set die_ux [band_micron [$die xMax]]
set die_uy [band_micron [$die yMax]]
set core [$block getCoreArea]
set core_lx [band_micron [$core xMin]]
set core_ly [band_micron [$core yMin]]
set core_uy [band_micron [$core yMax]]
set logic_band_south [expr {$core_ly + $::band_height + 2.0}]
set walker_west [lindex [dict get $spans level_0] 0]
set walker_east [lindex [dict get $spans level_[expr {[band_level_count] - 1}]] 1]
set south_east_end [expr {$core_lx + $west_column - 2.0}]
set pin_edge_margin 1.0

# Every second track of a layer within a span, so that neighbouring pins keep a free track
proc pin_slots {layer_name axis low high} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "y"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    set position [band_micron $track]
    if {$position < $low || $position > $high} continue
    if {$index % 2 == 0} {
      lappend slots [list $position $layer_name]
    }
    incr index
  }
  return $slots
}

# Pins spread evenly over the slots of all the edge's layers
proc pin_spread {names slots} {
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  set capacity [llength $slots]
  if {$count > $capacity} {
    error "pins: $count pins for $capacity slots"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    set slot [expr {int(floor(($index + 0.5) * $capacity / double($count)))}]
    lappend chosen [list [lindex $names $index] {*}[lindex $slots $slot]]
  }
  return $chosen
}

set pin_length 0.096
set report {}
proc pin_note {line} {
  upvar report report
  lappend report $line
  puts $line
}

proc pin_layer_counts {chosen} {
  set counts {}
  foreach item $chosen {
    dict incr counts [lindex $item 2]
  }
  return $counts
}

# PLACEMENT
set edges [list \
  west [list $west y [expr {$core_ly + $pin_edge_margin}] [expr {$core_uy - $pin_edge_margin}] {M4 M6}] \
  east [list $east y $logic_band_south [expr {$core_uy - $pin_edge_margin}] {M4 M6}] \
  north [list $north x $walker_west $walker_east {M5}] \
  south [list $south x [expr {$core_lx + 0.2}] $south_east_end {M5}]]

pin_note [format "%-6s %6s %9s %9s  %s" side pins from_um to_um "slots by layer (every second track)"]
dict for {side edge} $edges {
  lassign $edge names axis low high layers
  set slots {}
  set capacity {}
  foreach layer $layers {
    set layer_slots [pin_slots $layer $axis $low $high]
    lappend capacity "$layer [llength $layer_slots]"
    lappend slots {*}$layer_slots
  }
  set chosen [pin_spread $names $slots]
  set used {}
  dict for {layer count} [pin_layer_counts $chosen] {
    lappend used "$layer $count"
  }
  pin_note [format "%-6s %6d %9.2f %9.2f  capacity: %s  used: %s" $side [llength $names] $low $high [join $capacity ", "] [join $used ", "]]
  foreach item $chosen {
    lassign $item name position layer
    set width [band_micron [[$tech findLayer $layer] getWidth]]
    switch $side {
      west { set location [list [expr {$die_lx + $pin_length / 2}] $position]; set size [list $pin_length $width] }
      east { set location [list [expr {$die_ux - $pin_length / 2}] $position]; set size [list $pin_length $width] }
      north { set location [list $position [expr {$die_uy - $pin_length / 2}]]; set size [list $width $pin_length] }
      south { set location [list $position [expr {$die_ly + $pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

if {[info exists ::env(REPORTS_DIR)]} {
  set handle [open $::env(REPORTS_DIR)/pin_tracks.rpt w]
  puts $handle [join $report "\n"]
  close $handle
}
