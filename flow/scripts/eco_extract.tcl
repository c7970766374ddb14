# EXTRACTION FOR THE ECO STAGE
# OpenRCX's extract_parasitics drops the router's patches (the small rectangles that it adds
# for minimum area and via enclosures) from the wires of the database that it reads: r36's ECO
# extracted in the session that wrote its database, whose DEF then held no patch (r33f's,
# written without an extraction, 309,180), and the sign-off found 37,655 M2 minimum-area
# markers and V1 vias without their M2 end caps. So the routed wires are
# extracted here, in a session that writes no database, and the ECO stage (eco.tcl) reads
# the SPEF. After a routed round the stage names its database in ECO_EXTRACT_ODB.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_extract_odb 5_2_route.odb
if {[env_var_exists_and_non_empty ECO_EXTRACT_ODB]} {
  set eco_extract_odb $::env(ECO_EXTRACT_ODB)
}
load_design $eco_extract_odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
