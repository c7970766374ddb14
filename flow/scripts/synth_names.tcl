# REGISTER NAMES
# Not sourced by the flow at present (runs/r12_register_names.rst). Meant for the flow's
# canonicalize step (SYNTH_CANONICALIZE_TCL), after the sources are read and before synthesis.
# Register arrays (unpacked arrays written in loops) are turned into flops here, one word for each
# element of the RTL. Left to the stock script, memory_share merges the parallel writes into wide
# ports: u_csr.count's eight 32-bit words became two 128-bit words, count[0] and count[1], and
# the names of the flops no longer followed the RTL's element index, so the sign-off's comparison
# with the RTL paired the wrong registers (runs/n01_register_names.rst).
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
