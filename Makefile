# rx_dte build and check targets

SIGNOFF_CONFIG := signoff/rx_dte.toml
BUILD          := build
NUM_CORES      ?= 8

.PHONY: test ci ci_flow ci_checks ci_early bench mutants coverage four_state levels scan_shift flow_place floorplan_check early signoff backend_checks power_sources routed_image views check_views clean

# CI ENTRY POINT
# The function checks run beside the flow, which stops at global placement, and the checks on
# its database run side by side once it is written. Every job runs when another fails (-k),
# its output is printed in one piece, and the flow writes its own log.
CI_JOBS ?= 7
test:
	$(MAKE) -j $(CI_JOBS) -k --output-sync=target --no-print-directory ci

ci: bench mutants coverage four_state levels ci_checks ci_early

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

# The bench on copies of the RTL at LEVELS = 2 and 4, for the runs whose cases hold at every value
levels:
	bash tests/levels/run.sh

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
# From the routed block, one session at a time, each with one corner's Liberty loaded. The
# Liberty lists and the platform come from the flow's own settings.
VIEWS := $(BUILD)/views
FINAL_GDS = $(basename $(FINAL_ODB)).gds
VIEW_CASES := func_slow func_fast shift_slow shift_fast
VIEW_FILES := rx_dte.gds rx_dte.lef rx_dte.v rx_dte_pg.v rx_dte_pins.csv rx_dte.spef \
  $(foreach case,$(VIEW_CASES),rx_dte_$(case).sdc rx_dte_$(case).lib)
flow_setting = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk print-$(1) | sed -n 's/^$(1): //p')
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_liberty = $(call flow_setting,$(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES)

# $(1) script, $(2) mode_corner or corner, $(3) log; openroad, or sta for the check
view_session = echo "views: $(notdir $(1)) $(2)"; \
  VIEWS_MODE=$(call view_mode,$(2)) VIEWS_CORNER=$(or $(call view_corner,$(2)),$(2)) \
  VIEWS_LIBERTY="$(call view_liberty,$(or $(call view_corner,$(2)),$(2)))" VIEWS_DIR=$(abspath $(VIEWS)) \
  VIEWS_ODB=$(abspath $(FINAL_ODB)) VIEWS_PROJECT_SDC=$(CURDIR)/constraints/rx_dte_$(call view_mode,$(2)).sdc \
  VIEWS_SPEF=$(abspath $(VIEWS))/rx_dte.spef PLATFORM_DIR=$(call flow_setting,PLATFORM_DIR) \
  VIEWS_RCX_RULES=$(call flow_setting,RCX_RULES) \
  $(4) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }; grep -h '^views:' $(3) || true

.SECONDARY: $(addprefix $(VIEWS)/,$(VIEW_FILES))

OPENROAD_VIEWS = openroad -exit -no_init -threads 2
STA_VIEWS = sta -no_init -exit -threads 2

views:
	rm -rf $(VIEWS)
	$(MAKE) --no-print-directory $(addprefix $(VIEWS)/,$(VIEW_FILES))
	ls -l $(addprefix $(VIEWS)/,$(VIEW_FILES))
	$(MAKE) --no-print-directory check_views

$(VIEWS)/rx_dte.gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rx_dte.lef $(VIEWS)/rx_dte.v $(VIEWS)/rx_dte_pg.v $(VIEWS)/rx_dte_pins.csv $(VIEWS)/rx_dte.spef &: $(FINAL_ODB)
	mkdir -p $(VIEWS)/work
	@$(call view_session,scripts/views/physical.tcl,slow,$(VIEWS)/work/physical.log,$(OPENROAD_VIEWS))

# The numeric port budgets follow the clock arrival of the corner, so each mode has an SDC a corner
$(VIEWS)/rx_dte_%.sdc: $(FINAL_ODB) $(VIEWS)/rx_dte.spef constraints/rx_dte.sdc constraints/rx_dte_func.sdc constraints/rx_dte_shift.sdc
	@$(call view_session,scripts/views/constraints.tcl,$*,$(VIEWS)/work/constraints_$*.log,$(OPENROAD_VIEWS))

$(VIEWS)/rx_dte_%.lib: $(VIEWS)/rx_dte_%.sdc $(VIEWS)/rx_dte.spef
	@$(call view_session,scripts/views/model.tcl,$*,$(VIEWS)/work/model_$*.log,$(OPENROAD_VIEWS))

# The views agree with each other, and the check fails on a copy with one fault in it
$(VIEWS)/check/block_%.txt: $(VIEWS)/rx_dte.v $(VIEWS)/rx_dte.spef $(VIEWS)/rx_dte_%.sdc $(VIEWS)/rx_dte_%.lib
	mkdir -p $(VIEWS)/check
	@$(call view_session,scripts/views/block_timing.tcl,$*,$(VIEWS)/check/block_$*.log,$(STA_VIEWS))

# check_views never builds a missing view: the check then fails on it
check_views:
	status=0; \
	for case in $(VIEW_CASES); do \
	  inputs="$(VIEWS)/rx_dte.v $(VIEWS)/rx_dte.spef $(VIEWS)/rx_dte_$$case.sdc $(VIEWS)/rx_dte_$$case.lib"; \
	  ls $$inputs > /dev/null || { status=1; continue; }; \
	  $(MAKE) --no-print-directory $(addprefix -o ,$(FINAL_ODB)) $$(printf -- '-o %s ' $$inputs) \
	    $(VIEWS)/check/block_$$case.txt || status=1; \
	done; \
	python3 scripts/views/check_views.py $(VIEWS) || status=1; \
	for fault in pin_renamed die_size arc_shifted sdc_source; do \
	  bash scripts/flow/expect_failures.sh $(VIEWS)/check/bad_$$fault.log "$$(python3 scripts/views/check_views.py --expects $$fault)" -- \
	    python3 scripts/views/check_views.py --fault $$fault --scratch $(VIEWS)/check/bad_$$fault $(VIEWS) || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
