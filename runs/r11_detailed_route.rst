r11: the first pass of detailed routing on r10's global route
==============================================================

r10's global-route database (the frozen RTL, flow at 72424fa) was routed
again with ``make -C flow from-route``, eight threads, with the route-stage
settings of commit 1bdb1b5: ``DETAILED_ROUTE_END_ITERATION = 1`` and
``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, meant to stop the router after its
first pass. A 24 GB swap file was added for the run. The sign-off and our own
checks were set to start on its GDS. For most of the first pass the CI run of
1bdb1b5 ran beside it (placement at eight threads), so its times are longer
than r10's.

First pass
----------

Pin access took 11 minutes (8 in r10), with planar access to all 3,343 macro
access points again. The first pass ended after 2 h 32 min::

   Completing 100% with 96678 violations.
   elapsed time = 02:31:52, memory = 46433.55 (MB).
   [INFO DRT-0199]   Number of violations = 118054.
   [INFO DRT-0267] cpu time = 19:24:49, elapsed time = 02:32:07, memory = 45402.75 (MB), peak = 47766.67 (MB)

The router's table of violations by type and layer::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      2      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0   2313      0   1604      0    287      0    120      0
   EOL                  0      0   4267      0   1623      0   1215      0    158      0     90      0     37
   Metal Spacing     1056      0   3227      0   8503      0   6283      0   2615      0   1303      0    128
   NS Metal             0      0      2      0      0      0     12      0      0      0      2      0      1
   Recheck             70      0  10311      0   7442      0   2603      0    765      0    171      0     14
   Rect Only            0      0    887      0    860      0   2680      0   1985      0     68      0      0
   Short                0      1   9517    516   4372    119   3656    170   1157     64    703     25     28
   eolKeepOut           0      0  21602      0   5477      0   6469      0    960      0    398      0    114

By layer: M2 49,814, M3 28,279, M4 22,919, M5 7,640, M6 2,735, M7 322, and
the vias 5,219. By type: end-of-line keep-out 35,020, metal spacing 23,115,
rechecks 21,376, shorts 20,328. So 85% of them sit on M2 to M4, where the
cells' pins are reached, and they are spread over the pin-access layers
rather than held in one channel. The router wrote no violation report for
this pass, so there is no map of where they lie.

Memory: 5.4 GB after track assignment, 23 GB at 10% of the pass (no
violations counted yet), 38 GB at 20%, and 47.8 GB at its peak, with up to
12 GB in swap.

The bound did not stop the router
---------------------------------

With ``-droute_end_iter 1`` on its command line, the router went on::

   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 118054 violations.
       elapsed time = 00:24:53, memory = 47229.73 (MB).

So the bound of 1 lets the first optimization pass run after the first
route. That pass would have taken about four more hours at this rate, past
the end of the session, so the run was stopped by hand. Again no routed
database or GDS exists, and the sign-off and our own checks on a routed
block did not start.

Diagnosis and next steps
------------------------

- 118,054 violations after the first pass of 158,684 instances (taps
  included), 85% on M2 to M4, point at pin-access crowding over the whole
  logic band more than at one channel. The global route had no overflow with
  0.25 of each track kept in reserve on M2 and M3 and 0.15 on M4 to M7, so it
  packed the lower layers more densely than the router could wire. The cell
  count (150,000 against the plan's 50,000) sets most of that density.
- What to try next, each judged at global route and from the router's first
  pass: more reserve on M2 and M3 in the global route, and the router's
  violation report after the first pass, to see where they lie.

A bound that stops after one pass
---------------------------------

The platform's small example design (gcd) was taken to detailed routing in a
scratch folder with ``DETAILED_ROUTE_END_ITERATION=0``. The router ran its
first pass only, ended with 63 violations, wrote its violation report
(63 entries) and the routed database, and the flow went on to fill::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 63.

The flow now sets 0 (``flow/config.mk``); no run of this block has used it
yet.
