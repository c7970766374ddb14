# REPAIR ON THE GLOBAL ROUTE
# The tree stage repairs on the placement estimate, which reads less wire than the global route,
# most on the nets that the route takes round the crowded scatter lanes and ingress stations
# (2 to 3 times the placement's wire there). On r34's global route (h_clock4 on r29's placement)
# the placement estimate read -12.5 ps setup, +0.4 ps hold and 28 slew misses, the global route's
# -55.4 ps (TNS -1.97 ns), -15.2 ps and 1,184, and r33f's routed extraction -49.4 ps, -17.6 ps
# and 4,294 (runs/r35_grt_repair.rst). So the repair runs again here, before detailed routing,
# whose first passes re-route every region and cost as much again as the route itself in an ECO.
#
# The stock repair of this stage re-estimates each net that it changes from the global router
# (repair_design alone took 26 and 33 minutes in r10 and r08). Here the global route's parasitics
# are written once as SPEF and read into every corner, as the ECO stage does with its
# extraction, and the nets that the repair changes are estimated from placement until the
# incremental global route has routed them.
source [file join [file dirname [info script]] repair_common.tcl]
set ::repair_tag grt_repair
set ::repair_report $::env(REPORTS_DIR)/5_1_grt_repair.rpt
close [open $::repair_report w]

# Hold repair may use the kit's delay cells, as after the clock tree. The scan flops may take a
# stronger drive: the worst slews on the global route are SDFHx1 outputs in the scatter lanes and
# ingress stations, where a buffer adds to the crowding (r35: 1,978 buffers, about 1,000 of them
# in six bins of 25 x 20 um at x 325 to 400 um; with the stronger flops 852 buffers and 802
# resized cells, r35b). Synthesis and the scan swap still give SDFHx1 only.
unset_dont_use [get_lib_cells -quiet {*/HB*xp67_ASAP7_75t_L}]
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]

# Slew limit margin: on r33f, routed slews at the tail of the global route's ran up to 1.35 times
# its estimate (runs/r35_grt_repair.rst), so the repair here keeps 30% of the limit in hand, where
# the placement and tree stages keep SLEW_MARGIN
set grt_repair_slew_margin $::env(SLEW_MARGIN)
set ::env(SLEW_MARGIN) 30

set grt_repair_spef $::env(OBJECTS_DIR)/5_1_grt.spef
repair_parasitics global_routing $grt_repair_spef
set grt_repair_misses [repair_report "before the repair, global route"]

# A second round runs only when the first mended some misses and the new global route shows
# more than the repair had left on its own estimate: those come from the new wiring, which the
# next round sees (r35d: 1,182 misses, 38 after the first round and 8 after the second).
for {set grt_repair_round 1} {$grt_repair_round <= 2 && $grt_repair_misses > 0} {incr grt_repair_round} {
  lassign [repair_round global $grt_repair_round] grt_repair_left grt_repair_touched
  if {$grt_repair_touched == 0} {
    break
  }
  repair_parasitics global_routing $grt_repair_spef
  set grt_repair_after [repair_report "after round $grt_repair_round, new global route"]
  puts "$::repair_tag: round $grt_repair_round, $grt_repair_misses misses before, $grt_repair_left left on the repair's estimate, $grt_repair_after on the new global route"
  if {$grt_repair_after >= $grt_repair_misses || $grt_repair_after <= $grt_repair_left} {
    break
  }
  set grt_repair_misses $grt_repair_after
}
set ::env(SLEW_MARGIN) $grt_repair_slew_margin
