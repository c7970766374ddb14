r31 to r33: the first detailed routes of the spread band
========================================================

r31
---

r30's global route again (the same tree database, r29's, with the trunk rule
on its 44 nets), now with no repair after global route
(``SKIP_INCREMENTAL_REPAIR`` = 1: r30's ``repair_design`` there had covered
32,000 of 140,159 nets when it was stopped), then the router to convergence
(``DETAILED_ROUTE_END_ITERATION`` = 64), eight threads. Flow f32155f.

Global route: the same as r30, to the wire (no overflow; M2 38.98%, M3 38.83%,
M4 39.90%, M5 18.61%, M6 36.66%, M7 4.17%; 2,130,359 um; pin access 13 min 57 s,
global route 8 min 1 s).

Timing on the global route's parasitics (``estimate_parasitics
-global_routing``, both corners, propagated clocks; a script of its own on
``5_1_grt.odb``)::

   worst slack max -34.55
   tns max -2740.06
   worst slack min -15.41

The worst setup endpoints are the fill unit's ``install_root`` and the block
sequencer's segment clock gates (-34.6 to -25.0 ps); the worst hold endpoints
the ingress skid entries' D and SI pins (-15.4 to -4.9 ps at FF). 1,063 pins
break the slew, capacitance or fanout limits at SS; the worst are the
``scan_out`` buffers (580 ps against 320 ps): the tree stage's restitch gives
each ``scan_out`` a BUFx2 beside the chain's last flop, up to 414 um from the
ports at the southwest corner.

Detailed route, first pass (the router's own lines)::

   Completing 10% with 0 violations.      elapsed time = 00:04:29, memory = 21001.76 (MB).
   Completing 20% with 17498 violations.  elapsed time = 00:12:04, memory = 36864.91 (MB).
   Completing 30% with 22849 violations.  elapsed time = 00:16:51, memory = 36761.17 (MB).
   Completing 50% with 40247 violations.  elapsed time = 00:32:38, memory = 39957.33 (MB).
   Completing 80% with 61500 violations.  elapsed time = 00:59:19, memory = 43872.05 (MB).
   Completing 100% with 76893 violations. elapsed time = 01:24:07, memory = 43014.91 (MB).
   [INFO DRT-0199]   Number of violations = 103168.
   [INFO DRT-0267] cpu time = 10:19:01, elapsed time = 01:24:24, memory = 42581.41 (MB), peak = 47105.03 (MB)

r13 (old floorplan) had 25,692 at 20%, 29,665 at 30% and 118,054 at the end of
its pass of 2 h 9 min. By layer (the router's table, all types):

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
1,209  50,612 612    26,043 2,115  16,991 905    2,737  262    1,421  113    148
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The largest types: end-of-line keep-out 34,833 (M2 20,619), recheck 26,275,
shorts 19,334 (M2 9,917), metal spacing 10,840. The second pass reached 10%
after 7 min 26 s with the memory at 45 GB and 5 to 10 GB in swap, about 75
minutes a pass. At that rate the route would not converge inside a session,
and the first pass had left 103,168 violations, not the few tens of thousands
at which a full route is worth running, so r31 was stopped there; its routed
database was not written.

Reading: half of the violations are on M2 and V2 and a quarter on M3 and V3,
the layers that the cells' pins are reached from, while the global route had
left M5 and M7 mostly empty: its reserve was 0.25 on M2 and M3 and 0.15 above,
so it had no reason to take wire up. The router writes no marker positions
before the end of its run, so r31 left no violation map.

r32: more of M2 to M4 in reserve
--------------------------------

r31's tree database through global route with the reserve raised on the pin
layers and lowered above: 0.6 on M2, 0.5 on M3, 0.3 on M4 and 0.1 on M5 to M7.
The router's first pass was to follow (flow f32155f with that change).

The global route's own table of derated resources::

   M2         Horizontal    2093125        725411          65.34%
   M3         Vertical      2838018       1399902          50.67%
   M4         Horizontal    2180088       1451297          33.43%
   M5         Vertical      2374912       1976545          16.77%
   M6         Horizontal    1961149       1720937          12.25%
   M7         Vertical      2096381       1850325          11.74%

It did not converge. The horizontal layers' capacity had fallen from
4.83 to 3.90 million against a demand of about 1.86 million, and the first
routing overflowed in 591 cells (3,893 wires over, nearly all horizontal).
The clock trunk's nets, with their double width and spacing, crossed some of
them, and in each such cell the global route counted 200 wires of use
(``clktrunk_0_0_net``, x = 130 to 139 um, y = 120 um, at the fifth extra
round), the same count as beside the clock gates in r29. The rounds took
about 3.5 minutes each:

===== ================ ==============
Round Cells over       Wires over
===== ================ ==============
5     591              3,893
10    266              325
15    18               18
20    3                189 (one cell of the trunk, 202 on 15)
25    1                1
===== ================ ==============

It was stopped in its 25th round of 30, 58 minutes after the stage began, for milder settings
(r33): with any overflow left at the last round the stage fails, and the
trunk's count had come back once already.

r33: a milder reserve
---------------------

r31's tree database again, with 0.5 on M2, 0.4 on M3, 0.2 on M4 and 0.1 on M5
to M7 (``flow/scripts/pre_global_route.tcl``), then the router's first pass
(``DETAILED_ROUTE_END_ITERATION`` = 0), eight threads.

Global route: no overflow after 11 extra rounds (201 cells over at the fifth,
1 at the tenth), and no cell with the 200-wire count of r32. The wire moved
up:

====== ================ ================ ========
Layer  r31 demand       r33 demand       Change
====== ================ ================ ========
M2     586,585 (39.0%)  437,689 (43.9%)  -25%
M3     819,192 (38.8%)  705,126 (43.7%)  -14%
M4     722,248 (39.9%)  740,504 (45.2%)  +3%
M5     364,784 (18.6%)  475,058 (24.0%)  +30%
M6     555,505 (36.7%)  679,555 (39.5%)  +22%
M7     67,640 (4.2%)    115,906 (6.3%)   +71%
====== ================ ================ ========

The percentages are of each run's own derated capacity. Wire length
2,164,357 um against 2,130,359 (+1.6%).

Timing on the global route's parasitics, the same script as r31::

   worst slack max -39.10
   tns max -3052.80
   worst slack min -20.07

Setup is 4.6 ps worse than r31 (the block sequencer's segment registers and
the handle cache's valid bits now lead), hold 4.7 ps worse (the same ingress
skid entries), and 1,649 pins break the electrical limits against 1,063: the
extra vias and the longer wire. None of it is repaired at this stage; the
repair is the ECO stage's, on the routed block.

The router's first pass (flow f32155f with the reserve of c578fcd)::

   Completing 10% with 0 violations.      elapsed time = 00:03:27, memory = 21011.62 (MB).
   Completing 20% with 11384 violations.  elapsed time = 00:08:26, memory = 36903.18 (MB).
   Completing 30% with 14382 violations.  elapsed time = 00:12:06, memory = 36873.21 (MB).
   Completing 50% with 24925 violations.  elapsed time = 00:22:16, memory = 40561.95 (MB).
   Completing 80% with 37248 violations.  elapsed time = 00:40:21, memory = 43734.54 (MB).
   Completing 100% with 46044 violations. elapsed time = 00:55:41, memory = 45954.95 (MB).
   [INFO DRT-0199]   Number of violations = 71308.
   [INFO DRT-0267] cpu time = 06:55:37, elapsed time = 00:55:54, memory = 44400.91 (MB), peak = 47755.55 (MB)

71,308 violations against r31's 103,168 (-31%), in 56 minutes against 84;
the stage took 1 h 12 min with its pin access, at 47.8 GB. By layer:

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
1,138  34,097 218    16,923 1,288  11,676 720    2,771  291    1,814  144    227
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

(V1 1.) M2 fell by a third (50,612 to 34,097) and M3 by 35%; M5 to M7 rose
from 4,306 to 4,812. End-of-line keep-out 20,886, recheck 25,264, shorts
10,038, metal spacing 7,762. The routed wire is 1,835,700 um (r31
1,824,771), with 1,978,726 vias (r31 2,053,202).

Where they are (``scripts/flow/drc_map.py`` on ``5_route_drc.rpt``, which
holds 45,158 of the markers, at most 10,000 a type; hundreds per 25 x 20 um
bin, '.' under 50)::

    180   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .
    160   .   1   1   2   3   2   3   5   7  12  11   3   3   3   3   1   1   1   .
    140   1   6   4   4   4   4   7  13  13  14   7   6   6   5   4   2   3   1   .
    120   .   4   6   4   3   4   7   9   9   4   6   7   3   5   8   7   4   2   .
    100   2   4   4   3   2   4   8  10   8   6   7   5   4   6   9  12   5   2   .
     80   2   2   1   2   3   3   6   7   6   2   2   1   2   6   7  14   5   1   .
     60   .   .   1   .   .   .   .   1   .   1   .   .   .   .   1   .   1   .   .
     40   1   .   1   .   .   1   .   1   .   .   .   .   1   .   1   .   .   .   .
     20   .   .   1   .   .   1   .   1   .   1   .   .   .   .   .   .   .   .   .
      0   .   .   1   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .   .

The macro band (y under 60 um) is nearly clean. The markers gather in two
places: x = 175 to 250 um in the band's north half (y = 140 to 180 um, up to
1,400 a bin, where the fill unit's registers are the most numerous named
cells)
and x = 350 to 400 um, y = 80 to 120 um (1,400, the scatter unit). Cell area
per bin (a script of its own on ``5_1_grt.odb``) is 60 to 78% in the band's
rows and 83% in the scatter bin, with 20 to 27 cell pins per um2; the
northern bins with the most markers hold 52 to 74% and 16 to 23 pins per
um2, while the bin at x = 325 um, y = 140 um holds 77% and 23 pins per um2
with 500 markers, so local density alone does not explain them.

Verdict: better, but not the few tens of thousands at which a full route is
worth the session (r31's second pass ran about 75 minutes). The routed
database (``5_2_route.odb``) is kept for the next step. Next: read the two
hot spots on the database (which nets and layers, and what lies along the
north edge there), and judge each change again on the first pass.

r33c: the router again on r33's own routing (stopped)
----------------------------------------------------

The router reads the wires of a routed database and can start again on them.
On asap7 ``gcd`` (a first pass of 73 violations written to a database and
read in a new session) this took the count to 49 at once, left it there in
the three passes that re-route every net, and cleared it in the following
passes that work only where violations are. On r33's ``5_2_route.odb``, at
12 threads (a script of its own, the flow's router arguments):

- Without the router's pin access (``-no_pin_access``, the database already
  holds its access points), two pins at once had no access point::

     [ERROR DRT-1231] Pin u_csr.count\[0\]\[53\]$_SDFF_PN0_/SI does not have access point
     [ERROR DRT-1231] Pin u_walk_engine.u_block_sequencer.entry\[7472\]$_DFF_P_/SI does not have access point

  It was stopped there.
- With pin access (10 min 7 s), the first pass re-routed every region
  (10% after 2 min 23 s at 27.4 GB, about as fast as r33's own first pass),
  and three more pins lost their access point on the way. The command
  failed at the end of its first group of regions::

     Error: cont.tcl, 12 DRT-1231
     Elapsed (wall clock) time (h:mm:ss or m:ss): 17:52.72
     Maximum resident set size (kbytes): 48942480

The pins are register inputs of the configuration counters, the block
sequencer, the fill unit and an ingress skid entry; why they lost their
access points was not read on the database. A second session gains nothing over one long
run: its first passes re-route everything again, and it needs those nets'
wires removed first. The route is therefore run to the end in one session
(r33f).

r33f: r33's global route routed to the end
------------------------------------------

r33's ``5_1_grt.odb`` in one router run to convergence (``-droute_end_iter
64``, the flow's other router arguments), at 14 threads with the machine to
itself, a script of its own. Before the router started, the trunk's
double-width rule on its 44 nets was replaced by double spacing at the
layers' minimum widths (now the flow's rule, 51732fa), since the double
widths are in none of the kit's width tables and r33's first pass had left
925 'Rect Only' markers, 751 of them on the trunk.

The router's own counts after each pass::

   pass    0      1      2      3     4    5    6    7    8    9    10 ... 16 ... 60
   count   70397  16949  15406  1352  252  152  81   35   27   27   15 ... 1  ... 1
   time    39:50  47:12  30:22  17:10 4:10 2:34 2:11 2:35 2:51 1:57 1:04    (s)   0:11

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1833353 um.
   Total number of vias = 1968211.
   [INFO DRT-0267] cpu time = 29:07:57, elapsed time = 02:43:24, memory = 38872.96 (MB), peak = 47747.36 (MB)

Pin access took 7 min 57 s and track assignment 1 min. The first pass
(70,397 violations, no 'Rect Only' among them) took 40 minutes at 14 threads
against r33's 56 at 8; the three passes that re-route every region took
1 h 57 min, and the 58 that work only where violations are 38 min. Memory
stayed at 39 to 47 GB from the first pass on, with up to 16 GB in swap
during the second pass; the run's peak resident size was 48.9 GB.

One violation is left, from the 17th pass on::

   violation type: Metal Spacing
   	srcs: inst:u_walk_engine.u_handle_cache.u_way_0.u_sram net:u_walk_engine.u_handle_cache.u_way_1.rdata\[0\]
   	bbox = (21.0290, 43.1040) - (21.0530, 43.1520) on Layer M4

a wire of the second cache way's read data beside the first way's macro on
M4, at the macro's pin edge. The routed database is kept in the scratch
folder; it carries r29's tree (the flow's tree of 901f43f is not in it), so
it is not a build product of main.

Reading: the route converges inside a session. The first-pass count that
the earlier records took as too high fell to 1,352 in four passes, and the
passes that follow each take minutes. The cost is the three full passes
(2 h 37 min with the first) and memory at the machine's limit, so the
route stage needs the machine alone and more threads than the other
stages.

r33f's routed block, before any ECO
-----------------------------------

The flow's fill, final report and GDS steps (ORFS ``do-5_3_fillcell``,
``do-finish``, ``do-gds``) ran on r33f's database with r33's flow, and
``make routed_image`` drew the GDS (``doc/routed.png``). The final report's
OpenRCX extraction, read into both corners with the flow's SDC and
propagated clocks (a script of its own on ``6_final.odb`` and
``6_final.spef``; one extraction for both corners, so the fast corner's
wire is the same as the slow corner's)::

   worst slack max -49.44
   tns max -5965.93
   worst slack min -17.59
   tns min -417.25

The worst setup endpoint is a segment register of the block sequencer
(``g_segment[2].segment_q[1]``); r33's global-route estimate read -39.1 ps
and -3.05 ns. 4,294 pins break the slew limit and 8 the capacitance limit;
the worst are six ``scan_out`` buffers (741 ps against 320 ps at
``scan_out_buffer_10``), then inputs of the ingress stations and the
scatter's lane registers (490 to 548 ps). None of it has been repaired: the
flow leaves that to its ECO stage on the routed database, which has not
been run on this block. The flow's own drop analysis in the final report
(its default feed points, not the sign-off's) read 6.14% on VDD and 3.58%
on VSS. Of the sign-off, only its routing, drc and lvs checks were run on
this database (below); its timing, clock and drop checks were not.

r33e: the ECO stage on r33f's database (stopped in its route)
------------------------------------------------------------

The flow's ECO stage (``make do-eco`` with the flow of 343b158, 8 threads) on
a copy of r33f's routed database. Its own figures before the first round,
on the routed block's extraction read at both corners::

   eco: setup violation count 395
   eco: hold violation count 104
   eco: slew violation count 4294
   eco: capacitance violation count 6
   eco: fanout violation count 0

Extraction took 2 minutes. The repair then worked to the flow's margins
(80% of the slew and capacitance limits, 5 ps of hold): ``repair_design``
resized 159 cells and inserted 1,666 buffers on 1,417 nets (42 s), setup
repair ended at +0.060 ps (309 endpoints, 107 s), and hold repair at
+5.011 ps with 309 hold buffers (30 s)::

   eco: round 1, 197 misses left by the repair on its own estimate
   eco: 136974 cells held in place
   eco: 2278 cells new, resized or moved; 4275 nets changed, 2231 of them still had wires, 9 s

Legalization of the new and resized cells took 10 s with every other cell
locked. The incremental global route with its pin access followed, and then
the router, whose first passes re-route every region (r33c). The
incremental global route's pin access took 12 min 13 s and its end 8 s; the
router's own pin access and track assignment followed, and its first pass
stood at 30% with 24,541 violations after 9 min 37 s at 41.7 GB::

   Completing 20% with 16341 violations.
   elapsed time = 00:06:37, memory = 41676.13 (MB).
   Completing 30% with 24541 violations.
   elapsed time = 00:09:37, memory = 41747.07 (MB).

It was stopped there, since the route of the changed block takes about as
long as r33f's (three passes over every region) and did not fit the
session. The repair's figures above are on its own estimate; the routed
result of the ECO has not been seen.

Sign-off layout checks on r33f's GDS
------------------------------------

``signoff run signoff/rx_dte.toml --only routing,drc,lvs -j 4`` on a copy of
main at 343b158 whose results folder is r33f's (the other checks were not
run)::

   FAIL  lvs          7 of 8 items passed, 374 s
           fail pending/shorts: nothing fails under the pending row rx_dte:lvs:shorts: remove the row
   FAIL  routing      5 of 7 items passed, 2743 s
           fail pending/shorts: nothing fails under the pending row rx_dte:routing:shorts: remove the row
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_walk_engine.u_handle_cache.u_way_0.u_sram and u_walk_engine.u_handle_cache.u_way_1.rdata[0] at 21.041 43.128 um
   FAIL  drc          3 of 4 items passed, 3698 s
           fail pending/rule/*: nothing fails under the pending row rx_dte:drc:rule/*: remove the row
           note: the deck ran on 175 of the die's 874 windows; --seed draws others
           note: 165077 markers lie in 18 rules that stock blocks break too, and are not judged

So the GDS of the converged route has no short and no open, no judged DRC
marker on the windows drawn, and one routing-rule marker, the router's last
violation. The pending rows name r13's figures, since r13 is still the
flow's routed build on record; they now give r33f's beside them.
