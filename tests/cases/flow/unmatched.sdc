source constraints/rx_dte.sdc

# The design has no port of this name
set_false_path -from [get_ports s_axis_tid]
