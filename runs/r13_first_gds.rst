r13: r10's global route to GDS, and the first full sign-off
===========================================================

r10's global-route database (the frozen RTL 739da8a, flow of 72424fa) was
taken through detailed routing, fill, the final report and GDS with
``make -C flow from-route`` at commit 6ac557a, eight threads. That commit's
route settings stop the router after its first pass
(``DETAILED_ROUTE_END_ITERATION = 0``) and skip antenna repair after it. The
sign-off then ran on ``6_final.odb`` and ``6_final.gds`` in five groups side
by side (timing, layout, decks, logic, then function and project), each with
``--record``, followed by our own checks. So this is a complete but dirty
routing: the block is not signed off.

Detailed route
--------------

Pin access took 8 minutes, and the first pass 2 h 9 min (r11: 2 h 32 min with
CI's placement beside it). The bound of 0 ended the router after that pass,
which wrote its violation report and the routed database::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 118054.
   [INFO DRT-0267] cpu time = 16:36:45, elapsed time = 02:08:58, memory = 45182.69 (MB), peak = 47783.45 (MB)

The count and the table of violations by type and layer equal r11's
(``runs/r11_detailed_route.rst``): same database, settings and thread count.
The stage took 2 h 20 min, the final report with extraction 11 min, and the
GDS merge under a minute. Total wire length is 1,728,728 um.

Where the violations lie
------------------------

The router's report holds at most 10,000 markers of a type, so it lists
59,110 of the 118,054, and four types (metal spacing, end-of-line keep-out,
shorts, rechecks) are cut off at that number. The map below is therefore a
sample. It counts markers in 25 x 20 um bins, in hundreds, with '.' for
fewer than 50 (``scripts/flow/drc_map.py`` on ``5_route_drc.rpt``)::

    160   1   2   1   1   4   5   3   2   2   2   6   2   1   1   2   2   2   .   .
    140   2   4   4   4  20  11   9  13  10   6   7   3   1   1   1   2   2   1   .
    120   .   6  10   8  13   9   9  12  12   8  10   3   1   1   4   5   5   3   .
    100   2   6   9  10  18   9  18  11   7  13   4   3   2   5   6   5   5   3   .
     80   2   7   5   6  19  12   9  11   7   6   4   2   1   5   7   6   5   1   .
     60   .   3   5   3   .   2   .   3   .   7   .   2   1   1   1   2   1   1   .
     40   1   2   5   2   .   2   .   2   .   4   .   2   .   2   1   3   1   .   .
     20   .   2   2   3   .   1   .   2   .   3   1   4   .   .   .   2   .   .   .
      0   .   .   .   1   .   1   .   1   .   .   .   1   .   .   .   .   .   .   .

Most of the markers sit in the logic band above the macros, from x = 100 to
250 um and y = 80 to 160 um, with the densest bins just above the first
macro pair. In r10's placement that window holds 35,159 cells. Among those
whose names keep a unit (the flops), 8,012 belong to the block sequencer,
2,176 to the fill unit and 588 to the walk engine. The east half, with the
scatter and the write master, reads a third to a tenth of that. The die's
edges hold 71 markers, mostly cut spacing at the ingress pins.

Sign-off
--------

``signoff run signoff/rx_dte.toml --record --only GROUP`` for each group:

=========== ======================================================================
Group       Result
=========== ======================================================================
function    lock, design, bench (16 of 16), coverage, mutants and gatesim
            (24 of 24, on the routed netlist) pass
logic       size, structure, equiv and crossings pass; rtl open (the two
            pending rows, 4,127 registers and 2 SRAM enables, as on r10)
layout      placement, grid, macros and power pass; routing fails 52 of 56
            items: 86,057 rule markers (end-of-line keep-out 34,323, shorts
            18,527, metal spacing 14,638) and 15,236 shorts between nets, with
            no open and no wire above M7; ir fails: 8.98% on VDD
            (62.8 mV at x 189.9, y 21.3 um) and 6.66% on VSS (46.6 mV at
            x 189.2, y 39.4 um) against 3%; antennas not applicable (the kit
            has no antenna rules)
decks       drc fails 34 of 37 items: 8,173 markers in 34 rules on M2 to M7
            and V3 to V6 (M4.AUX.3 1,785, M4.S.1 1,541, M4.S.2 1,028,
            M4.W.3 701, M5.AUX.3 675), on 175 of the die's 874 windows, and
            113,829 more in 26 rules that stock blocks break too; lvs fails
            on 3,778 shorts, with no open
timing      parasitics, corners, sdc, constrained and exceptions pass; slack
            fails 6 of 42 items, electrical 7 of 13 (below), clocks 2 of 16:
            106 of 37,702 clock pins over the 60 ps slew limit at TT in each
            mode, worst 286.8 ps at a re-walk register of the sequencer
=========== ======================================================================

The decks group's record item reads an error because that group alone gives
no figure. The other groups wrote theirs to ``runs/signoff.csv``, which is
not kept: among them power 216.4 mW, core 80,658.5 um2, die 82,004.6 um2,
cell area 27,351.1 um2 and 1,728,730 um of wire. The timing group took
80 minutes, the layout group's routing check 62.

Timing with extracted parasitics::

   fail setup/func/SS: -0.10223 ns, u_walk_engine.u_fill_unit.beat_data[208]$_DFF_P_/QN to u_walk_engine.u_fill_unit.check_child_depth[2][1]$_DFF_P_/D; 753 of 78309 endpoints miss, by 19.17 ns in all
   fail hold/func/TT: -0.009694 ns, m_axi_rd_arready to u_walk_engine.u_fill_unit.rd_arvalid$_SDFF_PN0_/D; 104 of 78282 endpoints miss
   fail hold/func/FF: -0.027198 ns, m_axi_rd_arready to u_walk_engine.u_fill_unit.rd_arvalid$_SDFF_PN0_/D; 723 of 78282 endpoints miss, by 6.514 ns in all
   fail hold/shift/FF: -0.031266 ns, scan_in[6] to u_ingress.g_skid[0].entry_data[19]$_DFF_P_/SI; 728 of 78291 endpoints miss, by 6.61 ns in all
   fail slew/func/SS: 5065 pins over; worst _157001_/B2 0.5158 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[15], scan_out[1]

Setup at FF, TT and shift-mode SS pass. At global route the worst setup was
-13.4 ps (126 endpoints). In the worst routed path, two steps take 267 and
167 ps, wire and cell together: the loads of ``place20290`` (BUFx10, 54
loads, 73.9 fF) and of ``place19882`` (38 loads, 65.7 fF), both in the fill
unit's map read. The path was not compared with its global-route estimate.

Our own checks
--------------

On ``6_final.odb``, extracted with the platform's RC rules, one corner a run
(``make backend_checks``)::

   FAIL clock_tree:slow:clk:insertion: 675.3 ps (limit 350) over 37524 sinks
   FAIL clock_tree:slow:clk:skew: 209.8 ps (limit 80) over 37524 sinks
   FAIL clock_tree:fast:clk:insertion: 540.7 ps (limit 350) over 37524 sinks
   FAIL clock_tree:fast:clk:skew: 191.7 ps (limit 80) over 37524 sinks
   PASS vt:slvt_share: SLVT 9.1% of 149988 logic cells (limit 35%)
   bus plan: 8 passed, 12 failed

After the tree, at the placement estimate, r10 read 492.1 / 111.2 ps at SS
and 329.4 / 70.5 ps at FF. The latest sink is in the ingress skid buffer at
the west edge, the earliest 465.4 ps (SS) in the ingress station registers.
The bus plan reads as on the global-route database: stations off their
planned x, node fill and walk result not in the planned structure, and the
rotator's copies and repeaters over budget; the routed layers now fail on
every bus, with a third to a half of the wire on the planned layers.

The scan shift simulation of the routed netlist shifts every chain (16 of
16). Its first run compared the netlist's chains with the stitch report of
r12, which the flow folder held, and failed. r10's clock-tree stage was run
again from r10's placement in a scratch folder: it gave a database with the
same checksum as r10's and the stitch report of r10, and against it all 16
chains agree. The feed points of the drop analysis match the routed straps
(``make power_sources``), and the views were written (``make views``).

Diagnosis and next steps
------------------------

- Nothing after the router's first pass can be judged on its own: the
  shorts (3,778 in the GDS, 20,328 in the router's count) and detours feed
  the extracted timing, slew and clock figures. The sequencer's and fill
  unit's flops in the west half of the logic band carry most of the
  markers, which points at their pin density more than at the global
  route's reserve. Cell padding and a lower local density there are the
  first things to try, judged at placement and global route.
- The drop on VDD peaks in the 15 um channel between the two level-1
  walker SRAMs (x 176 to 191 um), 21 um above the core's south edge, and
  the VSS peak lies in the same channel. An OpenROAD count of VDD's special
  wires in the channel (x 176 to 191 um, y 0 to 80 um) on ``6_final.odb``
  finds 2 M5 straps, 15 M6 and 7 M8 strap pieces, 1 M9 strap and 146 M1 and
  M2 rail pieces, so each rail row in the channel is fed through the via
  stacks of two M5 straps. Denser M5 straps over the channels are the first
  thing to try; the drop was not analysed further.
- The two scan outputs that the timing group names as unbuffered are the QN
  nets of their chains' last flops, which also drive functional logic. The
  placement stage had buffered every output port, but the tree stage's new
  chain order moved each scan_out onto its last flop's net, and only 14 of
  the 16 got a repair buffer after that. ``scan_restitch.tcl`` now gives
  each scan_out a BUFx2 of its own at that flop. r10's tree stage run again
  with it from r10's placement, in a scratch folder at four threads, traced
  all 16 chains in their new order, placed legally and drove every scan_out
  from its own buffer with no other load; that database was not routed.
- The routed clock tree is 180 ps longer and twice as skewed as its
  estimate after the tree. The router's detours and the estimate's wire
  model (``set_wire_rc -clock -layer M5``) can each account for it; the two
  were not separated.
