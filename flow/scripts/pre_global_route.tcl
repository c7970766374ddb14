# ROUTING RESOURCES
# The first global route kept about 100 horizontal overflows over the fill and ingress buses
# after 20 rounds (r08). The upper layers carry few pin accesses, so they keep less in reserve
# than the platform's 0.25. The placer never sees this setting.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
