r22 to r27: the macro band spread over the fixed core
======================================================

The band of 16 SRAMs was laid out for a 377 um core. In the real core of
449 um the flow capped the seven pair channels at 15 um and gave the rest to a
west column of 91.5 um. The placer filled the channels with 21,906 cells, and
the global route of r12 and r19 stopped in its first routing on GRT-0229 in
the channel between the two payload SRAMs of lane group 0::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (477, 69) usage=3414 limit=3400

Partial blockages over the channels had failed in global placement (r20,
GPL-0304) and in legalization (r21, DPL-0034).

Changes
-------

- The outline is fixed at the die of RTL freeze, 451.284 x 181.714 um, with
  the core at 1.026, 1.080 to 450.252, 180.630 um (``DIE_AREA`` and
  ``CORE_AREA`` in ``flow/config.mk``).
- The band runs over the whole core width: west column 20.003 um, seven pair
  channels of 25.489 um each (``flow/scripts/band.tcl``).
- ``flow/scripts/tapcell.tcl`` removes the rows of every pair channel except
  a strip of 4.968 um down its middle, for the hold buffers of the SRAM
  inputs, before the taps go in (4,368 row pieces cut). The placer and the
  legalizer keep off sites without a row, and the port regions are left as
  they were.
- The placement density is the placer's lower bound plus a quarter of the
  room above it (``PLACE_DENSITY_LB_ADDON`` = 0.25), in place of a fixed
  0.62: the lower bound is 0.59 with the channels closed, and the density
  0.70.
- The floorplan check judges the fixed outline, the west column at 20 um
  within 0.5 um, channels of 22 to 30 um and the blocked channel parts (no row
  and no cell inside), and each fails on its broken input.

Runs
----

All runs are the r19 synthesis of 2fffe54's RTL (132,397 cells), placed with
``do-floorplan do-place`` in a build folder of its own. WNS and TNS are at
SS, ideal clocks, from ``make -C flow report`` on the detailed placement, with
no timing repair.

====== ================================================ ============ ========= ==========
Run    Flow                                              WNS (ps)     TNS (ns)  Violating
====== ================================================ ============ ========= ==========
r19    old band (15 um channels, west column 91.5 um)   -23.5        -0.10     16
r22    spread band, channels without rows               -188.3       -1.52     50
r23    r22, timing weights later, fill unit region      DPL-0036 on one cell
r24    r23, a region for every bus station              GPL-0307, diverged
r25    r22, timing weights later                        -121.9       -0.68     13
r26    r25, resident table region, stations moved       -27.4        -0.56     73
====== ================================================ ============ ========= ==========

r22. The floorplan check passed 18 of 18 items and every broken input failed
as expected; the placement gate passed in all three modes. The worst paths
ran from the fill unit's ``list`` register to its state machine (-188.3 ps,
22 stages), because the placer had put the 256-entry resident table, 2,304
cells that only the fill unit reads, at x = 317 to 378 um, 250 um east of the
state machine at x = 108 um (r19: x = 60 to 111 um). The ingress continuation
compare (-26.8 ps) and the write master's queue-head select (-32.9 ps) came
next. After the tree (old clock hooks, four threads) setup repair reached
+0.3 ps and hold +5.0 ps with 1,713 hold buffers, and our clock check read
522.9 ps insertion and 136.9 ps skew at SS, 347.4 and 84.8 ps at FF.

r22's global route did not stop on GRT-0229. It removed its overflow in the
extra iterations and ended with none on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1508151        621676           41.22%             0 /  0 /  0
   M3             2109950        902504           42.77%             0 /  0 /  0
   M4             1810028        731038           40.39%             0 /  0 /  0
   M5             1959922        342624           17.48%             0 /  0 /  0
   M6             1494404        400982           26.83%             0 /  0 /  0
   M7             1730267         40679            2.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2087792 um

Pin access took 2,501 s of it at four threads on a loaded machine.

The placer starts its Nesterov iterations at an overflow of about 0.25 here,
so both of its stock timing reweights fell on the first iterations, before
the cells had spread. r23 to r26 set the reweights at overflows of 0.20, 0.16
and 0.13 (``GLOBAL_PLACEMENT_ARGS``).

r23 also gave the whole fill unit a region of 177 x 37 um above the walker
levels. Its resized placement read -50.4 ps and -0.10 ns, but the legalizer
must move every other cell out of a region, and one register of walk level 2
found no site within its reach::

   [INFO DPL-0035]  u_walk_engine.g_level\[2\].u_walk_level.entries_q\[58\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

r24 added a region for each station of the bus plan, ten in all, and global
placement diverged::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

r25 kept only the later reweights. The fill unit paths stayed worst
(-121.9 ps), since the table again drifted east.

r26 gives the resident table alone a box of 50 x 27 um above the middle of the
walker levels, below the read master's pins, at about two thirds density, and
moves each station's registers into 20 um around its planned x after global
placement (``flow/scripts/stations.tcl``), keeping their order and rows. The
fill unit paths left the worst list; 66 of the 73 violating endpoints are the
block sequencer's (build stage to ``at``, -27.4 ps), with the ingress
continuation compare (-8.1 ps) and walk level 0 (-13.1 ps) beside them.

r27 is r26 with the strengthened grid and the clock tree built from its
stage delays, from the floorplan on: placed at -27.4 ps and -0.56 ns (the
grid left the placement unchanged), 18 of 18 floorplan items, 13 of 20 bus
plan items (the four layer items wait for routed wire). After the tree and
its repair: setup +0.17 ps, hold +5.0 ps with 1,473 hold buffers, and our
clock check read 419.1 ps and 71.1 ps at SS, 293.5 and 58.3 ps at FF. Its
global route went into the extra iterations with overflow around the
resident table's box and the node-fill stations moved beside it (x = 151 to
156 um, y = 157 to 177 um) and around the window registers at x = 400 um::

   violation type: Horizontal congestion
   	comment: capacity:20 usage:21 overflow:1
   	bbox = (151.6200, 164.1600) - (152.1900, 164.7300) on Layer -

The congestion report shrank from 652 kB after five extra iterations to
211 kB after fifteen (r22: 589 bytes after fifteen), each iteration taking
about three minutes.

r28 is r27 with ``synth_names.tcl`` at the canonicalize step, so that the
flops keep the RTL's element names for the sign-off's rtl check. As on the
old floorplan (r12, -134.6 ps), that synthesis places far worse: -135.9 ps
and -2.28 ns at 111 endpoints, in walk levels 0 to 2 and the block
sequencer. The flow keeps the stock naming, and the rtl check stays open.

r29 keeps the node-fill stations where the placer puts them and moves the
payload and write-data stations into 40 um around their x (commit a5cd60b):
placed at -26.6 ps and -0.45 ns, 58 endpoints, 53 of them in the block
sequencer. After the tree: setup +0.08 ps, hold +5.0 ps with 1,570 hold
buffers; our clock check read 425.2 ps and 77.6 ps at SS, 294.3 and 59.5 ps at
FF. Its global route shrank the overflow like r22's, but after thirty extra
iterations a few cells beside clock gates still held about 200 wires each::

   violation type: Horizontal congestion
   	comment: capacity:13 usage:200 overflow:187
   	bbox = (251.3700, 141.9300) - (251.9400, 142.5000) on Layer -

Each such cell held a single net, ``clktrunk_gate_4_31_net`` and the like:
the nets from the gate taps to the clock gates, which carried the trunk's
double-width rule and, with every clock net that drives no register pin,
were held to M6 and M7 by ``set_routing_layers -clock``. The router then
began to drop the rule net by net (GRT-0273) and was stopped by hand.

r30 routes r29's tree database again with the rule on the 44 nets of the
trunk itself (pin, root, branches and taps) and no layer range for clock
nets (commit 036b475). Its global route ends without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1504941        586585           38.98%             0 /  0 /  0
   M3             2109950        819192           38.83%             0 /  0 /  0
   M4             1810028        722248           39.90%             0 /  0 /  0
   M5             1959922        364784           18.61%             0 /  0 /  0
   M6             1515353        555505           36.66%             0 /  0 /  0
   M7             1623145         67640            4.17%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2130359 um

Pin access took 844 s and the routing 482 s, at eight threads. The tree of
r30 was built with the rule on all 305 trunk and gate nets during its
estimate; with the hook of 036b475 the tree stage applies it to the 44 only.
The repair after r30's global route and its timing were not read: the
session ended first. No run of this floorplan has been detail-routed.
