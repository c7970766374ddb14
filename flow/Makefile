PROJECT_DIR := $(abspath $(CURDIR)/..)
WORK_HOME ?= $(PROJECT_DIR)/build/flow
NUM_CORES := 8
# Detailed routing and the ECO stage, whose router re-routes every region, hold up to 48 GB and
# run with the machine to themselves (runs/r31_detailed_routes.rst, r33f)
ROUTE_CORES := 14

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(PROJECT_DIR) -f $(FLOW_HOME)/Makefile -f $(CURDIR)/checks.mk \
  DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan global_place ci-checks place final from-cts from-grt from-route from-eco from-finish check checks check-place check-floorplan check-bad check-backend check-bad-backend report image drop clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# CI stops at global placement, where the scan chains are already stitched
GLOBAL_PLACED := $(WORK_HOME)/global_placed.odb
global_place:
	$(ORFS) GLOBAL_PLACED=$(GLOBAL_PLACED) global-placed

# The gate, the floorplan and scan check and their broken inputs on CI's database, side by side
# under the caller's -j. The checks run one thread each.
ci-checks:
	$(ORFS) NUM_CORES=1 PLACED_ODB=$(GLOBAL_PLACED) CHECK_STAGE=global ci-checks

# Synthesis through detailed placement, then the gate on constraints, macros and supplies
place:
	$(ORFS) place
	$(ORFS) check-place
	cp $(WORK_HOME)/results/asap7/rx_dte/base/3_place.odb $(WORK_HOME)/placed.odb

# Clock tree and routing, the ECO on the routed database, then fill, final report, the DEF's
# path ends (checks.mk) and GDS.
# The finish stage is started by its do- target: the stock rule would copy the router's own
# database over the ECO's.
final:
	$(ORFS) 5_1_grt
	$(ORFS) NUM_CORES=$(ROUTE_CORES) 5_2_route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) eco
	$(ORFS) do-finish def-path-ends do-gds

# Restart from a stage whose inputs changed, on the databases already in WORK_HOME
from-cts:
	$(ORFS) do-cts
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) from-grt

from-grt:
	$(ORFS) do-5_1_grt
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) from-route

from-route:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) from-eco

from-eco:
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) from-finish

from-finish:
	$(ORFS) do-finish def-path-ends do-gds

# Floorplan and scan targets, and the same checks on broken inputs
check: check-floorplan check-bad

checks: check-place check-floorplan

check-place:
	$(ORFS) check-place

check-floorplan:
	$(ORFS) check-floorplan

# Each check must fail on its broken inputs
check-bad:
	$(ORFS) check-bad

# Clock tree, Vt share and bus plan; the databases come from the command line
check-backend:
	$(ORFS) check-backend

check-bad-backend:
	$(ORFS) check-bad-backend

report:
	$(ORFS) report-paths

image:
	$(ORFS) image

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/objects $(WORK_HOME)/reports

# Static drop estimate of both rails on the placed database, or on DROP_ODB
drop:
	$(ORFS) drop
