# The block's own port timing at one corner and mode, from the netlist, SPEF and SDC views
source [file join [file dirname [info script]] port_timing.tcl]
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $views/rx_dte.v
link_design rx_dte
set characterization $views/check/characterize_${mode}_${corner}.sdc
set ports [write_characterization_sdc $views/rx_dte_${mode}_${corner}.sdc $characterization]
read_sdc $characterization
read_spef $views/rx_dte.spef
set ports [add_model_ports $ports $views/rx_dte_${mode}_${corner}.lib]
write_port_figures [port_figures $ports] $views/check/block_${mode}_${corner}.txt
