r37: the whole flow from synthesis, with the handle-cache gap, and the held ECO route
=====================================================================================

r37 is the first block of the current flow built from synthesis to GDS in
one folder: commit d7f92c4 through detailed routing, then the ECO stage, fill,
path-end mend and GDS of a later commit (named below). It carries three
changes against r36, each aimed at one of r36's misses:

- The two handle-cache SRAMs stand 1 um apart (``::band_column_gap`` in
  ``flow/scripts/band.tcl``; way 1 at y 44.112 um against way 0's top edge
  at 43.104 um). Abutted, way 1's ``rd_out[0]`` pin lay 48 nm above the
  shared edge, and the router's one violation in r33f and r36 was the M4
  spacing between that pin's wire and way 0. The floorplan check now asks
  for the gap (one track of tolerance).
- The flow's SDC asks 30 ps more of input hold than the sign-off does
  (``input_min`` in ``constraints/rx_dte.sdc``, flow mode only; scan_en and
  test_mode keep 0). On r36 the s_axis captures read +1.9 ps at FF after the
  global route's repair and -22.1 ps in the sign-off, routed and extracted,
  because the routed clock reaches those registers later against the
  reference register's mean arrival than the estimate did.
- Each scan_in port gets a buffer of its own after the restitch
  (``flow/scripts/scan_restitch.tcl``). The restitch drops the placement
  stage's port buffers with the old links, and on r36 ``scan_in[15]`` met its
  first flop directly (the sign-off's port_buffers item). On r34's placement
  the new code buffered scan_in[0], [1], [3] and [15]; the others already
  drive one buffer each.

Routed rounds of the ECO stage: r36q
------------------------------------

r36q took r36p's ECO result (fillers removed) as its routed database and
ran the ECO stage of a456dc6 with one routed round (8 threads): the in-place
round found nothing left to swap (hold 21, slew 279); the round's repair
inserted 196 buffers in 292 nets, resized 81 cells and inserted 121 hold
buffers (123 endpoints under the 5 ps margin); 398 cells new, resized or
moved and 952 nets changed. Its ``pin_access`` took 12 min 7 s and the
router's own pin access 12 min 58 s; then the router assigned tracks to
every net (801,878 vertical and 644,467 horizontal wires) and re-routed
every region from the guides: 12,699 violations at 20% of its first pass,
16,712 at 40% after 16 min 37 s, at up to 41.2 GB. It was stopped there, as
a full route would not fit beside r37. The router has no incremental mode on
a routed block.

Held nets (c65084a)
-------------------

``flow/scripts/eco_held.tcl`` holds every routed signal net that a round
did not change as special wiring built from its own shapes (segments and
vias from ``dbWirePathItr``; the router's patches, which that iterator
leaves out, from the decoder and the wire's raw opcodes), takes its pins
and guides off it (the router otherwise stops on DRT-0300 and DRT-0218) and
detaches its wire. After the route each held net loses the special wiring
and gets its pins, guides and own wire back. Held nets that the router's
markers name lose their wires and are routed again with the changed ones,
up to twice. On gcd's routed block with one buffer added by hand: 392 nets
held (5,335 shapes; the 525 patches read from the raw opcodes of
the ECO result's wires are the 525 ``RECT`` of its DEF's nets, each on the
same layer and in the same place), the two changed nets routed with no violation, and every other net's
DEF routing identical to the routed block's (pins aside, whose order in the
DEF follows the reconnection).

Path ends in the GDS: r36m
--------------------------

The 9 places on M2 that r36p's lvs and drc kept (gds/wires) were not the
DEF writer's: the raw DEF of r36p's database holds each as a two-point path
of its own, for example ``( 412101 115677 0 ) ( 412110 * )`` on
``_014086_``, and the path-end mend of 2f6643d dropped its first point as an
end stub, which left a path of one point that draws no metal. All 85 of that
mend's changes on r36p's DEF were of this kind: with the router's patches
kept, the DEF writer leaves none of the end stubs inside longer paths that
r36's patchless DEF had. The mend now leaves a path of two points as it is
(each rule asks for a third point). r36m is r36p's database with a GDS
written from the DEF mended by a first form of this fix (f687a4d), which
rewrote each such path with explicit extensions, ``( 412101 115677 0 )
( 412119 115677 0 )``: the sign-off's lvs (4 min) and drc (3 cores, 47 min)
each find no gds/wires place, and the two pending rows go. KLayout draws
that form and the untouched path alike (three such stubs put into gcd's
DEF, compared layer by layer), and the final form changes nothing in r36p's
DEF. Nothing else of r36p changed.

r37 through detailed routing
----------------------------

Synthesis to the repaired global route took 1 h 48 min (beside r36q, the
sign-off's drc on r36m and a CI run): yosys 4 min, global placement 12 min,
the tree stage 9 min 53 s (its hold repair left -14.4 ps on the flow's
estimate at ``u_write_master.data_count[1]``, a write-master input path
whose setup budget leaves no room for the extra 30 ps; RSZ-0064), and the
global route 1 h 8 min with no overflow (M2 to M7 at 44.3, 43.3, 45.7, 24.4,
39.7 and 6.6%). Its repair read 53 setup, 173 hold and 1,616 slew misses
before, 1,116 misses after the first round and 424 after the second (1
setup, 15 hold, 407 slew), against r36's 89.

Detailed routing at 14 threads, the machine to itself but for a CI run at
its start: 76,570 violations after the first pass (r36 74,175), then 21,748,
19,939, 3,228, 1,333, 1,028, 799, 697, 605, 442, 263, 163, 93, 35, 35, 33,
33, 33, 22, 13, 12, 12 and 3 from the 23rd pass on, at a peak of 47.6 GB.
The handle-cache violation of r33f and r36 is gone. The three left are on
M3 and M4 at x 201.26 um, y 153.6 to 160.1 um, each between a signal net
and a VDD strap (two metal spacings, ``_047759_`` and ``net36288``, and a
short, ``net36526``). The route converged more slowly than r36's (24
violations after the tenth pass there, 442 here): 2 from the 36th pass and
none after the 46th. It ended with no violation after 4 h 14 min 53 s at
a peak of 48.8 GB (r36: 2 h 14 min; the CI runs beside it took some of the
machine), so r37's ``5_2_route.odb`` is the first routed database of the
flow with no router violation. Its ECO stage with the held round, finish,
GDS and sign-off did not fit this session and were not run.
