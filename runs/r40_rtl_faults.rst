r40 to r43: five RTL faults at the ports, their mends, and the new RTL to global route
=======================================================================================

Five faults of the RTL were found at the ports after r37 had been routed.
Each is mended at its cause, and each has a case in the testbench that
fails on the RTL before the mend and passes after it. The block is then
laid out again from synthesis, since the mends touch the fill unit, the
register file and the block sequencer. This record gives the causes, the
mends with their before-and-after figures, and the runs of the new RTL as
far as they went.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Fault
     - Cause
     - Mend
     - Test (run)
   * - A fill's header address took its halves from two descriptor bases
     - The fill unit added bits 26:11 of the live ``cfg_desc_base`` in
       ADDRESS_LOW and bits 63:27 in ADDRESS_HIGH, so a configuration
       transfer between the two states mixed two bases
     - The low state also copies bits 63:27 into the address register, and
       the high state adds the carry to that copy (8d29003)
     - ``miss``: DESC_BASE_LO moves between two tables while a new handle
       misses, the write swept over 60 ``clk`` cycles; on ea7d8db a header
       was read at ``0x0000_0040_13F5_F000``, in neither table
   * - ``presetn`` alone sent the fills of accepted beats to DESC_BASE 0
     - ``config_clear`` cleared ``cfg_desc_base`` while the ``clk`` domain
       saw ``presetn``, and the reset values were sent after the release
     - ``cfg_desc_base`` is cleared by ``rst_n`` only, and nothing is sent
       after ``presetn`` (8d29003)
     - ``resets``: a miss's fill and a lookup behind it owed across
       ``presetn``; on ea7d8db a header was read at
       ``0x0000_0000_0102_0800``
   * - After ``presetn`` alone, a set-up sent a base with one half at its
       reset value
     - ``presetn`` reset the register file's DESC_BASE_LO and DESC_BASE_HI
       while the ``clk`` domain kept its base, and any write sent both
       halves as they stood
     - The register file's DESC_BASE registers keep their values through
       ``presetn`` alone and are cleared only by a reset of both domains
       (3274d8c)
     - ``resets``: 33 set-up orders and times after ``presetn``; on a875e28
       a header was read at ``0x0000_0000_577A_A000`` and DESC_BASE_HI read
       back 0
   * - With the result queue full, the prepare stage took the oldest entry
       for the newest beat
     - The prepare stage read the entry's allocated, present and decided
       flags, which are cleared only at a push, without knowing whether the
       entry had been pushed since it last passed that slot
     - A count of entries pushed and not yet passed by the prepare stage is
       a condition of those reads (2114fa6)
     - ``backpressure``: 35 + 4 beats of one 20,000-byte block with the
       write channel held, swept from 20 to 48 beats, and random long
       blocks; on a875e28 the scatter's assertion fired ("read pointer 65
       away from piece beat 37")
   * - The write channel idled around re-walks
     - A beat that ran past its leaf node, and the last beat of each
       packet, waited for a walker re-walk of about 17 cycles, and the
       walk front takes one walk per cycle
     - A beat whose leaf node is its whole element continues in the next
       elements without a walk (repeat runs, 8d04c2e), and the prepare
       stage prepares one of its runs in every cycle (398ae42)
     - ``small``: cases a, b, c, f and g, W beats in 8,000 cycles; on
       a875e28 a 6,213, b 3,553, c 7,810

Each test was run on the RTL before its mend and seen to fail there, with
the messages above, and passes on 61915b5 (the bench's twelve runs 16 of 16
items, and ``make levels`` at ``LEVELS`` = 2).

Write beats around re-walks
---------------------------

W beats in 8,000 cycles after 2,000 of warm-up, host always ready, each B
two cycles after its burst, every handle cached, packets of 2 to 30 full
beats back to back. All cases are in the bench's ``small`` run at 61915b5
(a, b, c, f and g must reach 8,000; d and e print their figure); the
figures before the mends come from a scratch copy of the bench that counts
W beats from cycle stamps.

.. list-table::
   :header-rows: 1

   * - Case
     - ``LEVELS`` = 3, a875e28
     - 61915b5
     - ``LEVELS`` = 2, a875e28
     - 61915b5
   * - a) one-node elements of one 64-byte block, stride 128, offsets 64k + r
     - 6,189 to 6,243
     - 8,000
     - 6,412 to 6,438
     - 8,000
   * - a) the same at stride 64
     - 6,159 to 6,193
     - 8,000
     - 6,440 to 6,442
     - 8,000
   * - b) one 32-byte block per element, stride 64, aligned packets
     - 3,554
     - 8,000
     - 4,266
     - 8,000
   * - c) four 8-byte blocks per 32-byte element, offsets 32k + 16
     - 7,823 to 7,828
     - 8,000
     - 7,992 to 7,996
     - 8,000
   * - d) root node with two 32-byte leaf nodes, aligned
     - 3,554
     - 3,553
     - 4,266
     - 4,265
   * - e) root node with two 64-byte leaf nodes, offsets 64k + r
     - 6,205
     - 6,189
     - 6,458
     - 6,423
   * - f) one 32-byte block per element, stride 64, offsets 32k + 16
     - 3,036
     - 8,000
     - 3,641
     - 8,000
   * - g) one 16-byte block per element, stride 64, offsets 16k + 8
     - 854
     - 8,000
     - 1,019
     - 8,000

The repeat runs of 8d04c2e alone gave f 5,511 and g 6,501: a beat whose own
run came as a continuation, and whose first repeat run did not reach its
end, spent a cycle in the prepare stage's waiting state with no run. A
review of the repeat runs found the same cause at packets that start an
element, with one block of 24 or 40 bytes per element (6,451 and 6,411;
``doc/design_review.rst``, RR-1). Since 398ae42 the waiting state prepares
the first repeat run itself, and f, g and the 24- and 40-byte case (in the
review's scratch bench) reach 8,000. The review's random streams of
one-node and mixed descriptors (depths 0 to ``LEVELS`` + 2, strides 0 to
65,535, bases near 2^64 and below 4 KiB boundaries, tkeep cuts, held write
channels, invalidations and fills) passed on 61915b5 for three seeds, with
5,600 to 106,000 repeat runs each.

The bench's small-block window (one block per element, 1 to 32 bytes) went
from 264 blocks per 1,000 cycles at 1 byte (991 at 32) to 1,000 at every
size. Hit latency stays at 28 cycles at ``LEVELS`` = 3 and 25 at 2.

Cases d and e need the walker: its front takes one walk per cycle, and the
four re-walk buffer entries, each held about ``3 * LEVELS + 9`` cycles,
bound d. With eight entries in a scratch copy d reached about 667 per 1,000
cycles, so the request path is a second limit. In e the last beat's re-walk
into the element's other leaf node is issued only when its result reaches
the decider, and the result queue holds too little work ahead of it to
cover the round trip (with 32 entries in a scratch copy e rose to 6,863).
The interface document (Latency and throughput) states both bounds. They
are open.

Synthesis of the flow's synthesis stage at ``LEVELS`` = 3: 132,654 cells
and 37,734 flops at a875e28, 133,686 and 37,807 with the repeat runs of
8d04c2e (the whole-element and once bits of each entry, the prepare count
and its flag, the held extent and two state bits), and 138,820 and 37,843
at 398ae42 (with the prefix adds; +2,321 cells and +36 flops over a004b31
for the registered join test beside each entry and the repeat count).

r40: main's RTL of 3274d8c to global route
-------------------------------------------

r40 took the RTL with the fill-unit and register-file mends (3274d8c)
through the flow from synthesis, 131,909 cells. Its detailed placement
stopped::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire46804
   [ERROR DPL-0036] Detailed placement failed.

``wire46804`` is a BUFx16f that the placement stage's repair dropped at
(213.4, 30.0) um, over the abutting edge of level 2's entries SRAM and a
payload SRAM. The legalizer searches 500 sites by 100 rows (27 um) by
default, and the macro band is 84 um tall with its channels about 59 um
apart, so no row lay in reach. The flow now gives the legalizer 40 um
across and 95 um up or down (``LEGAL_DISPLACEMENT``, dd28fc8) in the
placement stage, the tree hook and the route hook, and r40 went on from
detailed placement with it.

Placement, ideal clocks and no timing repair: -194.4 ps worst, -3.33 ns
total, every worst path in the walk levels' ``o_disp``::

   u_walk_engine.stage[0][2024]$_DFF_P_/CLK  u_walk_engine.g_level[0].u_walk_level.o_disp[18]$_DFF_P_/D  -194.4
   62.2   62.2 v u_walk_engine.stage[0][2024]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...    16 x MAJx2_ASAP7_75t_L, 170.5 to 703.0
   102.8  985.8 ^ place37530/Y (BUFx24_ASAP7_75t_L)

Synthesis had mapped the 20-bit add of the path displacement and a slot's
entry as a ripple of 16 carry cells (about 580 ps), with the wire from the
walk register behind it. The tree stage's repair took -224.8 ps to
-43.5 ps (7 endpoints, level 0's ``o_disp[19]``). Global route: no
overflow, M2 to M7 at 45.2, 44.8, 46.7, 26.5, 40.3 and 7.4%. Its repair:
2,829 misses before (247 setup, worst -88.0 ps at sequencer entries; 189
hold; 2,393 slew), 788 after the first round, 301 after the second (6 setup,
worst -24.0 ps at level 1's ``o_disp[19]``; 8 hold, worst -21.5 ps at
``u_ingress.capture_data[157]``; 287 slew). CTS and global route took 69
minutes at 8 threads beside other work.

Each walk level now adds its slot displacements in prefix trees of five
levels, kept through synthesis as its compares already were (b1f7e29).
Yosys's ``equiv_simple`` and ``equiv_induct`` proved the new module equal to
the ripple form for both values of ``FIRST`` (68,400 and 68,208 cells), and
the same check fails with one carry level taken out.

r41: the prefix adds, to global route
-------------------------------------

r41 is r40's flow on the RTL of b1f7e29 with the bench of the fault tests
(commit 4b32a19): the prefix adds, without the sequencer changes. Synthesis
gave 135,382 cells (+3,473 for the kept trees of twelve adds), start
utilization 51.7%. Placement, ideal clocks: -47.6 ps worst, -0.14 ns total,
and no walk-level ``o_disp`` among the misses::

   -47.6  u_walk_engine.u_block_sequencer.build_entry[191]  ->  u_block_sequencer.stepped_low[16]
   -25.4  u_scatter.queue_nonempty  ->  u_scatter.read_next[8]
    -6.3  u_walk_engine.g_level[0].u_walk_level.g_hold.hold_3[32]  ->  ...o_row[0]

The tree stage's repair ended at +0.2 ps with hold met. Global route: no
overflow, M2 to M7 at 45.3, 45.2, 47.6, 27.1, 41.4 and 8.3%. Its repair:
2,985 misses before (178 setup, 145 hold, 2,659 slew), 963 after the first
round, 223 after the second (12 setup, worst -7.1 ps at the sequencer's
``terminal[15]``; 6 hold, worst -11.5 ps at ``u_ingress.capture_data[144]``;
205 slew). Against r40 the worst setup at global route went from -24.0 to
-7.1 ps. Synthesis to global route took 1 h 37 min beside other runs.

r42: the repeat runs of 8d04c2e
-------------------------------

r42 took a004b31 (the repeat runs of 8d04c2e with the prefix adds) from
synthesis: 136,499 cells, start utilization 51.9%. Placement, ideal clocks:
-96.4 ps worst, -0.60 ns total. Its new worst paths ran from the prepare
stage's one-hot select through the repeat run's subtracts into the
remaining and gap counts::

   -96.4  u_walk_engine.u_block_sequencer.prepare_select[18]  ->  u_block_sequencer.prepare_rest[6]
   -70.5  u_walk_engine.u_block_sequencer.prepare_select[18]  ->  u_block_sequencer.prepare_gap[5]
   -23.0  u_walk_engine.g_level[0].u_walk_level.g_hold.hold_3[32]  ->  ...o_disp[17]

The tree stage's repair ended at +0.6 ps with hold met. The global route's
first repair round left 1,463 misses on the new route (365 setup, worst
-50.7 ps at ``u_fill_unit.rd_arvalid``; 5 hold; 1,093 slew). 398ae42 had by
then taken the repeat runs off those counts, so r42 was stopped in its
second round, and r43 took its place.

r43: the RTL of 61915b5
-----------------------

r43 is the flow of dd28fc8 on the RTL of 61915b5, the RTL that the bench,
mutants and coverage above ran on: 138,820 cells, start utilization 52.2%.
Placement, ideal clocks: -14.0 ps worst, -0.06 ns total, all but two of the
misses in the sequencer's decider::

   -14.0  u_walk_engine.u_block_sequencer.entry_bytes[0][99]  ->  u_block_sequencer.rewalk_used[1]
   -12.3  u_walk_engine.u_block_sequencer.entry_bytes[0][99]  ->  u_block_sequencer.continued[16]
    -4.5  u_walk_engine.u_block_sequencer.build_from_start  ->  u_block_sequencer.at[1]
    -1.1  u_scatter.queue_nonempty  ->  u_write_master.outstanding[0]

The tree stage's repair ended at +0.3 ps, hold +5.0 ps. Global route: no
overflow, M2 to M7 at 46.8, 48.2, 49.9, 32.6, 42.0 and 10.8%, more than
r41 on every layer (M5 27.1%). Before its repair the global route read
-130.2 ps (sequencer ``build_entry[0]`` and ``present[20]``, scatter
``shift_bytes``), with 229 setup, 349 hold and 5,090 slew misses, against
r41's 178, 145 and 2,659. After the first round the new global route read
19 setup misses (worst -59.6 ps at ``u_block_sequencer.build_entry[1]``,
then -24.4 ps at ``u_fill_unit.check_child_total[3][8]``), 8 hold and
2,191 slew misses.
The second round left 1,120 misses on the new global route: 4 setup
(worst -40.6 ps at ``u_ingress.capture_data[398]``, then -19.4 ps at
``u_fill_unit.install_root[1]`` and -10.4 ps at the sequencer's
``rewalk_used[1]``), 8 hold (worst -22.4 ps at the scan input of
``u_scatter.g_slot[0].g_lane[0].lane_data[11]``), 1,107 slew and 1
capacitance miss. Synthesis to global route took 2 h 3 min beside CI and
the other runs.

.. list-table::
   :header-rows: 1

   * - Run (RTL)
     - Placed, ideal clocks
     - Global route before repair
     - After the route's repair
   * - r40 (3274d8c)
     - -194.4 ps
     - -88.0 ps, 2,829 misses
     - -24.0 ps setup, -21.5 ps hold, 287 slew
   * - r41 (b1f7e29)
     - -47.6 ps
     - 2,985 misses
     - -7.1 ps setup, -11.5 ps hold, 205 slew
   * - r42 (a004b31)
     - -96.4 ps
     - 2,904 misses
     - stopped after the first round
   * - r43 (61915b5)
     - -14.0 ps
     - -130.2 ps, 5,686 misses
     - -40.6 ps setup, -22.4 ps hold, 1,107 slew

r43 is not ready for detailed routing: its global route has four times
r41's slew misses and a wider setup miss, though it placed best. The
causes are not yet read. The next steps are the global route's worst paths
and slew pins against r41's, which share the flow and differ by the
sequencer changes of 8d04c2e and 398ae42 (about 3,400 more cells and more
wire on M5), and then the detailed route, ECO stage and sign-off of the
result. Not run on any of these databases: detailed route, the ECO stage,
GDS, the sign-off's layout and timing groups, gatesim on a netlist.
