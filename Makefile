# rx_dte build and check targets

SIGNOFF_CONFIG := signoff/rx_dte.toml
BUILD          := build
NUM_CORES      ?= 8

.PHONY: test ci ci_flow ci_checks ci_early bench mutants coverage four_state scan_shift flow_place floorplan_check early signoff backend_checks power_sources routed_image views clean

# CI ENTRY POINT
# The function checks run beside the flow, which stops at global placement, and the checks on
# its database run side by side once it is written. Every job runs when another fails (-k),
# its output is printed in one piece, and the flow writes its own log.
CI_JOBS ?= 7
test:
	$(MAKE) -j $(CI_JOBS) -k --output-sync=target --no-print-directory ci

ci: bench mutants coverage four_state ci_checks ci_early

# Synthesis, scan insertion, floorplan, power grid and global placement with the scan chains
# stitched, into build/flow/global_placed.odb
CI_FLOW_LOG := $(BUILD)/ci/global_place.log
ci_flow:
	mkdir -p $(dir $(CI_FLOW_LOG))
	@echo "flow: synthesis through global placement, log in $(CI_FLOW_LOG)"
	@$(MAKE) -j1 -C flow global_place NUM_CORES=$(NUM_CORES) > $(CI_FLOW_LOG) 2>&1 \
	  || { tail -30 $(CI_FLOW_LOG); echo "flow: FAIL, see $(CI_FLOW_LOG)"; exit 1; }
	@echo "flow: global placement written"

# The gate on constraints, macros and supplies in every mode, the floorplan and scan check, and
# both on broken inputs
ci_checks: ci_flow
	$(MAKE) -C flow ci-checks

# With fewer than four cores the two slow-corner audits run one after the other, which
# doubles its time. Beside six checks it brings the phase to about 11 GB.
EARLY_CORES ?= 4
ci_early: ci_flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/global_placed.odb -j $(EARLY_CORES) --out $(BUILD)/signoff/early

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

MUTANT_CORES ?= 6
mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/mutants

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
# Full placement, its gate and the early check, for working runs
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
	$(MAKE) -C flow checks || status=1; \
	$(MAKE) power_sources || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/rx_dte || status=1; \
	$(MAKE) backend_checks || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) four_state || status=1; \
	exit $$status

# Clock tree at both corners, Vt share and bus plan on the routed block, each also on a broken
# input. Every check runs when one before it fails (-k), and the target fails at the end.
BACKEND_ODBS = CLOCK_TREE_ODB=$(abspath $(FINAL_ODB)) VT_ODB=$(abspath $(FINAL_ODB)) \
  BUS_PLAN_ODB=$(abspath $(FINAL_ODB))
backend_checks:
	status=0; \
	$(MAKE) -k -C flow check-backend $(BACKEND_ODBS) || status=1; \
	$(MAKE) -k -C flow check-bad-backend $(BACKEND_ODBS) || status=1; \
	exit $$status

# The drop analysis' feed points follow the routed straps; the committed file must match them
power_sources:
	POWER_SOURCES=$(BUILD)/power_sources.toml POWER_SOURCES_ODB=$(FINAL_ODB) openroad -exit -no_init \
	  -threads 1 scripts/signoff/power_sources_run.tcl
	diff -u signoff/power_sources.toml $(BUILD)/power_sources.toml

# Picture of the routed block for the README
routed_image:
	IMAGE_GDS=$(BUILD)/flow/results/asap7/rx_dte/base/6_final.gds IMAGE_PNG=doc/routed.png \
	  klayout -zz -r scripts/flow/routed_image.py

# HAND-OFF VIEWS
# From the routed block. The Liberty lists and the platform come from the flow's own settings.
VIEWS := $(BUILD)/views
FINAL_GDS := $(basename $(FINAL_ODB)).gds
FINAL_SPEF := $(basename $(FINAL_ODB)).spef
VIEW_FILES := rx_dte.gds rx_dte.lef rx_dte.v rx_dte_pg.v rx_dte_slow.lib rx_dte_fast.lib rx_dte.spef \
  rx_dte.sdc rx_dte_func.sdc rx_dte_shift.sdc
flow_setting = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1) | sed -n 's/^$(1): //p')
views_session = echo "views: $(1) corner, log in $(VIEWS)/model/$(1).log"; \
  VIEWS_CORNER=$(1) VIEWS_LIBERTY="$(call flow_setting,$(2))" VIEWS_ODB=$(FINAL_ODB) \
  VIEWS_SPEF=$(FINAL_SPEF) VIEWS_SDC=$(VIEWS)/model/rx_dte_func.sdc VIEWS_DIR=$(VIEWS) \
  PLATFORM_DIR=$(call flow_setting,PLATFORM_DIR) \
  openroad -exit -no_init -threads 2 scripts/views/views.tcl > $(VIEWS)/model/$(1).log 2>&1 \
  || { tail -20 $(VIEWS)/model/$(1).log; exit 1; }; grep -h '^NOTE' $(VIEWS)/model/$(1).log || true

# Both modes source rx_dte.sdc, which goes beside them. They are copied and not flattened, so
# that the port budgets keep following the mean clock arrival of the layout and parasitics that
# they are read with. write_timing_model counts the clock port's driving cell into every arc,
# so the models are written from a copy of the functional constraints without it.
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/model
	test ! -e $(FINAL_GDS) || cp $(FINAL_GDS) $(VIEWS)/rx_dte.gds
	test ! -e $(FINAL_SPEF) || cp $(FINAL_SPEF) $(VIEWS)/rx_dte.spef
	cp constraints/rx_dte.sdc constraints/rx_dte_func.sdc constraints/rx_dte_shift.sdc $(VIEWS)
	cp constraints/rx_dte_func.sdc $(VIEWS)/model
	sed '/^[[:space:]]*set_driving_cell/d' constraints/rx_dte.sdc > $(VIEWS)/model/rx_dte.sdc
	! grep -n set_driving_cell $(VIEWS)/model/*.sdc
	@$(call views_session,slow,SLOW_LIB_FILES)
	@$(call views_session,fast,FAST_LIB_FILES)
	@status=0; for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "views: $$view is missing or empty"; status=1; }; \
	done; ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES)) 2>/dev/null; exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
