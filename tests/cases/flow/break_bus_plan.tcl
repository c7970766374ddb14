source [file join [file dirname [file normalize [info script]]] .. .. .. flow scripts band.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]

proc find_by_name {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc add_cell {master_name name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

# Payload station 2 lane group 0 at the mouth of its channel, so that the one bit moved below is
# the only register of the group off its planned x
set lane_pair [lindex [lsearch -inline -index 1 [band_columns] lane_0] 2]
set mouth_x [expr {([[[lindex $lane_pair 0] getBBox] xMax] + [[[lindex $lane_pair 1] getBBox] xMin]) / 2}]
for {set bit 512} {$bit < 640} {incr bit} {
  set inst [find_by_name "u_ingress.station_data\[0\]\[$bit\]\$_DFF_P_"]
  $inst setPlacementStatus PLACED
  $inst setLocation $mouth_x [lindex [$inst getLocation] 1]
}

# Bit 0 of that group at the far east end
set moved [find_by_name {u_ingress.station_data[0][512]$_DFF_P_}]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$block getCoreArea] xMax] - 20000}] [lindex [$moved getLocation] 1]

# Bit 1 of station 2 behind a NAND gate
set gated [find_by_name {u_ingress.station_data[0][513]$_DFF_P_}]
set data [$gated findITerm D]
set net [$data getNet]
$data disconnect
set gate [add_cell NAND2x1_ASAP7_75t_L break_bus_gate]
$gate setLocation {*}[$gated getLocation]
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $net
[$gate findITerm B] connect $net
set gate_net [odb::dbNet_create $block break_bus_gate_net]
[$gate findITerm Y] connect $gate_net
$data connect $gate_net

# Bits 2 to 4 of station 2 behind 800 buffers each, more than the payload's whole budget of 2,240.
# Longer chains overflow the check's recursion through the buffers.
foreach bit {514 515 516} {
  set delayed [find_by_name "u_ingress.station_data\[0\]\[$bit\]\$_DFF_P_"]
  set data [$delayed findITerm D]
  set net [$data getNet]
  $data disconnect
  for {set stage 0} {$stage < 800} {incr stage} {
    set buffer [add_cell BUFx2_ASAP7_75t_L break_bus_buffer_${bit}_$stage]
    $buffer setLocation {*}[$delayed getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block break_bus_buffer_net_${bit}_$stage]
    [$buffer findITerm Y] connect $net
  }
  $data connect $net
}

# The walk result on M2: each piece net gets one straight M2 wire of 100 um in place of its route
set m2 [$tech findLayer M2]
set rerouted 0
foreach net [$block getNets] {
  if {![regexp {^piece_} [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m2 ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 100000}] $y
  $encoder end
  incr rerouted
}
puts "break: station 2 bit 0 moved east, bit 1 behind a NAND, bits 2 to 4 behind 800 buffers each, $rerouted walk result nets on M2"

write_db $::env(BAD_ODB)
