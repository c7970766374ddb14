source [file join [file dirname [info script]] band.tcl]

# BUS STATIONS
# The bus plan puts the payload and write-data stations at given x (rx_dte bus plan,
# Stations). Left free, station registers spread up to 280 um from their places (r22). After
# global placement each station's registers move into 40 um around their planned x, in the
# order the placer gave them, and keep their rows; legalization and repair follow. Regions
# did not serve: with a region for every station, global placement diverged (GPL-0307, r24).
# The node-fill stations stay where the placer puts them: moved into 20 um beside the resident
# table, they left the global route with overflow there (r27).
proc rx_dte_move_station {name pattern low high x y_min} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    set bit ""
    if {![regexp $pattern [string map {\\ ""} [$inst getName]] -> bit]} continue
    if {$bit eq ""} {
      set bit $low
    }
    if {$bit >= $low && $bit <= $high} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "stations: no register of $name matches $pattern"
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
  set start [band_dbu [expr {$x - 20.0}]]
  set width [band_dbu 40.0]
  set floor [band_dbu $y_min]
  foreach inst $insts old_x $xs {
    set y [expr {max($floor, [lindex [$inst getLocation] 1])}]
    $inst setLocation [expr {$start + (($old_x - $x_min) * $width) / $span}] $y
  }
  puts [format "stations: %s, %d registers to x %.1f to %.1f um, from %.1f to %.1f" $name [llength $insts] \
    [expr {$x - 20.0}] [expr {$x + 20.0}] [band_micron $x_min] [band_micron [expr {$x_min + $span}]]]
}

set block [ord::get_db_block]
set spans [lindex [band_layout] 1]
set band_uy [expr {[band_micron [[$block getCoreArea] yMin]] + $::band_height + 1.0}]

# Payload station 1 at the west end of the payload pairs, station 2 of each lane group at its
# channel's mouth, lane group g holding bits 128g to 128g + 127 of each. The stock synthesis
# names both stations station_data[0], bits 0 to 511 for station 1 and 512 to 1023 for station 2;
# with the RTL's element names station 2 is station_data[1].
set payload_west [lindex [dict get $spans lane_0] 0]
set merged 0
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress\.station_data\[0\]\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> bit] && $bit > 511} {
    set merged 1
    break
  }
}
rx_dte_move_station payload_1 {^u_ingress\.station_data\[0\]\[(\d+)\]} 0 511 $payload_west $band_uy
foreach lane {0 1 2 3} {
  lassign [dict get $spans lane_$lane] start end
  set low [expr {128 * $lane + ($merged ? 512 : 0)}]
  set pattern [expr {$merged ? {^u_ingress\.station_data\[0\]\[(\d+)\]} : {^u_ingress\.station_data\[1\]\[(\d+)\]}}]
  rx_dte_move_station payload_2_$lane $pattern $low [expr {$low + 127}] [expr {($start + $end) / 2.0}] $band_uy
}

# The scatter's window registers at the west edge of the last payload pair
set scatter_west [lindex [dict get $spans lane_3] 0]
rx_dte_move_station window {^u_scatter\.g_slot\[\d+\]\.g_lane\[\d+\]\.lane_data\[(\d+)\]} 0 1000 $scatter_west $band_uy
