# CHECKS
# Read together with the ORFS makefile, so that every flow variable is in the environment.
# CI names its globally placed database and CHECK_STAGE=global on the command line.
CHECK_DIR := $(PROJECT_DIR)/scripts/flow
CASE_DIR := $(PROJECT_DIR)/tests/cases/flow
PLACED_ODB ?= $(RESULTS_DIR)/3_place.odb
CHECK_STAGE ?= detailed
CHECK_MODES := flow func shift
BAD_CASES := bad-place-names bad-place-database bad-floorplan-settings bad-floorplan-database bad-column-gap bad-in-place \
  bad-open-rows

.PHONY: checks check-place check-floorplan check-bad global-placed ci-checks break-placement report-paths image congestion-image \
  $(addprefix check-place-,$(CHECK_MODES)) $(BAD_CASES)

# CI'S DATABASE
# Placement adds port buffers and repair cells after the power grid, and the flow joins them to
# the supply nets after detailed placement (POST_DETAIL_PLACE_TCL). CI's copy of the global
# placement gets the same global_connect.
GLOBAL_PLACED ?= $(WORK_HOME)/global_placed.odb
global-placed: $(RESULTS_DIR)/3_3_place_gp.odb
	mkdir -p $(OBJECTS_DIR) $(LOG_DIR)
	printf 'read_db %s\nglobal_connect\nwrite_db %s\n' $< $(GLOBAL_PLACED) > $(OBJECTS_DIR)/global_placed.tcl
	$(OPENROAD_CMD) $(OBJECTS_DIR)/global_placed.tcl > $(LOG_DIR)/global_placed.log 2>&1 \
	  || { cat $(LOG_DIR)/global_placed.log; exit 1; }

# Each of these runs alone, so that make -j can run them side by side
ci-checks: check-place check-floorplan check-bad

check-place: $(addprefix check-place-,$(CHECK_MODES))

$(addprefix check-place-,$(CHECK_MODES)): check-place-%:
	mkdir -p $(LOG_DIR)
	@sdc=$(PROJECT_DIR)/constraints/rx_dte_$*.sdc; test $* = flow && sdc=$(RX_DTE_SDC); \
	  CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$$sdc CHECK_MODE=$* CHECK_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD_CMD) $(CHECK_DIR)/check_place.tcl > $(LOG_DIR)/check_place_$*.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO) |passed," $(LOG_DIR)/check_place_$*.log; test $$status -eq 0

# The floorplan and scan check on database $(1) with flow settings $(2)
# Items with a row keyed floorplan:ITEM in the project's pending list are judged as open
floorplan_check = env CHECK_ODB=$(1) CHECK_SYNTH_STAT=$(REPORTS_DIR)/synth_stat.txt CHECK_SETTINGS=$(2) \
  CHECK_OPEN=$(if $(3),$(3),$(PROJECT_DIR)/signoff/pending) \
  CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl

check-floorplan:
	mkdir -p $(LOG_DIR)
	@$(call floorplan_check,$(PLACED_ODB),$(DESIGN_CONFIG)) > $(LOG_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL) |passed," $(LOG_DIR)/check_floorplan.log; test $$status -eq 0

# A check passes here only when it fails on its broken input
check-bad: $(BAD_CASES)

break-placement:
	mkdir -p $(OBJECTS_DIR)/bad $(LOG_DIR)
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(OBJECTS_DIR)/bad/placed.odb \
	  $(OPENROAD_CMD) $(CASE_DIR)/break_placement.tcl > $(LOG_DIR)/break_placement.log 2>&1

bad-place-names:
	mkdir -p $(LOG_DIR)
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_place_names.log "sdc:flow:names" -- \
	  env CHECK_ODB=$(PLACED_ODB) CHECK_SDC=$(CASE_DIR)/unmatched.sdc CHECK_MODE=flow CHECK_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD_CMD) $(CHECK_DIR)/check_place.tcl

bad-place-database: break-placement
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_place_database.log \
	  "sdc:flow:constrained macros:legal supply:pins" -- \
	  env CHECK_ODB=$(OBJECTS_DIR)/bad/placed.odb CHECK_SDC=$(RX_DTE_SDC) CHECK_MODE=flow CHECK_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD_CMD) $(CHECK_DIR)/check_place.tcl

# The ECO stage's in-place round refuses anything but a change of flavour, and an unread line
# of the slew report
bad-in-place:
	mkdir -p $(LOG_DIR)
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_in_place.log \
	  "in_place:outline in_place:added in_place:moved in_place:pins in_place:slew_line" -- \
	  env CHECK_ODB=$(PLACED_ODB) REPAIR_COMMON=$(PROJECT_DIR)/flow/scripts/repair_common.tcl \
	  $(OPENROAD_CMD) $(CASE_DIR)/in_place_guards.tcl

bad-floorplan-settings:
	mkdir -p $(LOG_DIR)
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_floorplan_settings.log \
	  "settings:outline routing:layers halos" -- \
	  $(call floorplan_check,$(PLACED_ODB),$(CASE_DIR)/bad_settings.mk)

bad-floorplan-database: break-placement
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_floorplan_database.log \
	  "macros:order macros:pin_tracks macros:channel_blockage pins:sides pins:clock_corner scan:chains scan:full" -- \
	  $(call floorplan_check,$(OBJECTS_DIR)/bad/placed.odb,$(DESIGN_CONFIG))

# An open row whose item passes, and one that names no item
bad-open-rows:
	mkdir -p $(LOG_DIR)
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_open_rows.log "outline:aspect open:outline:nothing" -- \
	  $(call floorplan_check,$(PLACED_ODB),$(DESIGN_CONFIG),$(CASE_DIR)/open_rows.txt)

# The handle cache's macros abutted, as before the gap: the macro order item alone must fail
bad-column-gap:
	mkdir -p $(OBJECTS_DIR)/bad $(LOG_DIR)
	CHECK_ODB=$(PLACED_ODB) BAD_ODB=$(OBJECTS_DIR)/bad/column_gap.odb \
	  $(OPENROAD_CMD) $(CASE_DIR)/break_column_gap.tcl > $(LOG_DIR)/break_column_gap.log 2>&1
	$(CHECK_DIR)/expect_failures.sh $(LOG_DIR)/bad_column_gap.log "macros:order" -- \
	  $(call floorplan_check,$(OBJECTS_DIR)/bad/column_gap.odb,$(DESIGN_CONFIG))

report-paths:
	CHECK_ODB=$(PLACED_ODB) $(OPENROAD_CMD) $(CHECK_DIR)/report_paths.tcl 2>&1 | tee $(REPORTS_DIR)/placed_paths.rpt

# The GUI draws off screen, which needs no display
congestion-image:
	IMAGE_ODB=$(PLACED_ODB) IMAGE_PNG=$(REPORTS_DIR)/congestion.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CMD) $(CHECK_DIR)/congestion_image.tcl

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

# Insertion delay by stage of the tree, at each corner. A report, not a check: it fails only
# when the database cannot be read or a stage of the tree is missing.
.PHONY: clock-stages
clock-stages:
	mkdir -p $(CHECK_LOG_DIR)
	@status=0; \
	for corner in slow fast; do \
	  CHECK_ODB=$(CLOCK_TREE_ODB) CHECK_CORNER=$$corner CHECK_SPEF=$(CLOCK_TREE_SPEF) \
	    $(OPENROAD_CMD) $(CHECK_DIR)/clock_stages.tcl > $(CHECK_LOG_DIR)/clock_stages_$$corner.log 2>&1 || status=1; \
	  log=$(CHECK_LOG_DIR)/clock_stages_$$corner.log; \
	  if grep -q "^CLOCK STAGES" $$log; then sed -n '/^CLOCK STAGES/,$$p' $$log; else grep -E "ERROR" $$log; fi; \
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

# STATIC DROP ESTIMATE
# Both rails with the sign-off's feed points, corner and SRAM power, on the placed database unless
# another is named. It prints figures only; the sign-off's ir check judges the routed block.
DROP_ODB ?= $(RESULTS_DIR)/3_place.odb
DROP_SOURCES ?= $(PROJECT_DIR)/signoff/power_sources.toml
DROP_SPEF ?=
DROP_ACTIVITY ?= 0.08
DROP_DIR ?= $(REPORTS_DIR)/drop

.PHONY: drop

drop:
	mkdir -p $(DROP_DIR)
	@DROP_ODB=$(DROP_ODB) DROP_SPEF=$(DROP_SPEF) DROP_DIR=$(DROP_DIR) \
	  DROP_SDC=$(PROJECT_DIR)/constraints/rx_dte_func.sdc DROP_SOURCES=$(DROP_SOURCES) \
	  DROP_LIMITS=$(PROJECT_DIR)/signoff/rx_dte.limits.toml DROP_LIBS="$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" \
	  DROP_VOLTS=$(TC_VOLTAGE) DROP_ACTIVITY=$(DROP_ACTIVITY) $(OPENROAD_CMD) $(CHECK_DIR)/drop_map.tcl > $(DROP_DIR)/drop.log 2>&1; \
	  status=$$?; grep -E "^(DROP|ERROR|drop:)" $(DROP_DIR)/drop.log; test $$status -eq 0

# PATH ENDS FOR THE GDS
# The routed DEF loses up to 6 nm of the database's metal where a run ends on a stub shorter
# than half the width (scripts/flow/def_path_ends.py); before the GDS is written, such stubs
# are dropped at path ends, and the database's extension is written as a path of its own inside
.PHONY: def-path-ends
def-path-ends:
	python3 $(CHECK_DIR)/def_path_ends.py $(TECH_LEF) $(RESULTS_DIR)/6_final.def

# ECO STAGE
# Repair on the routed database, between detailed routing and the finish stage. It reads the
# router's own database, which it never writes, so the stage can run again from it. Its
# result, with the filler cells placed, becomes the 5_route.odb that the finish stage reads.
ECO_SCRIPT := $(PROJECT_DIR)/flow/scripts/eco.tcl
ECO_EXTRACT_SCRIPT := $(PROJECT_DIR)/flow/scripts/eco_extract.tcl

.PHONY: eco do-eco

define eco_stage
mkdir -p $(LOG_DIR) $(REPORTS_DIR) $(OBJECTS_DIR)
@echo "eco: logs in $(LOG_DIR)/5_4_eco_extract.log and $(LOG_DIR)/5_4_eco.log"
rm -f $(OBJECTS_DIR)/5_4_eco.spef
@$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_EXTRACT_SCRIPT) \
  > $(LOG_DIR)/5_4_eco_extract.log 2>&1 || { tail -30 $(LOG_DIR)/5_4_eco_extract.log; exit 1; }
@$(TIME_CMD) $(OPENROAD_CMD) -no_splash $(ECO_SCRIPT) -metrics $(LOG_DIR)/5_4_eco.json \
  > $(LOG_DIR)/5_4_eco.log 2>&1 || { tail -30 $(LOG_DIR)/5_4_eco.log; exit 1; }
@grep -E "^eco: |^Elapsed time" $(LOG_DIR)/5_4_eco.log
cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/5_route.odb
cp $(RESULTS_DIR)/5_1_grt.sdc $(RESULTS_DIR)/5_route.sdc
endef

eco: $(RESULTS_DIR)/5_4_eco.odb

$(RESULTS_DIR)/5_4_eco.odb: $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_1_grt.sdc $(ECO_SCRIPT) $(ECO_EXTRACT_SCRIPT) $(PROJECT_DIR)/flow/scripts/repair_common.tcl $(PROJECT_DIR)/flow/scripts/eco_held.tcl
	$(eco_stage)

do-eco:
	$(eco_stage)
