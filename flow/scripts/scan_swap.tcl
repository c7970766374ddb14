source [file join [file dirname [info script]] scan_common.tcl]

# SCAN FLOP SWAP
# Every plain flop outside the synchronizers becomes its scan twin. SDFH has the same QN
# polarity as DFFHQN, so the function is unchanged. The scan inputs are stitched after
# global placement, by location.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [scan_port_net scan_en]
set synchronizers [scan_synchronizers]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set twin_name [scan_twin [[$inst getMaster] getName]]
  if {$twin_name eq ""} continue
  if {[dict exists $synchronizers [$inst getName]]} {
    incr kept
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no master $twin_name"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    dict set connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne "" && ![dict exists $synchronizers [$inst getName]]} {
    incr remaining
  }
}
if {$remaining} {
  error "scan: $remaining plain flops left"
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"
