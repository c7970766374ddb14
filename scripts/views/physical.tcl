# DESIGN
# The abstract, netlists, pin table and parasitics do not depend on the corner. They are written
# in the slow corner's session.
set out $::env(VIEWS_DIR)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABSTRACT
# The chip routes no signals over the block, so each signal layer is covered by one obstruction
# over the whole outline. Cuts that follow our own shapes would leave gaps between our wires for
# the chip's router. write_abstract_lef also covers the implant layers and M8; those covers are
# dropped, so that the obstructions are exactly M1 to M7 and the supply pins stay on M9.
set lef_file $out/rx_dte.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set channel [open $lef_file]
set lef [read $channel]
close $channel
set start [string first "\n  OBS\n" $lef]
set end [string first "\n  END\nEND rx_dte" $lef]
if {$start < 0 || $end < $start} {
  error "views: no obstruction section in $lef_file"
}
set kept {}
foreach {- layer rect} [regexp -all -inline {\n    LAYER (\S+) ;(\n     RECT [^\n]*;)} [string range $lef $start $end]] {
  if {$layer in {M1 M2 M3 M4 M5 M6 M7}} {
    append kept "\n    LAYER $layer ;$rect"
  }
}
set channel [open $lef_file w]
puts -nonewline $channel "[string range $lef 0 [expr {$start - 1}]]\n  OBS$kept[string range $lef $end end]"
close $channel

# NETLISTS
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

# PIN TABLE
# One row for each pin shape, in um from the die's lower left corner
set die [$block getDieArea]
set edges [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
set table [open $out/rx_dte_pins.csv w]
puts $table "name,direction,side,layer,x_um,y_um,width_um,height_um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side inside
      if {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      }
      set row [list [$bterm getName] [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName]]
      foreach value [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
          [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]] {
        lappend row [format %.4f [expr {$value / double($micron)}]]
      }
      puts $table [join $row ,]
    }
  }
}
close $table
set channel [open $out/work/die.txt w]
puts $channel [format "%.4f %.4f %.4f %.4f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($micron)}}]]
close $channel

# PARASITICS
# The platform's extraction rules hold one process corner (model 0), so both timing corners read
# this one SPEF, as the flow's final report and sign-off do. Via resistances come from the
# platform's RC settings. Extraction drops the router's patches from the database in memory,
# so it runs after everything else that reads the layout.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $out/rx_dte.spef
