source [file join [file dirname [info script]] band.tcl]

# CHANNEL ROWS
# Rows leave the pair channels except their middle strip. The placer and the legalizer both
# keep off sites without a row, where partial blockages in the channels had made global
# placement diverge inside the port regions (GPL-0304) or left the legalizer thousands of cells
# it could not place (DPL-0034).
proc rx_dte_cut_rows {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box {band_dbu $value}] x0 y0 x1 y1
  set cut 0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y0 || [$bbox yMin] >= $y1 || [$bbox xMax] <= $x0 || [$bbox xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$bbox xMin]
    set row_y [$bbox yMin]
    set row_ux [$bbox xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x + (($x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($row_ux - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
  }
  return $cut
}

set cut_rows 0
foreach box [band_blocked_boxes] {
  incr cut_rows [rx_dte_cut_rows $box]
}
puts "tapcell: $cut_rows row pieces cut from the pair channels"

# TAPS
# The kit wants a tap within 30 um of every cell along both its wells.
tapcell -distance 30 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
