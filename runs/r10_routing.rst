r10: the frozen RTL through the tree and global route, and a first detailed route
===================================================================================

The frozen RTL (739da8a) was built from synthesis in ``build/flow`` at commit
72424fa with ``make -C flow place`` and ``make -C flow final``, eight
threads.

Macro pins on the M4 tracks
---------------------------

r08 stopped in detailed routing on the pins of the two lane-1 payload
SRAMs. Its log also held 1,001 warnings of this kind, for pins of every
macro, and the pin-access summary gave the macros no planar access::

   [WARNING DRT-0418] Term u_payload_buffer.g_bank\[0\].g_lane\[0\].u_ram.u_sram/rd_out[0] has no pins on routing grid
   #macroGenAp            = 10029
   #macroValidPlanarAp    = 0
   #macroValidViaAp       = 3343

The fakeram pins are 24 nm squares on M4 at a 288 nm pitch, centred 60 nm
above the macro's origin. The M4 tracks run at a 48 nm pitch from 12 nm, and
the macros stood at y = 1.080 um, the core's edge, so every pin centre lay
half a pitch between two tracks. The router could reach a pin only by a via
from M3 or M5, and in the lane-1 channel that failed. The band now raises
each macro to the lowest y at or above the core edge that puts its pins on
the tracks (``band_track_y`` in ``band.tcl``): 1.104 um, 24 nm higher. The
floorplan check gained ``macros:pin_tracks``, which failed on the r08
placement (4,016 of 4,016 pins off their tracks) and on the broken case, and
passes here. In this run's detailed route::

   #macroGenAp            = 3343
   #macroValidPlanarAp    = 3343
   #macroValidViaAp       = 0

and no DRT-0418 warning.

Placement
---------

Core 449.226 x 179.550 um (51.5% of it filled at synthesis), the same
outline as CI's run of f938401. The floorplan and scan check passed 17 of 17
items, and each broken case failed as it should. Placed timing at SS, ideal
clocks, no repair (``make -C flow report``)::

   tns max -7664.78
   wns max -52.84
   worst slack min -16.35

The worst paths run from the last walker level's displacement into the
sequencer's entry registers (-52.4 ps, 21 stages) and from the sequencer's
decide select into ``early_end`` (-52.8 ps). This is 21 ps better than r09
for the same RTL; only the macros' 24 nm differ, so it is the spread between
placements, not a fix. The -47 ps target is missed by 5.8 ps.

Clock tree
----------

The tree stage took 9.6 minutes (24 in r07). After its repair, at the
placement estimate: setup +0.118 ps, hold +5.021 ps (5 ps margin), 393 repair
buffers and 1,735 hold buffers. Our clock check on ``4_1_cts.odb``, one corner
a run::

   FAIL clock_tree:slow:clk:insertion: 492.1 ps (limit 350) over 37524 sinks
   FAIL clock_tree:slow:clk:skew: 111.2 ps (limit 80) over 37524 sinks
   PASS clock_tree:fast:clk:insertion: 329.4 ps (limit 350) over 37524 sinks
   PASS clock_tree:fast:clk:skew: 70.5 ps (limit 80) over 37524 sinks

against 513.4 / 140.3 ps at SS and 363.1 / 109.0 ps at FF in r07.

Global route
------------

No overflow after the extra rounds (5 minutes 45 seconds)::

   M2   1448284   679847   46.94%   0 / 0 / 0
   M3   2091186   940103   44.96%   0 / 0 / 0
   M4   1798265   646720   35.96%   0 / 0 / 0
   M7   1730327    46251    2.67%   0 / 0 / 0
   Total 10524857 3039579  28.88%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 2110616 um

The stage's repair now works on the worst fifth of the violating endpoints
and skips the last gasp (``pre_global_route.tcl``). repair_design took 26
minutes (1,639 buffers, 924 nets), setup and hold repair 21 minutes, against
33 and 52 in r08::

   [INFO RSZ-0099] Repairing 213 out of 1068 (20.00%) violating endpoints...
        0* | ... | -150.300 |   -52145.2 |   -40854.9 |   1068 |
     final | ... |  -13.374 |   -43827.7 |     -595.7 |    126 | u_walk_engine.u_block_sequencer.build_entry\[1\]$_DFF_P_/D
     final |       0 |     855 |            0 |    +0.1% |   5.005 |   0.000 |
   [INFO RSZ-0032] Inserted 855 hold buffers.

The whole stage took 65 minutes (122 in r08), and detailed routing started
at -13.4 ps setup (126 endpoints, -0.60 ns) with hold met at the 5 ps margin.

Detailed route
--------------

Pin access took 8 minutes. The first pass then ran::

       Completing 10% with 0 violations.
       elapsed time = 00:04:26, memory = 23257.41 (MB).
       Completing 50% with 55408 violations.
       elapsed time = 00:30:37, memory = 42312.26 (MB).
       Completing 70% with 59186 violations.
       elapsed time = 01:03:15, memory = 47531.32 (MB).
       Completing 80% with 79321 violations.
       elapsed time = 01:18:25, memory = 47294.83 (MB).
       Completing 90% with 79321 violations.
       elapsed time = 01:50:02, memory = 46981.75 (MB).

No pin failed to route (no DRT-0255), so the macro pin fix holds as far as
the pass got. From 60% on, the router held the machine's whole memory
(47 GB), and a 16 GB swap file was added to keep it from being killed. The
10% steps from 50% on took 16, 17, 15 and 32 minutes, against 4 to 6 before.
With about 80,000 violations left after the first pass, the passes after it
would have taken several more hours. The run was stopped by hand at 1 hour
54 minutes of detailed routing. No routed database, GDS or full sign-off
exists for the frozen RTL.

The router's memory grows with the design, and the design has 150,000
cells, three times the plan's estimate. The flow's stop after N passes
(``DETAILED_ROUTE_END_ITERATION``) would give a routed database with its
violations. That is enough for a first GDS and for the timing, power and
netlist parts of the sign-off. The violations themselves have not been
looked at, because no DRC report was written before the stop.

Other checks on this run
------------------------

On the global-route database (``5_1_grt.odb``):

- Vt share: SLVT is 9.1% of 149,988 logic cells (``make -C flow check-vt``),
  which passes.
- Bus plan: 8 of 20 items pass, the same as on the r07 tree. Stations are
  off their planned x, node fill and walk result do not follow the planned
  structure, and the rotator has 96 copy registers against 28 and 427
  repeaters against a budget of 315. Layers fail because no wire is routed.
- Cells: 147,411 after the tree and 149,988 after global route (27,351 um2),
  with 8,680 taps as well.

Sign-off's logic group on the global-route netlist
--------------------------------------------------

``signoff run --only logic`` with the global-route database standing in for
the final one (the detailed route changes no cell)::

   PASS  size         2 of 2 items passed
   FAIL  structure    7 of 10 items passed, 50 s
           fail pending/drivers: nothing fails under the pending row rx_dte:structure:drivers: remove the row
           fail pending/constant_output: nothing fails under the pending row rx_dte:structure:constant_output: remove the row
           fail pending/unread_input: nothing fails under the pending row rx_dte:structure:unread_input: remove the row
   FAIL  equiv        6 of 7 items passed, 78 s
           fail pending/registers: nothing fails under the pending row rx_dte:equiv:registers: remove the row
   PASS  crossings    9 of 9 items passed
   FAIL  rtl          4 of 6 items passed, 944 s
           fail registers: 4127 of 37620 registers' next states differ from the RTL: u_csr.count[1][0], ...
           fail macros: 2 of 2096 macro inputs differ from the RTL: u_walk_engine.g_level[1].u_walk_level.u_sums.u_sram/ce_in, ...

Every item of structure and equiv passed apart from the pending rows, which
had nothing left to fail under them. So the scan port net name fix and the
``[[allow]]`` entries cleared the equiv and structure misses of r08, and those
four rows are removed. The rtl check
failed on r08 too (9,157 registers), which the r08 record did not list. Its
point list shows register names that do not line up. Synthesis packs some
unpacked arrays into wider registers: the RTL's eight 32-bit ``u_csr.count``
words are ``count[0][0]`` to ``[127]`` and ``count[1][0]`` to ``[127]`` in the
netlist, and ``entry_beat[0][9]`` to ``[17]`` exist only there. The next elements
(``u_csr.count[1]``, ``entry_beat[1]``, ``entry_bytes[1]``) then read as
differing, and 193 registers are found only in the RTL. Whether this comes
from the names alone or from a real difference has not been traced. The
bench on the netlist (the sign-off's gatesim) has not been run.
