r34 and r35: repair on the global route
=======================================

r34: the flow's tree on r29's placement, global route
------------------------------------------------------

The tree stage of 51732fa (h_clock4) on r29's placement (flow a5cd60b up to
placement), then the global route of 343b158: no overflow after 11 extra
rounds, 2,157,367 um, M2 to M7 at 43.9, 42.7, 44.8, 23.8, 39.7 and 6.7%.
The stage has no repair (``SKIP_INCREMENTAL_REPAIR`` = 1).

Its timing was read in a script of its own on ``5_1_grt.odb`` (both corners,
propagated clocks, the clock wires on M5 as in the tree stage), first on the
placement estimate and then on the global route's parasitics
(``estimate_parasitics -placement`` and ``-global_routing``)::

   EST placement slew 28 cap 1
   worst slack max -12.47
   worst slack min 0.37
   tns max -80.83
   EST global_routing slew 1184 cap 2
   worst slack max -55.44
   worst slack min -15.23
   tns max -1968.14

The tree stage's repair works on the placement estimate, and met it to 12 ps;
the global route reads 43 ps worse, 15 ps of hold short and 1,184 pins over
the slew limit. r33f, routed to the end from the same placement with r29's
tree, read -49.4 ps, -17.6 ps and 4,294 slew misses on its extraction
(``runs/r31_detailed_routes.rst``, r33f's routed block), so the global route's
estimate is the one that the routed block follows. r34's detailed route had
been started at 14 threads before this was read; it was stopped after 16
minutes (50% of its first pass, 25,424 violations, 41.6 GB), since the rule is
to route only with timing nearly met at global route.

Where the estimates part: on r33f's databases, one net in 25 (5,546 signal
nets), the wire capacitance and the driver's slew at SS on the placement
estimate, on the global route's estimate (``5_1_grt.odb``) and on the routed
extraction (``6_final.spef``):

================= ===== ============= ============= ========= ========= =========
placement wire    nets  wire, global  wire, routed  slew,     slew,     slew,
(fF)                    / placement   / placement   placement global    routed
================= ===== ============= ============= ========= ========= =========
0 to 1            3,681 1.49          1.04          29        31        31
1 to 2            514   1.16          1.11          47        50        49
2 to 5            666   1.14          1.11          62        65        66
5 to 10           360   1.19          1.24          95        107       113
10 to 20          282   1.17          1.26          120       135       146
20 to 50          42    1.14          1.29          106       123       135
================= ===== ============= ============= ========= ========= =========

(slews are means in ps). The totals: 1.19 times the placement's wire on the
global route and 1.20 times on the routed block. The slew misses sit at the
tail: the worst nets of the sample are flop outputs in the scatter lanes and
the ingress stations, with 8 to 14 fF on the placement estimate, 17 to 24 on
the global route and 20 to 28 routed (``u_scatter.g_slot[0].g_lane[0].lane_data[69]``:
188, 321 and 393 ps), where the router goes round the crowded lanes. At the
tail the routed slew ran up to 1.35 times the global route's (225 to 303 ps,
230 to 308 ps).

Reading: the misses that the routed block shows come from wire that the
placement estimate does not see, and the global route sees most of it. A
repair must run on the global route, before detailed routing: after it, the
ECO stage's router re-routes every region and costs as much as the route
itself (r33e).

r35: the repair on the global route's parasitics
------------------------------------------------

The stock repair of the global-route stage re-estimates each net that it
changes from the global router, and took 26 to 33 minutes for
``repair_design`` alone (r10, r08). ``flow/scripts/post_global_route.tcl``
(``POST_GLOBAL_ROUTE_TCL``) repairs instead on one SPEF of the global route's
parasitics (``estimate_parasitics -global_routing -spef_file``, one file a
corner, read into its corner), with the placement estimate for the nets that
the repair changes, as the ECO stage does with its extraction; the procedures
are shared with the ECO stage (``flow/scripts/repair_common.tcl``). Slew is
repaired to 70% of the limit (``SLEW_MARGIN`` 30 here, 20 before routing),
from the 1.35 above. New and resized cells are legalized with all others
locked, and the changed nets are routed again by the incremental global
route after a pin access for the new cells.

r35 applied the hook to r34's ``5_1_grt.odb`` in a session of its own
(``make run`` with a script that loads the stage's database and sources the
hook), 14 threads, flow of this commit. Three trials came first:

- trial 1, slew margin 20, one round, repair ahead of the incremental route:
  1,182 misses before (64 setup, 90 hold, 1,026 slew, 2 capacitance on the
  SPEF of the global route), 876 buffers on 712 nets, 59 resized, setup to
  +0.31 ps, 229 hold buffers to +5.01 ps; 31 misses on the new global route
  (16 setup, worst -4.8 ps; 1 hold, -9.2 ps; 14 slew, worst 452 ps at a scan
  input).
- trial 2, slew margin 30, two rounds: 1,978 buffers on 1,302 nets, 153
  resized, 229 hold buffers; 49 misses on the new global route (19 setup,
  worst -16.8 ps at ``u_block_sequencer.early_end[16]``; 3 hold, worst
  -9.2 ps; 27 slew). The second round's detailed placement then stopped with
  signal 11 in the global router's callback (``grt::GlobalRouter::addDirtyNet``
  from the placer's ``setOrient``), so the hook keeps one round.
- trial 3, as trial 2 with one round: the same figures, but its database had
  540 nets of two pins or more without a route guide (the repair had made them
  before the incremental route started), and the router's stage refused it
  ("Global routing failed"). The incremental route now starts before the
  repair on the global route, and the hook fails when a net is left without a
  guide (its check gives "540 nets without a route guide" on trial 3's
  database).

r35 itself, with the hook as committed (one round, the incremental route
started before the repair, slew margin 30): before, the 1,182 misses above;
``repair_design`` 1,978 buffers on 1,302 nets and 153 cells resized (33 s),
setup repair to +0.31 ps (9 buffers, 2 removed, 67 s), 229 hold buffers to
+5.01 ps (16 s), one miss left on the repair's own estimate. Legalization
held 137,471 cells and moved the 2,388 new or resized ones (7 s); 4,084 nets
changed; pin access 5 min 13 s, the incremental route 5 s (it wrote no
congestion report), and every signal net has a route guide. On the new global
route::

   grt_repair: setup violation count 24
   grt_repair: hold violation count 0
   grt_repair: slew violation count 15
   grt_repair: capacitance violation count 0
   grt_repair: 1182 misses before, 1 left on the repair's estimate, 39 on the new global route

The worst setup path is now -35.4 ps (24 endpoints, TNS -0.24 ns), into the
split clock gates of ``u_ingress.g_skid[1].u_clock_gate``: their enable runs
from ``u_ingress.capture_last`` through eleven ``BUFx4f`` that the repair
strung along the gates, and one of its wires (``wire44208``, 34.9 fF on the
global route) takes 52.8 ps. The worst slew is 330.8 ps at
``u_ingress.capture_data[463]``. Trials 1 and 2 had read better (-4.8 and
-16.8 ps) only because the nets that the repair made there had no route and
were estimated from placement. The session took 11 min 34 s.

r35's detailed route
--------------------

r35's database routed at 14 threads with the machine to itself (flow 29e3171):
the first pass left 97,069 violations in 23 min 54 s (r33f: 70,397), the
second 39,992 (r33f: 16,949), the third 38,107 (15,406) and the fourth 19,918
(1,352); the fifth stood at 17,377 at 80% after 20 min 39 s when it was
stopped, 2 h 15 min into the route, since it would not have converged inside
the session. By layer after the third pass: end-of-line keep-out 16,024 (M2
5,551, M4 6,366), shorts 8,824 (M2 3,466, M4 2,878), metal spacing 5,006, cut
spacing 2,554 (V3 1,351, V4 971). Peak 47.8 GB, up to 11 GB in swap. No
routed database was written.

The first pass stood at 39,159 at 50% against 25,424 for r34's global route
without the repair (its route of this session, stopped there) and 24,519 for
r33f. Where the repair put its cells (new and resized cells of r35 against
r34, 25 x 20 um bins, ``sta/newcells.tcl`` in the scratch folder): of 2,216
new cells (1,552 ``wire`` and 426 ``load_slew`` buffers, 229 hold buffers, 9
``rebuffer``), about 1,000 stand in six bins at x 325 to 400 um and y 80 to
120 um, where r33's first pass had one of its two crowded spots.

r35b to r35d: stronger scan flops, a second round
-------------------------------------------------

Three more sessions of the hook on r34's global route, five threads each, side
by side, with the stronger scan flops (SDFHx2 to SDFHx4) allowed to the repair:

.. list-table::
   :header-rows: 1

   * - Run
     - Slew margin, rounds
     - Buffers, resized
     - Misses on the new global route
     - Worst setup
   * - r35 (above)
     - 30, one
     - 1,978, 153
     - 39 (24 setup, 15 slew)
     - -35.4 ps
   * - r35b
     - 30, one
     - 852, 802
     - 38 (23 setup, 15 slew)
     - -31.8 ps
   * - r35c
     - 20, one
     - 346, 459
     - 25 (23 setup, 2 slew)
     - -31.8 ps
   * - r35d
     - 30, two
     - 852, 802 in the first round; 107 cells changed in the second
     - 8 (7 setup, 1 slew)
     - -23.4 ps

The second round ran without the crash of trial 2, now that the incremental
route starts before the repair. The worst setup path stays the enable of
``u_ingress.g_skid[1]``'s split clock gates in every run; the worst slew
330.8 ps at ``u_ingress.capture_data[463]``. The hook takes r35d's settings.

The router's first pass on r35c stood at 37,789 at 50% (10 threads) and on
r35d at 42,589 (14 threads), against r35's 39,159 and r34's 25,424 without
the repair, so the number of buffers is not what raised it. These
sessions loaded the stage's database and sourced the hook alone: the stage's
own ``pre_global_route.tcl`` (layer adjustments of 0.5 on M2, 0.4 on M3, 0.2
on M4 and 0.1 above, ``TNS_END_PERCENT`` 20, no last gasp) was not sourced,
so the incremental route of the changed nets and the timing repair did not
run under the stage's settings. Whether that raised the first pass has not
been tested; the hook inside the stage (``make -C flow from-grt``) is the run
that tells. The hook keeps r35d's settings for that run, whose timing on
the global route is the best of the four, though its first pass is the
highest.

r36: the hook inside the stage
------------------------------

The global-route stage of 29bbda8 (``do-5_1_grt``, 14 threads) on r34's tree
database, so the hook ran after the stage's own global route and under its
``pre_global_route.tcl``. The global route before the repair equals r34's
(the same 1,182 misses). Then::

   grt_repair: round 1, 1182 misses before, 1 left on the repair's estimate, 406 on the new global route
   grt_repair: round 2, 406 misses before, 1 left on the repair's estimate, 89 on the new global route

After the first round 15 setup and 391 slew misses, after the second 6
setup (worst -23.65 ps, TNS -0.13 ns, the enable of ``u_ingress.g_skid[1]``'s
split clock gates as in r35d) and 83 slew (worst 487.7 ps at
``u_ingress.station_data[0][633]``), no hold miss. The first round changed
2,163 cells (1,912 in r35d) and 4,645 nets, the second 394 cells and 1,113
nets. Under the stage's settings the incremental route of the changed nets
leaves far more slew misses than in the sessions of their own (406 against
38 after one round); the stage's layer adjustments sending the
changed nets round the reserved M2 to M4 tracks would explain it, but that
was not tested. The router's first pass on
this database was not run. The stage took 37 min 55 s, at 9.1 GB.
