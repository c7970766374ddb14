# rx_dte build and check targets

SIGNOFF_CONFIG := signoff/rx_dte.toml
BUILD          := build
NUM_CORES      ?= 8

.PHONY: test bench mutants coverage four_state flow_place floorplan_check early signoff views clean

# CI entry point
test: bench mutants four_state flow_place floorplan_check early

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

four_state:
	bash tests/four_state/run.sh

# IMPLEMENTATION
flow_place:
	$(MAKE) -C flow place NUM_CORES=$(NUM_CORES)

floorplan_check:
	$(MAKE) -C flow check

early:
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.odb --out $(BUILD)/signoff/early

signoff:
	$(MAKE) -C flow final NUM_CORES=$(NUM_CORES)
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/rx_dte

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
