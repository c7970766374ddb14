PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = rx_dte
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rx_dte.sdc
export RX_DTE_SDC = $(PROJECT_DIR)/constraints/rx_dte.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
# The stock metrics reports take about four minutes a stage at this size; make report reads
# the placed timing instead
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# LVT gives the flops and clock buffers. With RVT in the list as well, ABC mapped most logic
# to RVT, and the same placed netlist was 85 ps slower than with those cells in LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# synth_names.tcl (register arrays under the RTL's element names) is not sourced: with it, r12
# placed at -134.6 ps and its global route stopped on GRT-0229 (runs/r12_register_names.rst)

# FLOORPLAN
# The outline is fixed at the one that 52% utilization gave at RTL freeze, so that the floorplan,
# pins and grid no longer move with synthesis
export DIE_AREA = 0 0 451.284 181.714
export CORE_AREA = 1.026 1.080 450.252 180.630
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# PLACEMENT
# Target density a fixed step above the cells' own density over the rows, so that the cells
# spread over the whole logic band rather than crowding its west half at a fixed 0.62
export PLACE_DENSITY_LB_ADDON = 0.25
# Global placement starts at an overflow of about 0.25 here, below the stock net reweighting
# points, so timing weights were set only in its first iterations; these fall in its spreading
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {20 16 13}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_detail_place.tcl
# Legalizing search window in um. Repair can drop a buffer on a net that crosses the macro band,
# where the stock window (500 sites by 100 rows, 27 um) reaches no row: the band is 84 um tall and
# its channels stand about 59 um apart (r40: a BUFx16f over two SRAMs stopped the stage)
# The stock placement stage alone keeps DETAIL_PLACEMENT_ARGS, so the tree and route hooks read the
# window from a variable of their own.
export LEGAL_DISPLACEMENT = 40 95
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGAL_DISPLACEMENT)}
# Design repair works to 80% of the slew and capacitance limits. The placement estimate's slews run
# below the routed ones (5,065 pins over the limit at SS after r13's routing), and on the placed
# worst paths weak cells drove long nets near the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# Hold margin on top of the 8 ps uncertainty: flat timing of a top reads hold inside a block
# 4 to 6 ps worse than the block alone
export HOLD_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_global_route.tcl
# The stage's stock repair re-estimates each net that it changes from the global router and
# took 26 to 33 min for repair_design alone (r08, r10; r30's had reached 32,000 of 140,159 nets
# when it was stopped). It is skipped: POST_GLOBAL_ROUTE_TCL repairs on one SPEF of the global
# route's parasitics instead, and routes the changed nets again (r35: 2 min of repair).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_global_route.tcl
# Signals on M2 to M7; M8 and M9 carry the supply straps only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Detailed routing runs to convergence. On r33's global route it took 2 h 43 min at 14 threads
# (first pass 40 min, three passes that re-route every region 1 h 57 min, then 58 short passes
# to one violation) at up to 48 GB, so the stage gets the machine alone and ROUTE_CORES threads
# (flow/Makefile). The kit's technology LEF has no antenna rules, so there is no antenna repair
# after it.
export DETAILED_ROUTE_END_ITERATION ?= 64
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1
# ECO stage (flow/scripts/eco.tcl): threshold swaps that keep every wire, then up to
# ECO_ROUTED_ROUNDS rounds that add and resize cells. Unheld, the router re-routed every region
# in each of those (r33e: 24,541 violations at 30% of its first pass; r36q), about as long as
# the routing stage; a round now routes only its changed nets, with the others held
# (eco_held.tcl), which has run on gcd only, so none runs unless asked for on the command line.
export ECO_ROUTED_ROUNDS ?= 0

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/pre_final_report.tcl
