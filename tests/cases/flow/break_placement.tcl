read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] .. .. .. flow scripts band.tcl]
set block [ord::get_db_block]

proc find_by_name {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# Macro on top of its neighbour and half an M4 pitch up, off the M4 tracks, and a pair turned
# the wrong way
set moved [find_by_name {u_payload_buffer.g_bank[0].g_lane[3].u_ram.u_sram}]
set neighbour [find_by_name {u_payload_buffer.g_bank[1].g_lane[2].u_ram.u_sram}]
$moved setPlacementStatus PLACED
$moved setLocation [lindex [$neighbour getLocation] 0] [expr {[lindex [$neighbour getLocation] 1] + 24}]
set turned [find_by_name {u_walk_engine.g_level[1].u_walk_level.u_sums.u_sram}]
$turned setPlacementStatus PLACED
$turned setOrient R0

# A row and a cell in a blocked part of a pair channel
set blocked [lindex [band_blocked_boxes] 0]
set row [lindex [$block getRows] 0]
set site [$row getSite]
odb::dbRow_create $block blocked_row $site [band_dbu [lindex $blocked 0]] [[$row getBBox] yMin] [$row getOrient] \
  HORIZONTAL 10 [$site getWidth]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [band_dbu [expr {[lindex $blocked 0] + 1.0}]] [band_dbu [expr {[lindex $blocked 1] + 10.8}]]
    break
  }
}

# A cell off its supply
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# A new output with no budget, and clk moved off the corner
set spare [odb::dbBTerm_create [[$block findBTerm scan_out\[0\]] getNet] spare_out]
$spare setIoType OUTPUT
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$clock_pin getBoxes] 0]
set shift 15000
set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $clock_pin [[[ord::get_db] getTech] findLayer M5] {*}$corners

# A chain cut in the middle
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 100} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
