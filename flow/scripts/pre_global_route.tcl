# ROUTING RESOURCES
# The first global route kept about 100 horizontal overflows over the fill and ingress buses
# after 20 rounds (r08). The upper layers carry few pin accesses, so they keep less in reserve
# than the platform's 0.25. The placer never sees this setting.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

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
