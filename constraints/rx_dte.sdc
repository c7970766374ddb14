# MODE
# rx_dte_func.sdc and rx_dte_shift.sdc name their mode before they read this file. The flow
# reads it alone and gets the functional clocks with scan_en and test_mode left free, so that
# shift paths get hold repair.
if {![info exists rx_dte_mode]} {
  set rx_dte_mode flow
}
if {$rx_dte_mode ni {func shift flow}} {
  error "rx_dte.sdc: unknown mode $rx_dte_mode"
}

# CLOCKS
if {$rx_dte_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 941
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
if {$rx_dte_mode eq "func"} {
  # Functional operation holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation releases resets through the synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$rx_dte_mode eq "shift"} {
  # Shift mode moves data along the chains only
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode drives the reset pins straight from the ports
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have a typical view only, so they take a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival pclk]

proc rx_dte_inputs {pattern} {
  return [get_ports -filter "direction == input" $pattern]
}

proc rx_dte_outputs {pattern} {
  return [get_ports -filter "direction == output" $pattern]
}

if {$rx_dte_mode eq "shift"} {
  set ingress_budget 5000
  set read_budget 5000
  set write_budget 5000
  set test_budget 5000
} else {
  set ingress_budget 380
  set read_budget 420
  set write_budget 510
  set test_budget 0
}
set apb_budget 5000

# Minimum input delay. The flow asks 30 ps more of input hold than sign-off does: after the
# global route's repair the s_axis captures read +1.9 ps at FF at worst, and routed and extracted
# -22.1 ps (r36), since the routed clock reaches those registers later against the reference
# register's mean arrival than the estimates did. That comes from the clock, not the port, so
# every input budget takes the margin; scan_en and test_mode, held constant at sign-off, do not.
if {$rx_dte_mode eq "flow"} {
  set input_min -30
} else {
  set input_min 0
}

# Ingress
set_input_delay {*}$outside -max $ingress_budget [rx_dte_inputs s_axis_*]
set_input_delay {*}$outside -min $input_min [rx_dte_inputs s_axis_*]
set_output_delay {*}$outside -max $ingress_budget [rx_dte_outputs s_axis_*]
set_output_delay {*}$outside -min 0 [rx_dte_outputs s_axis_*]

# Read master
set_input_delay {*}$outside -max $read_budget [rx_dte_inputs m_axi_rd_*]
set_input_delay {*}$outside -min $input_min [rx_dte_inputs m_axi_rd_*]
set_output_delay {*}$outside -max $read_budget [rx_dte_outputs m_axi_rd_*]
set_output_delay {*}$outside -min 0 [rx_dte_outputs m_axi_rd_*]

# Write master
set_input_delay {*}$outside -max $write_budget [rx_dte_inputs m_axi_wr_*]
set_input_delay {*}$outside -min $input_min [rx_dte_inputs m_axi_wr_*]
set_output_delay {*}$outside -max $write_budget [rx_dte_outputs m_axi_wr_*]
set_output_delay {*}$outside -min 0 [rx_dte_outputs m_axi_wr_*]

# APB and interrupt
set_input_delay {*}$register_side -max $apb_budget [rx_dte_inputs apb_*]
set_input_delay {*}$register_side -min $input_min [rx_dte_inputs apb_*]
set_output_delay {*}$register_side -max $apb_budget [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_output_delay {*}$register_side -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]

# Test
# Chain 15 holds the pclk registers and the other chains the clk registers
if {$rx_dte_mode ne "func"} {
  set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
  set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
  set_input_delay {*}$outside -max $test_budget [concat [get_ports {scan_en test_mode}] $clk_scan_in]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min $input_min $clk_scan_in
  set_output_delay {*}$outside -max $test_budget $clk_scan_out
  set_output_delay {*}$outside -min 0 $clk_scan_out
  set_input_delay {*}$register_side -max $test_budget [get_ports {scan_in[15]}]
  set_input_delay {*}$register_side -min $input_min [get_ports {scan_in[15]}]
  set_output_delay {*}$register_side -max $test_budget [get_ports {scan_out[15]}]
  set_output_delay {*}$register_side -min 0 [get_ports {scan_out[15]}]
} else {
  # Scan data moves only in shift, which has its own budgets, so in func the chain inputs only need a bound
  set_max_delay 941 -ignore_clock_latency -from [get_ports scan_in*]
  # Likewise the chain outputs
  set_max_delay 941 -ignore_clock_latency -to [get_ports scan_out*]
}

if {$rx_dte_mode eq "flow"} {
  # The flow leaves scan_en and test_mode free so that shift paths get hold repair. Sign-off holds
  # both constant in every mode, so their setup at the functional clock is no target of the flow.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# RESETS
# The resets have no port budget. Besides the reset synchronizers they only gate the handshake
# outputs, which fall as soon as a reset asserts, so those port to port paths are left untimed.
set reset_ports [get_ports {rst_n presetn}]
# Both resets assert asynchronously and are released through reset_sync, so they need a bound and no edge relation
set_max_delay 941 -ignore_clock_latency -from $reset_ports -to [all_registers]
# The synchronizers resolve the release, so hold against the port is not a path
set_false_path -hold -from $reset_ports -to [all_registers]

# CROSSINGS
# Every clk to pclk path ends at a sync_bit or at data held still by a toggle handshake, so it needs only a bound
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same holds for every pclk to clk path
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held data is still when it is sampled, so hold between the clocks is not a path
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Likewise from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
