# CHECKS
# Read together with the ORFS makefile, so that every flow variable is in the environment.
CHECK_DIR := $(PROJECT_DIR)/scripts/flow
CASE_DIR := $(PROJECT_DIR)/tests/cases/flow
PLACED_ODB := $(RESULTS_DIR)/3_place.odb

.PHONY: checks check-place check-floorplan check-bad report-paths image

check-place:
	mkdir -p $(LOG_DIR)
	@for mode in flow func shift; do \
	  sdc=$(PROJECT_DIR)/constraints/rx_dte_$$mode.sdc; test $$mode = flow && sdc=$(RX_DTE_SDC); \
	  CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$$sdc CHECK_MODE=$$mode \
	    $(OPENROAD_CMD) $(CHECK_DIR)/check_place.tcl > $(LOG_DIR)/check_place_$$mode.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |passed," $(LOG_DIR)/check_place_$$mode.log; \
	  test $$status -eq 0 || exit 1; \
	done

check-floorplan:
	mkdir -p $(LOG_DIR)
	@CHECK_ODB=$(PLACED_ODB) CHECK_SYNTH_STAT=$(REPORTS_DIR)/synth_stat.txt CHECK_SETTINGS=$(DESIGN_CONFIG) \
	  $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |passed," $(LOG_DIR)/check_floorplan.log; test $$status -eq 0

# A check passes here only when it fails on its broken input
check-bad:
	mkdir -p $(OBJECTS_DIR)/bad
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(OBJECTS_DIR)/bad/placed.odb \
	  $(OPENROAD_CMD) $(CASE_DIR)/break_placement.tcl > $(LOG_DIR)/break_placement.log 2>&1
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_place_names.log "sdc:flow:names" -- \
	  env CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(CASE_DIR)/unmatched.sdc CHECK_MODE=flow \
	  $(OPENROAD_CMD) $(CHECK_DIR)/check_place.tcl
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_place_database.log \
	  "sdc:flow:constrained macros:legal supply:pins" -- \
	  env CHECK_ODB=$(OBJECTS_DIR)/bad/placed.odb CHECK_SDC=$(RX_DTE_SDC) CHECK_MODE=flow \
	  $(OPENROAD_CMD) $(CHECK_DIR)/check_place.tcl
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_floorplan_settings.log \
	  "settings:utilization settings:aspect routing:layers halos" -- \
	  env CHECK_ODB=$(PLACED_ODB) CHECK_SYNTH_STAT=$(REPORTS_DIR)/synth_stat.txt CHECK_SETTINGS=$(CASE_DIR)/bad_settings.mk \
	  $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_floorplan_database.log \
	  "macros:order macros:pin_tracks pins:sides pins:clock_corner scan:chains scan:full" -- \
	  env CHECK_ODB=$(OBJECTS_DIR)/bad/placed.odb CHECK_SYNTH_STAT=$(REPORTS_DIR)/synth_stat.txt CHECK_SETTINGS=$(DESIGN_CONFIG) \
	  $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

report-paths:
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD_CMD) $(CHECK_DIR)/report_paths.tcl 2>&1 | tee $(REPORTS_DIR)/placed_paths.rpt

image:
	IMAGE_ODB=$(PLACED_ODB) IMAGE_BOXES=$(OBJECTS_DIR)/placement_boxes.txt \
	  $(OPENROAD_CMD) $(CHECK_DIR)/placement_image.tcl
	IMAGE_BOXES=$(OBJECTS_DIR)/placement_boxes.txt IMAGE_PNG=$(REPORTS_DIR)/placement.png \
	  klayout -zz -r $(CHECK_DIR)/placement_image.py

# BACK-END CHECKS
# Clock tree at each corner, Vt share and bus plan. The databases default to the flow's own
# results and can be named on the command line.
CLOCK_TREE_ODB ?= $(RESULTS_DIR)/4_1_cts.odb
CLOCK_TREE_SPEF ?=
VT_ODB ?= $(RESULTS_DIR)/5_2_route.odb
BUS_PLAN_ODB ?= $(RESULTS_DIR)/5_2_route.odb
CHECK_LOG_DIR ?= $(LOG_DIR)
BAD_DIR ?= $(OBJECTS_DIR)/bad

.PHONY: check-backend check-clock-tree check-vt check-bus-plan check-bad-backend

check-backend: check-clock-tree check-vt check-bus-plan

# One corner a run, so that the latencies of the two corners do not mix
check-clock-tree:
	mkdir -p $(CHECK_LOG_DIR)
	@status=0; \
	for corner in slow fast; do \
	  CHECK_ODB=$(CLOCK_TREE_ODB) CHECK_CORNER=$$corner CHECK_SPEF=$(CLOCK_TREE_SPEF) \
	    $(OPENROAD_CMD) $(CHECK_DIR)/check_clock_tree.tcl > $(CHECK_LOG_DIR)/check_clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|INFO|NOT APPLICABLE) |passed," $(CHECK_LOG_DIR)/check_clock_tree_$$corner.log; \
	done; \
	test $$status -eq 0

check-vt:
	mkdir -p $(CHECK_LOG_DIR)
	@CHECK_ODB=$(VT_ODB) $(OPENROAD_CMD) $(CHECK_DIR)/check_vt.tcl > $(CHECK_LOG_DIR)/check_vt.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO) |passed," $(CHECK_LOG_DIR)/check_vt.log; test $$status -eq 0

check-bus-plan:
	mkdir -p $(CHECK_LOG_DIR)
	@CHECK_ODB=$(BUS_PLAN_ODB) $(OPENROAD_CMD) $(CHECK_DIR)/check_bus_plan.tcl > $(CHECK_LOG_DIR)/check_bus_plan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO) |passed," $(CHECK_LOG_DIR)/check_bus_plan.log; test $$status -eq 0

# A check passes here only when it fails on its broken input
check-bad-backend:
	mkdir -p $(BAD_DIR) $(CHECK_LOG_DIR)
	CHECK_ODB=$(CLOCK_TREE_ODB) BAD_ODB=$(BAD_DIR)/clock_tree.odb \
	  $(OPENROAD_CMD) $(CASE_DIR)/break_clock_tree.tcl > $(CHECK_LOG_DIR)/break_clock_tree.log 2>&1
	$(CHECK_DIR)/expect_failures.sh $(CHECK_LOG_DIR)/bad_clock_tree.log \
	  "clock_tree:slow:clk:insertion clock_tree:slow:clk:skew" -- \
	  env CHECK_ODB=$(BAD_DIR)/clock_tree.odb CHECK_CORNER=slow CHECK_SPEF= \
	  $(OPENROAD_CMD) $(CHECK_DIR)/check_clock_tree.tcl
	CHECK_ODB=$(VT_ODB) BAD_ODB=$(BAD_DIR)/vt.odb \
	  $(OPENROAD_CMD) $(CASE_DIR)/break_vt.tcl > $(CHECK_LOG_DIR)/break_vt.log 2>&1
	$(CHECK_DIR)/expect_failures.sh $(CHECK_LOG_DIR)/bad_vt.log "vt:slvt_share" -- \
	  env CHECK_ODB=$(BAD_DIR)/vt.odb $(OPENROAD_CMD) $(CHECK_DIR)/check_vt.tcl
	CHECK_ODB=$(BUS_PLAN_ODB) BAD_ODB=$(BAD_DIR)/bus_plan.odb \
	  $(OPENROAD_CMD) $(CASE_DIR)/break_bus_plan.tcl > $(CHECK_LOG_DIR)/break_bus_plan.log 2>&1
	$(CHECK_DIR)/expect_failures.sh $(CHECK_LOG_DIR)/bad_bus_plan.log \
	  "bus_plan:payload:stations bus_plan:payload:structure bus_plan:payload:repeaters bus_plan:walk_result:layers" -- \
	  env CHECK_ODB=$(BAD_DIR)/bus_plan.odb $(OPENROAD_CMD) $(CHECK_DIR)/check_bus_plan.tcl
