r36: the current flow routed to the end, the in-place ECO, and sign-off
=====================================================================

r36 is the first routed block of the current flow: the RTL 2fffe54, r29's
placement (flow a5cd60b), the tree stage of 51732fa (h_clock4, as r34), and
then the global route with the repair inside the stage (29bbda8,
``runs/r35_grt_repair.rst``, r36), the detailed route of main at that
commit, the ECO stage of baa7f47 (its in-place round only) and the finish
and GDS steps of baa7f47 (``make -C flow from-eco`` with ``WORK_HOME`` on
r36's folder). The flow files up to the global route are the same in
29bbda8 and baa7f47 but for ``repair_common.tcl``, where baa7f47 adds the
in-place round's procedures beside the unchanged ones that the global
route's hook calls.

The router's first pass
-----------------------

The router's first pass was watched at each tenth of the die, as in r34 and
r35 (14 threads each, machine alone), to see whether the repair inside the
stage raises the router's count as the sessions of their own had done:

=========== ========== ========== ========== ========== ==========
Pass 1 at   r34, no    r35, hook  r35c       r35d       r36, hook
            repair     alone      alone      alone      in stage
=========== ========== ========== ========== ========== ==========
20%         11,882     15,911     14,488     16,991     12,142
30%         14,832     23,744     23,170     26,749     15,190
50%         25,424     39,159     37,789     42,589     (not read)
end                    97,069                           74,175
=========== ========== ========== ========== ========== ==========

Inside the stage the repaired global route leaves the router about as many
violations as r34's without any repair. The sessions of their own (r35 to
r35d) had loaded the stage's database and sourced the hook alone, without
the stage's ``pre_global_route.tcl``; so the incremental route of the
changed nets ran there without the layer adjustments that keep half of M2
and 40% of M3 in reserve, which explains both their higher router counts
and their lower slew counts (the re-routed nets took the short way over the
pin layers). That reading rests on this one comparison; no run changed the
adjustments alone.

Detailed route
--------------

The probe was not stopped but left to run as the routing stage itself
(``do-5_2_route``, 14 threads, ``DETAILED_ROUTE_END_ITERATION`` 64). It took
2 h 14 min 36 s (pin access 9 min, the first pass 32 min) at a peak of
47.8 GB, with up to 6 GB in swap during the first pass. The router's counts
after each pass::

   74175 18114 17786 2274 711 341 205 178 129 24 8 7 7 2 2 2 1 (then 1 to the 64th)

against r33f's 70,397, 16,949, 15,406 and 1,352 after its first four. The
one violation left is the one that r33f also kept, M4 metal spacing between
``u_walk_engine.u_handle_cache.u_way_0.u_sram`` and the wire of
``u_way_1.rdata[0]`` at (21.029, 43.104) to (21.053, 43.152) um. Its cause
is in the floorplan: the handle cache's two SRAMs are stacked with no gap
(way 0 from y = 1.104 to 43.104 um, way 1 from 43.104 to 85.104 um, both at
x = 21.029 um), and way 1's ``rd_out[0]`` pin lies 48 nm above the shared
edge, so the wire that leaves it is closer than M4's spacing to way 0's
obstruction. A gap between the two macros (or a first pin further from the
macro's edge) would remove it; either changes the floorplan and needs a new
run from placement, which did not fit this session. Wire: 1,847,166 um, M2
223,039, M3 427,256, M4 455,435, M5 274,778, M6 390,106, M7 76,550 um.

ECO stage: the in-place round
-----------------------------

The ECO stage of baa7f47 (14 threads, 13 min 38 s, 8.1 GB) extracted the
routed wires with OpenRCX (81 s) and read them into both corners. Its own
figures before the round, with the flow's SDC::

   eco: setup violation count 122
   eco: hold violation count 21
   eco: slew violation count 415

worst setup -55.6 ps at SS (TNS -1.57 ns) at
``u_walk_engine.u_fill_unit.check_child_total[2][4]``, then the enables of
``u_ingress.g_skid[1]``'s split clock gates (-39.9 ps); worst hold -18.6 ps
at FF at ``u_ingress.capture_data[144]``; worst slew 522.3 ps. So the
routed block reads about 32 ps worse in setup than the global route's
estimate after the repair (-23.65 ps, r36's global route), and 279 more slew
misses.

The in-place round swapped the data cells of every path under 0 ps of setup
slack at SS to SLVT (322 cells in its first pass, none in the second), then
45 drivers of pins over the slew limit, and took one swap back for hold::

   eco: in-place round, 366 cells changed flavour (322 swaps for setup, 45 for slew, 1 taken back for hold)
   eco: setup violation count 0
   eco: hold violation count 21
   eco: slew violation count 279

Worst setup after it +0.69 ps at SS (``u_walk_engine.u_block_sequencer.entry[979]``),
TNS 0; hold unchanged (-18.6 ps at FF at ``u_ingress.capture_data[144]``,
20 more of the ingress capture registers, and -2.9 ps at SS on the scan
input of ``u_csr.config_hold[12]``); slew misses 279. No routed round ran
(``ECO_ROUTED_ROUNDS`` = 0): the hold misses need delay cells, and so a
route. The finish stage then took 9 min 25 s; its own drop analysis (with
the flow's default feed points, not the sign-off's) read 42.6 mV worst on
VDD and 20.9 mV on VSS, at 254 mW.

Path ends in the GDS
--------------------

The first GDS of r36 lost metal against the database at 33 places on M2
(the sign-off's lvs, item gds/wires; 38 warnings of KLayout's DEF reader,
"Joining path ... short-edged begin or end segments"). At each, the router
had ended a run on a stub of 3 nm with an extension of 0, for example
``( 180690 * ) ( 180693 * 0 )`` at the pin of a scan flop on
``net47155``: the database extends the segment before the stub by half a
width, to 180.699 um, while the DEF path, and so the GDS, ends at 180.693
um (found by reading the database's wire with ``dbWireDecoder`` and the GDS
with KLayout at that point; the flop's own M2 lies over those 6 nm in the
GDS, but the net's wire does not reach them). ``scripts/flow/def_path_ends.py`` (2f6643d)
now mends the DEF before the GDS is written: it drops such end stubs, and
writes the database's extension past a via or a zero-extension point as a
path of its own. On r36's DEF it mended 81 path ends, all on M2; KLayout
then warned 5 times, and the sign-off's lvs on the new GDS (r36g, lvs
alone) read 9 misses on M2 instead of 33. The 9 left are pins where the
database holds one more point after the pin (``POINT_EXT`` after the
``ITERM``, 3 nm on) that OpenROAD's DEF writer leaves out, so the DEF alone
cannot mend them; a mend in the database before the DEF is written would.

Own checks on the routed block
------------------------------

Run from a checkout of baa7f47 whose ``build/flow/results`` points at r36
(the first GDS; the checks below read the database, not the GDS):

- Floorplan and scan check on the routed database: 18 of 18 pass (outline,
  51.23% start utilization, channels, halos, pins on their sides, macro
  pins on their tracks, signals on M2 to M7, 16 chains of 2,501 or 2,502
  flops and 180 on ``pclk``).
- Clock tree, extracted, every sink: at SS 431.4 ps of insertion (limit
  350; SRAM clock pins 377.7 to 413.1 ps) and 71.1 ps of skew (limit 80);
  at FF 318.4 ps and 60.2 ps, both within. ``pclk``: 181.6 ps and 18.5 ps at
  SS. So the tree is 15 ps under its estimate after the tree stage at SS
  (446.2 ps) and within 20 ps of it in skew; the insertion at SS stays open.
- SLVT share: 9.3% of 138,841 logic cells, after the in-place round's 366
  swaps.
- Bus plan: 12 of 20 items pass. Open: payload stations (one register of
  station 2's lane group 0 beyond 25 um), payload layers (30 to 42% of the
  horizontal wire on M4 and M6 against 80%), payload repeaters (2,928
  against 2,240), write-data layers (22% on M4), node-fill stations (136,
  110 and 204 registers beyond 25 um, medians 162.9, 167.0 and 169.9 um
  against 146, 146 and 125), node-fill layers, walk-result station (35 of
  110 registers beyond) and walk-result layers (71% on M4 against 80%).
  Each check also failed on its broken database, as it must.
- Scan shift through the 16 chains of the routed netlist: every chain
  shifts (15 on ``clk``, chain 15 on ``pclk`` with 180 flops), and the run
  with chain 7 cut fails.
- Four-state reset run: passes.
- The drop analysis' feed points from the routed straps equal
  ``signoff/power_sources.toml``.

Sign-off
--------

``signoff run signoff/rx_dte.toml --only GROUP -j N --out FOLDER`` for each
group side by side (timing 4 cores, decks 3, function 3, layout 2, logic 2,
project 1), from a checkout of baa7f47 whose ``build/flow/results`` points
at r36, on its first GDS (before the path-end mend); lvs and drc then again
on the mended GDS (r36g). The groups are no sign-off (``--only``); the
project group, run alone, had no figures for its goals and record items.

=========== ======================================================================
Group       Result
=========== ======================================================================
function    design (14 of 14), bench (16 of 16), coverage (3 of 3), mutants
            (2 of 2; survivors 8, 9 and 18 of the 30 and 91 and 105 of the 20
            in control logic) and gatesim (24 of 24, on the synthesised and the
            final netlist) pass; figures: hit beats 1,000, write beats 1,000 and
            small blocks 264 per 1,000 cycles, hit latency 28 cycles
logic       size, structure, equiv and crossings pass; rtl open: 15,856 of
            35,511 registers and 20 of 2,096 SRAM inputs read as differing,
            from the register names of synthesis (the pending rows)
layout      placement, grid, macros and power pass; ir passes (1.45% on VDD,
            10.2 mV, and 1.69% on VSS, 11.8 mV, at 194 mW, from the 36 feed
            points of each rail), so its pending row goes; antennas not
            applicable (no rules in the kit)
decks       lvs: no short and no open (the pending row for shorts goes), but
            gds/wires 33 (9 on the mended GDS); drc: the same gds/wires item,
            and six rules judged on the 175 sampled windows: V1.M2.EN.2 51,369,
            M3.S.6 5,405, M2.S.6 1,027, V1.S.3 119, M4.S.2 8, M2.S.2 5
            (161,199 more markers in 19 rules that stock blocks break too)
timing      corners and parasitics pass; slack: setup met in every mode and
            corner (the pending row for setup at SS goes), hold open (below);
            electrical open: slew 187 pins at SS (worst 461.2 ps at
            ``_116606_/B2``), 150 at TT and 204 at FF in each mode, and
            ``scan_in[15]`` meets logic with no buffer
=========== ======================================================================

Hold, the worst path of each case::

   fail hold/func/SS: -0.00034 ns, s_axis_tdata[144] to u_ingress.capture_data[144]$_DFF_P_/D; 1 of 80961 endpoints miss
   fail hold/func/TT: -0.011261 ns, s_axis_tdata[144] to u_ingress.capture_data[144]$_DFF_P_/D; 4 of 80961 endpoints miss
   fail hold/func/FF: -0.022081 ns, s_axis_tdata[144] to u_ingress.capture_data[144]$_DFF_P_/D; 31 of 80961 endpoints miss, by 0.129 ns in all
   fail hold/shift/SS: -0.002264 ns, scan_in[15] to u_csr.config_hold[12]$_DFF_P_/SI; 2 of 80970 endpoints miss

The hold misses are the ingress capture registers behind the ``s_axis``
input budget, which the ECO stage's flow extraction read as well (21 at
FF); they need delay cells, so a routed ECO round or a hold margin on those
inputs before routing.

The DRC and routing-rule markers: the V1 markers lie where a V1 and a V2
via stand stacked on a cell pin with only the two vias' own M2 pads, and the
routing check found 37,655 M2 minimum-area markers and thousands of corner
spacings, none of which the router had left (one violation). The routing
check's own note gave the cause: "no wire has a patch: extract_parasitics
drops them". The ECO stage of baa7f47 extracted the routed wires in the
session that then wrote its database, so every patch that the router had
added (the small rectangles for minimum area and via end caps) was gone:
r36's DEF holds no ``RECT`` in its nets, r33f's (finished without an ECO)
309,180. On gcd the router's database held 483 patches and the old stage's
output none. 14ddd15 moves the ECO stage's extraction into a session of its
own that writes no database (``flow/scripts/eco_extract.tcl``), and the
stage then keeps all 483 on gcd. The routed rounds, whose own extraction
would drop the new patches again, now stop the stage (they are off by
default).

r36p: r36 again from the ECO stage
----------------------------------

The ECO, finish and GDS stages of 14ddd15 (``make -C flow from-eco``) on
r36's routed database, in a folder of their own (r36p) whose earlier stages
are r36's.

The extraction session took 2 min 34 s and the ECO stage 15 min 11 s
(7.8 GB); its figures equal r36's to the last digit (122 setup, 21 hold and
415 slew misses before; 366 swaps, 322 for setup, 45 for slew and one taken
back; 0, 21 and 279 after). ``6_final.odb`` now holds 313,529 patches, and
its DEF as many ``RECT`` in its nets;
KLayout's DEF reader warned about no short path end, and the path-end mend
changed 85 places on M2. The finish took 13 min 1 s. The GDS copy of the
first attempt failed for want of disk space and was written again by
``do-gds`` alone (the same inputs).

Sign-off on r36p, the checks that its database changes, each alone: lvs is
open with only its gds/wires item, 9 places on M2 (the pending row): no
short, no open, and the pending row for shorts is gone. drc and routing:
below. The timing, function, logic and layout groups were not run again on
r36p: its wires and cells are r36's with the patches back, which the
sign-off's own extraction reads (a few fF of patch metal on M2 and M3).

- drc (3 cores, 45 min): no judged marker on the 175 sampled windows, so
  the pending row for the rules goes (168,137 markers in 17 rules that
  stock blocks break too; V1.M2.EN.2 in the raw count 42 on the first 87
  windows against r36's 64,847 on all); the gds/wires item as lvs, 9.
- The rest of r36's timing group, which took 2 h 21 min in all (its
  single-threaded audit of ``shift`` at SS ran from 01:30 to 03:28): clocks
  passes but for its pending row (clock slew and port skew met; the row
  goes), and sdc, constrained and exceptions pass.
- routing (2 cores, 55 min): only the router's one violation (M4 metal
  spacing at the stacked handle-cache SRAMs), no short and no open; the
  patch-related markers of r36 are gone.
- ``make views`` on r36p (checkout of 28f2943): 23 of 23 items of the views
  check, each of its four broken copies failing.
