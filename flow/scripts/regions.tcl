# REGION MEMBERS
# Every instance whose name, with its escapes removed, matches the pattern
proc rx_dte_region_group {region name pattern} {
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: no instance matches $pattern"
  }
  return $members
}

# INTERFACE RESET SYNCHRONIZERS
# Each interface's synchronizer gates that interface's handshake outputs, so a region keeps it
# in a strip along the interface's pins. The region holds other cells too.
proc rx_dte_port_region {inst_prefix port_pattern depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 ""
  foreach bterm [$block getBTerms] {
    if {![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set box [$bterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  if {$x0 eq ""} {
    error "regions: no port matches $port_pattern"
  }
  set reach [expr {round($depth * $dbu)}]
  set x0 [expr {max([$core xMin], $x0 - $reach)}]
  set y0 [expr {max([$core yMin], $y0 - $reach)}]
  set x1 [expr {min([$core xMax], $x1 + $reach)}]
  set y1 [expr {min([$core yMax], $y1 + $reach)}]
  # The box keeps to whole sites and rows, or the legalizer can leave a cell across its edge
  set site [[lindex [$block getRows] 0] getSite]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $step_x - 1) / $step_x) * $step_x}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin] + $step_y - 1) / $step_y) * $step_y}]
  set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $step_x) * $step_x}]
  set y1 [expr {[$core yMin] + (($y1 - [$core yMin]) / $step_y) * $step_y}]
  set name "region_$inst_prefix"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set members [rx_dte_region_group $region $name "^[string map {. \.} $inst_prefix]\[./\]"]
  puts [format "regions: %s, %d cells, (%.1f %.1f) to (%.1f %.1f) um" $inst_prefix $members \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

rx_dte_port_region u_reset_write m_axi_wr_* 12
rx_dte_port_region u_reset_read m_axi_rd_* 12
rx_dte_port_region u_reset_ingress s_axis_* 12

# RESIDENT TABLE
# The fill unit's 256-entry resident table is read by its state machine in the cycle after
# the header. Left free, the placer moved the table 250 um east of that state machine, into
# the room left east of the block sequencer (r22: -188 ps). A box above the walker levels,
# below the read master's pins, holds it at about two thirds density.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spans [lindex [band_layout] 1]
set site [[lindex [$block getRows] 0] getSite]
set step_x [$site getWidth]
set step_y [$site getHeight]
set middle [expr {([lindex [dict get $spans level_0] 0] + [lindex [dict get $spans level_[expr {[band_level_count] - 1}]] 1]) / 2.0}]
set x0 [expr {[$core xMin] + round(([band_dbu [expr {$middle - 25.0}]] - [$core xMin]) / double($step_x)) * $step_x}]
set x1 [expr {$x0 + round(50.0 / [band_micron $step_x]) * $step_x}]
set y1 [expr {[$core yMax] - 44 * $step_y}]
set y0 [expr {$y1 - 100 * $step_y}]
set region [odb::dbRegion_create $block region_resident_table]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set members [rx_dte_region_group $region region_resident_table {^u_walk_engine\.u_fill_unit\.(g_resident|resident_valid)}]
if {$members < 2304} {
  error "regions: $members cells of the resident table found"
}
puts [format "regions: resident table, %d cells, (%.1f %.1f) to (%.1f %.1f) um" $members \
  [band_micron $x0] [band_micron $y0] [band_micron $x1] [band_micron $y1]]
