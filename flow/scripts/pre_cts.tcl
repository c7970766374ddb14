# CLOCK WIRES
# The tree runs on M5 and above, whose resistance is far below the platform's clock estimate
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well before the
# registers. They leave the clock net here and join the register tree in post_cts.tcl.
set ::rx_dte_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pre_cts: macro [$inst getName] has no connected clk pin"
  }
  lappend ::rx_dte_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::rx_dte_sram_clock_pins] SRAM clock pins taken off the clock net"
if {[llength $::rx_dte_sram_clock_pins] != 16} {
  error "pre_cts: expected 16 SRAM clock pins"
}

# TRUNK AND LEAVES
source [file join [file dirname [info script]] clock_trunk.tcl]
rx_dte_clock_trunk clk
set tree_nets [rx_dte_tree_nets pclk]

# PCLK TREE
# clk's tree is complete here, so the tree builder gets only pclk and the nets behind its gates.
# BUFx24 starts 4 to 6 ps slower than BUFx16f below 40 fF, which is all that a leaf net carries.
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list [list [list BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL]] \
  -clk_nets "{[join $tree_nets " "]}"]
puts "pre_cts: the tree builder gets [llength $tree_nets] nets"
