# rx_dte build and check targets

SIGNOFF_CONFIG := signoff/rx_dte.toml
BUILD          := build
NUM_CORES      ?= 8

.PHONY: test bench mutants coverage four_state scan_shift flow_place floorplan_check early signoff backend_checks power_sources routed_image views clean

# CI entry point
test: bench mutants coverage four_state flow_place floorplan_check early

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

four_state:
	bash tests/four_state/run.sh

# Every chain flushed on the routed netlist, and the same check on a netlist with one chain cut
FINAL_ODB := $(BUILD)/flow/results/asap7/rx_dte/base/6_final.odb
scan_shift:
	bash tests/scan_shift/run.sh $(FINAL_ODB)
	bash tests/scan_shift/run.sh --broken $(FINAL_ODB)

# IMPLEMENTATION
flow_place:
	$(MAKE) -C flow place NUM_CORES=$(NUM_CORES)

floorplan_check:
	$(MAKE) -C flow check

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

# To GDS from a clean checkout, then the sign-off and our own checks. Each step runs, and
# the target fails at the end if any failed.
signoff:
	$(MAKE) -C flow final NUM_CORES=$(NUM_CORES)
	status=0; \
	$(MAKE) power_sources || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/rx_dte || status=1; \
	$(MAKE) backend_checks || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) four_state || status=1; \
	exit $$status

# Clock tree at both corners, Vt share and bus plan on the routed block, each also on a broken input
backend_checks:
	$(MAKE) -C flow check-backend CLOCK_TREE_ODB=$(abspath $(FINAL_ODB)) \
	  VT_ODB=$(abspath $(FINAL_ODB)) BUS_PLAN_ODB=$(abspath $(FINAL_ODB))
	$(MAKE) -C flow check-bad-backend CLOCK_TREE_ODB=$(abspath $(FINAL_ODB)) \
	  VT_ODB=$(abspath $(FINAL_ODB)) BUS_PLAN_ODB=$(abspath $(FINAL_ODB))

# The drop analysis' feed points follow the routed straps; the committed file must match them
power_sources:
	POWER_SOURCES=$(BUILD)/power_sources.toml POWER_SOURCES_ODB=$(FINAL_ODB) openroad -exit -no_init \
	  -threads 1 scripts/signoff/power_sources_run.tcl
	diff -u signoff/power_sources.toml $(BUILD)/power_sources.toml

# Picture of the routed block for the README
routed_image:
	IMAGE_GDS=$(BUILD)/flow/results/asap7/rx_dte/base/6_final.gds IMAGE_PNG=doc/routed.png \
	  klayout -zz -r scripts/flow/routed_image.py

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
