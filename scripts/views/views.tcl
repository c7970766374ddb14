# DESIGN AND ONE CORNER
# Each corner gets a session of its own. With both loaded, the fast model would take the slow
# corner's clock-to-output and hide hold misses at the chip top.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
if {[llength $::env(VIEWS_LIBERTY)] == 0} {
  error "views: no Liberty files for the $corner corner"
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)

# ABSTRACT AND NETLISTS
# These do not depend on the corner, so only the slow session writes them
if {$corner eq "slow"} {
  # The chip routes nothing over the block, so every layer that the block uses is covered by one
  # obstruction over the whole outline. Obstructions cut to our shapes would leave gaps between
  # our wires for the chip's router. The cover on M9 is taken out again, because it would hide
  # the supply pins there from the chip's grid.
  set lef_file $out/rx_dte.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set lef [read $channel]
  close $channel
  set obstructions [string first "\n  OBS\n" $lef]
  set pins [string range $lef 0 [expr {$obstructions - 1}]]
  set covers [string range $lef $obstructions end]
  if {$obstructions < 0 || ![regsub {\n *LAYER M9 ;\n *RECT [^\n]*;} $covers {} covers]} {
    error "views: $lef_file has no M9 obstruction to take out"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $pins$covers
  close $channel

  # rx_dte.v is for simulation, timing and equivalence, without supplies and without the cells
  # that have no Liberty view (taps, fill). rx_dte_pg.v keeps every cell with VDD and VSS
  # connected, for the chip's LVS and power-aware checks.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/rx_dte.v
  write_verilog -include_pwr_gnd $out/rx_dte_pg.v
}

# CONSTRAINTS
# The block has its clock tree, so the functional constraints propagate every clock
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "views: [get_property $clock name] is not propagated after reading $::env(VIEWS_SDC)"
  }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF
if {[file exists $::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  puts "NOTE: $::env(VIEWS_SPEF) does not exist, so the $corner model rests on parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# TIMING MODEL
write_timing_model -library_name rx_dte_$corner -cell_name rx_dte $out/rx_dte_$corner.lib
