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
	  "macros:order pins:sides pins:clock_corner scan:chains scan:full" -- \
	  env CHECK_ODB=$(OBJECTS_DIR)/bad/placed.odb CHECK_SYNTH_STAT=$(REPORTS_DIR)/synth_stat.txt CHECK_SETTINGS=$(DESIGN_CONFIG) \
	  $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

report-paths:
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD_CMD) $(CHECK_DIR)/report_paths.tcl 2>&1 | tee $(REPORTS_DIR)/placed_paths.rpt

image:
	IMAGE_ODB=$(PLACED_ODB) IMAGE_BOXES=$(OBJECTS_DIR)/placement_boxes.txt \
	  $(OPENROAD_CMD) $(CHECK_DIR)/placement_image.tcl
	IMAGE_BOXES=$(OBJECTS_DIR)/placement_boxes.txt IMAGE_PNG=$(REPORTS_DIR)/placement.png \
	  klayout -zz -r $(CHECK_DIR)/placement_image.py
