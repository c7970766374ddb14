# ROUTING RESOURCES
# The pin accesses of the cells lie on M2 and M3, and the detailed router's violations with them:
# after its first pass on r31's global route (reserve 0.25 on M2 and M3, 0.15 on M4 to M7)
# 51,224 of 103,168 were on M2 and V2, 28,158 on M3 and V3 and 17,896 on M4 and V4, while the
# global route had left M5 at 19% and M7 at 4% of their capacity against 39% on M2 to M4. Global
# route therefore keeps more of M2 and M3 in reserve and less of M5 to M7. With 0.6 on M2 and 0.3
# on M4 (r32) the horizontal layers overflowed beside the clock trunk, whose double-width rule then
# piled 202 wires into one cell of capacity 15. The placer never sees this setting.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# REPAIR AFTER GLOBAL ROUTE
# The stage's setup repair ran 52 minutes on 1,594 endpoints (r08): about half of its 3,200
# moves went to endpoints after the worst ones, where the slack no longer moved, and the
# last-gasp pass on top. Here the stage works on the worst fifth of the violating endpoints and
# skips the last gasp; the tree's own repair before it keeps the full sweep. These variables are
# read by the flow's repair_timing_helper in this stage only.
set ::env(TNS_END_PERCENT) 20
set ::env(SKIP_LAST_GASP) 1

# CLOCK TRUNK
source [file join [file dirname [info script]] clock_routes.tcl]
