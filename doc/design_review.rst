rx_dte design review
====================

The plan of ``rx_dte`` was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept, and
the plan was then fixed.

Rows DR-1 to DR-17 are the findings of the Design review of the rx_dte plan.
Rows C-1 to C-4 come from a second review of the fixed plan. Rows RR-1 and
RR-2 come from a review of the block sequencer's repeat runs, given the
specification, the interface document and the change; RR-3 and RR-4 from a
review of the re-walk pairs, and RR-5 from the test of the mend of RR-3.
Rows R3-1 to
R3-13 come from a review of the plan as reworked after the first full pass
(the spread macro band, the clock tree built from its stage delays, the
strengthened grid and leaf runs of equal blocks), given the requirements and
the changed documents only. Each row names
the testbench run (``+test=NAME``) or the flow check that covers it. The
Result column names the run that showed the case handled, and reads "not run
yet" until then.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - A cold handle's packet of four beats. Beats 2 to 4 pass the walk front
       before beat 1's miss shows at the tag compare, miss as well, and a
       second fill can install the handle in both ways.
     - serious
     - Requests stay in the walk queue until their tag compare. A miss drops
       that request and every younger one, and they are issued again in
       order after the fill. Each missing handle is fetched once, and a fill
       for a tag already present writes that way.
     - ``miss`` (one read burst, correct writes, no tag in both ways of a
       set)
     - passed, bench at 95463ea
   * - DR-2
     - 257 one-node handles need 257 level-0 rows out of 256. A refill can
       rewrite a row that a walk or an owed re-walk still reads. An
       invalidation during a fill is undone when the fill sets the valid bit.
     - serious
     - The fill unit hands out rows per level and rewrites child numbers. A
       fill that does not fit flushes the cache. Rows are written only while
       the walker and the sequencer are empty. An invalidation cancels a
       fill in flight for its handle.
     - ``capacity`` (flush, then correct addresses), ``inval`` (invalidation
       during a fill), assertion that no row is written while a request is
       in flight
     - passed, bench at 95463ea
   * - DR-3
     - ``presetn`` alone after one or two configuration writes leaves the
       domains disagreeing. After an error is cleared it raises ``irq``
       again. In the cycle after an invalidation toggle it gives a mixed
       handle and a second request.
     - serious
     - Each reset, synchronized into the other domain, clears that domain's
       half of every crossing. Held data is not reset. ``csr`` sends the
       whole configuration again after either reset.
     - ``resets`` (each reset alone at its minimum length, in each cycle of
       each crossing transfer)
     - passed, bench at 95463ea
   * - DR-4
     - ``rst_n`` falls between edges while ``s_axis_tvalid`` and
       ``s_axis_tready`` are high. The synchronous reset acts only at the
       next edge, so the source counts a transfer that the engine drops.
     - serious
     - Registers reset synchronously, and every handshake output is gated by
       the asynchronously asserted internal reset. Clocks run during reset.
       Minimum lengths are given in edges of each reset's own clock (rx_dte
       interface, Clocks and resets).
     - ``resets`` (resets between edges in mid-traffic, assertion on every
       handshake output, an access in the first cycle after each reset)
     - passed, bench at 95463ea
   * - DR-5
     - ``rst_n`` alone with three of eight R beats of a fill received. After
       the release the old beats are taken as the next descriptor, and old
       W beats complete an old burst.
     - serious
     - ``rst_n`` also resets the AXI peers of all three links (rx_dte
       integration notes, Resets). Software quiesces the engine before a
       reset of the ``clk`` domain alone.
     - ``resets`` (AXI models reset with ``rst_n`` mid-burst and mid-fill,
       and a quiesce, reset and restart)
     - passed, bench at 95463ea
   * - DR-6
     - 64 beats of 8-byte blocks are accepted in 64 cycles but leave at one
       beat per 8 cycles, so a sequencer queue of about 10 entries
       overflows. The same happens with ``m_axi_wr_wready`` low or during a
       miss.
     - serious
     - ``s_axis_tready`` needs a payload credit and a walk credit. Each beat
       holds a result entry from its request, and the queue covers the round
       trip (rx_dte specification, Flow control).
     - ``small``, ``backpressure`` (``wready`` low for 1,000 cycles),
       assertion that no queue overflows
     - passed, bench at 95463ea
   * - DR-7
     - The root's extent read and the level-0 read of a request three cycles
       older meet on the single-port level-0 sums macro, which halves the
       hit rate.
     - serious
     - The root row read during the multiply is the request's level-0
       access and is held for the compare. Re-walks and recirculation enter
       at that slot.
     - ``workload`` (both rate figures), assertion of at most one access per
       macro per cycle
     - passed, bench at 95463ea
   * - DR-8
     - 100-byte blocks at a stride of 128. The last beat of a 7-beat packet
       ends in element 4, whose bytes would wait for, or take, the next
       packet's walk result.
     - serious
     - A last beat that runs past its block and the leaf's siblings always
       issues a re-walk, at an element end as the next element at
       remainder 0.
     - ``boundaries`` (last beats across a block end and an element end,
       with and without a following packet)
     - passed, bench at 95463ea
   * - DR-9
     - 64-byte blocks on 8-byte host alignment need two write beats for each
       ingress beat, so the ingress cannot reach 544 Gb/s, and a write-beat
       figure would read 1000 regardless.
     - serious
     - The rate is stated per write beat, and 544 Gb/s at the ingress only
       where blocks fill whole host lines. Two figures,
       ``hit_beats_per_kcycle`` (aligned window) and
       ``write_beats_per_kcycle`` (mixed window).
     - ``workload`` (both windows)
     - 1000 and 1000, bench at 95463ea
   * - DR-10
     - A hit packet behind 64 write beats of small blocks waits 84 cycles.
     - minor
     - The bound is stated for a hit that arrives at an idle engine with the
       host ready.
     - ``latency``
     - 27 cycles, bench at 95463ea
   * - DR-11
     - The remainder needs index times extent, a second two-stage multiply
       that the latency table left out.
     - minor
     - The table was retimed, with 3 cycles of margin.
     - ``latency`` (``hit_latency_cycles``)
     - 27 cycles, bench at 95463ea
   * - DR-12
     - The cell limit of 100,000 lets the design grow far past its estimate
       of about 50,000 cells.
     - serious as reported
     - No change. The limit is a ceiling of twice the estimate, because
       synthesis settings alone move the count by half. ``LEVELS`` is set at
       the first synthesis to hold the size near the estimate.
     - first-synthesis count and ``LEVELS`` choice in ``runs/``
     - counted in r01; about twice the estimate at every LEVELS, open
   * - DR-13
     - A clock trunk fed from the southwest end puts about 90 ps between its
       first and last taps, over the 80 ps skew budget and the 47 ps
       port-register window.
     - serious
     - The pin's wire runs to the middle of the logic band, and a balanced
       tree of equal branches feeds the taps (rx_dte floorplan and clocking,
       Clock).
     - own clock insertion and skew script, after the clock tree
     - run on the routed block in r13: skew over every sink 210 ps at SS
       and 192 ps at FF (r07 after the tree: 140 ps and 109 ps), open
   * - DR-14
     - Buffering 64 keep bits with each of 512 beats takes 32,768 flops,
       because the 128-bit macros have no spare bits.
     - serious
     - The ingress turns ``tkeep`` into a byte count for the last beat and
       buffers data only. A ``tkeep`` that is not a run from byte 0, or a
       partial beat before ``tlast``, is an error.
     - ``boundaries`` (every last-beat length), ``errors`` (malformed
       ``tkeep`` counted, nothing written)
     - passed, bench at 95463ea
   * - DR-15
     - 691 ingress pins in the logic band's 66 um of west edge need 691 M4
       slots at a two-track step, against about 687.
     - serious
     - The ingress takes the whole west edge, and the ingress and write
       master pins use M4 and M6 (rx_dte floorplan and clocking, Pins).
     - floorplan check script in CI (pin sides and layers)
     - passed, floorplan check in r03
   * - DR-16
     - The limits set no goal on clock insertion delay and skew.
     - minor
     - No change to the limits. The sign-off's clock figures count registers
       only, not SRAM clock pins, so our own script measures every sink
       against 350 ps and 80 ps.
     - own clock insertion and skew script
     - run on the routed block in r13, SRAM clock pins included:
       insertion 675 ps at SS and 541 ps at FF, skew 210 ps and 192 ps, open
   * - DR-17
     - Feeding every M9 strap along its length reads under 1% of drop and
       shows little.
     - minor
     - Feed points on the M9 straps at a 50 um pitch, stated in the
       integration notes (rx_dte integration notes, Supply).
     - sign-off's ir check with those feed points
     - run in r13 with those feed points: 8.98% on VDD and 6.66% on VSS
       against 3%, open
   * - C-1
     - An invalidation in the middle of a packet. A beat waits in the
       sequencer for its successor's result, the successor misses and waits
       for a fill, and the fill waits for an empty sequencer.
     - serious
     - A beat whose successor was dropped by a miss never waits for a next
       beat and re-walks itself. Re-walks carry their own fields and never
       look up the cache, so they cannot miss (rx_dte specification, Block
       sequencer).
     - ``inval``
     - passed, bench at 95463ea
   * - C-2
     - Re-walks that need result-queue credits, while the beats waiting for
       them hold every credit, hang a full queue.
     - serious
     - A beat's result entry is reserved at its request, and its re-walks'
       results land in that entry, so re-walks need no credit (rx_dte
       specification, Flow control).
     - ``small`` (full queue, host paused, every beat needs a re-walk)
     - passed, bench at 95463ea
   * - C-3
     - With a root row written by every fill, the 256 level-0 rows hold the
       512-handle cache to 256 handles.
     - serious
     - A descriptor names a node list, and a handle whose list is resident
       is installed by writing only its handle entry (rx_dte interface,
       Descriptor format).
     - ``capacity``, ``miss``
     - passed, bench at 95463ea
   * - C-4
     - Every leaf holds one small block (a column of doubles), so each block
       needs a chained re-walk and the rate falls far below one block per
       cycle.
     - serious
     - Where the leaf node is the whole element, the sequencer continues the
       beat in the next elements itself (repeat runs, rx_dte specification,
       Block sequencer), with no walk. Open for elements of several nodes
       with leaf nodes under 32 bytes.
     - ``workload`` small-block window (one block per element, 1 to 32
       bytes); ``small`` re-walk windows a, b, c, f and g
     - passed for elements of one node, bench at 61915b5 (1,000 blocks per
       1,000 cycles at every size); open for elements of several nodes with
       runs of leaf blocks under 32 bytes
   * - R3-1
     - An element of one 32-byte block at stride 64. Every beat covers two
       elements, the next beat's leaf never continues it, so each beat needs a
       re-walk; four re-walk entries at about 17 cycles allow 0.24 re-walks a
       cycle, about 0.47 write beats a cycle against one.
     - serious
     - Such an element is one node of leaf blocks, so it takes repeat runs
       and no re-walk. Where every beat of an element of several nodes needs
       a re-walk (two leaf nodes of 32 bytes), each beat gives two write
       beats, so one walk per cycle (a new request and a re-walk per beat)
       suffices; the re-walk buffer holds ``2 * LEVELS + 6`` entries and
       the early request reloads as it is taken (0fa4c66).
     - ``small`` re-walk windows b and pair32
     - passed, bench at 9e4b54e (8,000 of 8,000 and 3,000 of 3,000 at
       ``LEVELS`` 2, 3 and 4)
   * - R3-2
     - The strengthened grid reads 3.09% on VDD and 3.81% on VSS at placement
       and 6.44% on VDD after the tree (at 304 mW, about 4.6% at the sign-off's
       power), at clock buffers between M5 straps 5.4 um apart.
     - serious
     - Open. Denser M5 straps over the logic band and clock cells beside strap
       columns, judged on the tree database.
     - ``make -C flow drop`` on the tree database, then the sign-off's ir check
       on the routed block
     - open: 3.09% and 3.81% at placement (h_pdn_g1 on r19)
   * - R3-3
     - The best tree reads 400.8 ps of insertion at SS (h_clock_c3 on r19),
       over the 350 ps limit. 215 ps go to the taps, about 185 ps below them.
     - serious
     - Open. The trunk estimated and routed on M7 at 0.160 um, and one buffer
       level less below the taps.
     - ``make -C flow clock-stages``, our clock check on the routed block at SS
       and FF
     - open: one buffer level less below the taps (h_clock3_c1 on r29's
       placement, commit 901f43f): 392.8 ps and 52.1 ps at SS, 269.6 ps and
       39.1 ps at FF, estimated, with a double-width trunk; r29 425.2 ps and
       77.6 ps. The double width is in none of the kit's width tables (751
       'Rect Only' markers on the trunk in r33's first routing pass), so the
       trunk keeps the minimum width with double spacing: 446.2 ps and
       51.1 ps at SS, 323.4 ps and 42.8 ps at FF (h_clock4, commit 51732fa).
       The trunk on M7 at 0.160 um is not tried: the estimate prices every
       clock wire as M5.
   * - R3-4
     - A struct of 1, 2 and 5-byte fields (unequal blocks) cannot form a run. A
       beat of 24 blocks spans five or six leaf nodes and needs two or three
       chained re-walks, about 0.5 blocks a cycle.
     - serious
     - Open. The run slots cover equal blocks only; unequal small blocks stay
       below one block a cycle (rx_dte interface, Latency and throughput).
     - ``workload`` with this struct, blocks per 1,000 cycles
     - not run yet
   * - R3-5
     - Runs of 8-byte blocks at pitch 1 make every block a one-beat burst.
       Sixteen outstanding bursts then hold one block a cycle only if the host
       returns B within about 10 cycles.
     - moderate
     - Open. The B latency under which the rate holds is to be stated in the
       interface.
     - ``workload`` with the B responder at the stated latency and above it
     - not run yet
   * - R3-6
     - The channel width counts M3 tracks, which the bus check counts as off
       the planned layers. On M5 and M7 alone the floorplan's half-track rule
       needs 31.7 um against 25.49 um.
     - moderate
     - Open. M7 becomes a planned signal layer in the channels, or the check
       allows M3 for the hops into the SRAM pins; both documents to state one
       rule.
     - bus plan check's layer table, global route over the channels
     - not run yet
   * - R3-7
     - The west column also carries the handle cache's 2 x 139 wires, so its
       vertical demand is 82% of its tracks, not 45%.
     - moderate
     - Open. The ``s_axis_`` pins within the logic band's span only, which
       takes the ingress wires out of the column.
     - CI floorplan check on pin spans, global route over the west column
     - open: r22's global route had no overflow there
   * - R3-8
     - The area, density, clock and drop figures come from the netlist without
       run slots, which adds cells in the block sequencer.
     - moderate
     - The run-slot netlist is placed, and the clock and drop estimates are run
       again on it, before its RTL joins the flow.
     - CI floorplan check and placement on the run-slot netlist
     - not run yet
   * - R3-9
     - The grid was judged at 0.7 V (3% = 21 mV), while the targets are stated
       at SS and 0.63 V (18.9 mV). The macro band reads up to 19 mV after the
       tree.
     - moderate
     - Open. The specification is to state the voltage that the 3% refers to
       and the chip grid's share.
     - ``make -C flow drop``, the sign-off's ir check
     - open
   * - R3-10
     - The bus check does not trace node fill's 73-bit handle-entry hop, so an
       extra register or twice the planned repeaters there passes.
     - moderate
     - Open. The hop is to join the check's station table and the node-fill
       budget.
     - bus plan check on the routed block
     - not run yet
   * - R3-11
     - The bus plan's span of the R data pins (x = 80.9 to 210.7 um) differs
       from the floorplan's pin layout (about 81.7 to 181.9 um), so the node-
       fill stations are planned 14 um off the pins' middle.
     - minor
     - Open. Both documents and the station moves to take x from the pins in
       the database, as the check does.
     - bus plan check's station report
     - not run yet
   * - R3-12
     - The payload write data into the SRAMs is counted at 512 repeaters, one
       per bit, but each bank has its own select, so there are 1,024 nets.
     - minor
     - Open. Repeaters to be counted per net.
     - bus plan check's report of the hops into the SRAM pins
     - not run yet
   * - R3-13
     - Some figures were not recomputed for the fixed outline: the west pin
       span, the clock pin wire (320.7 um, not 304) and the M6 strap share.
     - minor
     - Open. None changes a conclusion.
     - CI floorplan check, reading spans and layers from the database
     - not run yet
   * - RR-1
     - Elements of one node holding one block of 24 or 40 bytes, stride 64,
       packets at element starts. Every beat after the first starts inside
       an element, its own run comes as a continuation, and the prepare
       stage spent one idle cycle in its waiting state before the first
       repeat run: 6,451 and 6,411 write beats in 8,000 cycles against
       8,000.
     - moderate
     - The waiting state prepares the first repeat run itself, with its
       join test registered beside each entry (398ae42).
     - ``small`` re-walk windows f and g (the same cause at 32 and 16
       bytes, packets inside a block); the 24- and 40-byte case in a
       scratch copy of the bench
     - passed, 8,000 of 8,000 at 24, 32 and 40 bytes, scratch bench on
       61915b5; f and g in the bench at 61915b5
   * - RR-2
     - The interface document still promised a write beat in every cycle
       for every leaf node of 32 bytes or more, which elements of several
       nodes do not reach (two 32-byte leaf nodes: 3,553 of 8,000), while
       the specification gave the re-walk bound.
     - minor
     - The write channel reaches the promise for elements of several nodes
       too (0fa4c66), and the interface states it for every element whose
       runs of leaf blocks cover 32 bytes or more (rx_dte interface, Latency
       and throughput).
     - ``small`` re-walk windows pair32, pair64 and mixed
     - passed, bench at 9e4b54e
   * - RR-3
     - Two leaf nodes of one 32-byte block each per element (extent 64,
       stride 128), packets of 2 to 30 beats starting 8 or 40 bytes into
       an element, host always ready. Every last beat takes a pair of
       re-walk entries, and every entry is held from its decision until
       the prepare stage reaches it, up to the depth of the result queue:
       the buffer of ``2 * LEVELS + 6`` entries is full in most cycles, the
       decider stalls, the result queue fills and the ingress stops. 6,270
       write beats in 8,000 cycles at ``LEVELS`` 3 (one-beat packets
       4,108; two 64-byte leaf nodes, one-beat packets, 6,289), against
       8,000.
     - serious
     - Where the rest looks like two further runs, a pair's two re-walks
       are both requested at the decision, the second at the beat's last
       byte, so they run side by side and a pair holds its entries for one
       walk (6508279). Other pairs are checked as the first result leaves
       the walker, with no pointer of their own. The buffer has
       ``2 * LEVELS + 12`` entries.
     - ``small`` re-walk windows inside32 (packets of 2 to 30 beats at
       64k + 8 and 64k + 40) and single (one-beat packets in elements of
       two 32-byte and of two 64-byte leaf nodes), at ``LEVELS`` 3, and at
       2 and 4 through ``make levels``
     - passed, 3,000 of 3,000 in both at ``LEVELS`` 2, 3 and 4 (2,316 and
       1,541 at 3 on 369fb14)
   * - RR-4
     - An element of one 64-byte block (stride 128), packets of two or
       three beats whose last beat is short, starting 0 to 63 bytes into
       an element: 2,467 to 2,644 write beats in 3,000 cycles against
       3,000, with the walker idle and the result queue not full while the
       prepare stage waits in its own-run state. 2,850 on aadf152 and
       2,838 on fc43738 with 30% of the last beats short, so the shortfall
       is older than the re-walk pairs.
     - moderate
     - The cause: after a continuation the prepare stage entered the last
       beat again in its waiting state, where a beat that needs nothing
       after its run only advances, a cycle with no run. An advance that
       leaves the next beat's run prepared now passes that beat as well
       where it is decided, needs nothing more and ends with its run
       (6508279).
     - ``small`` re-walk windows short (two or three beats, last beat of
       1 to 63 bytes, stride 128 and 64) and short16 (96-byte packets at
       64k + 16), at ``LEVELS`` 3, and at 2 and 4 through ``make levels``
     - passed, 3,000 of 3,000 and 1,000 of 1,000 at ``LEVELS`` 2, 3 and 4
       (2,559 and 667 at 3 on 369fb14)
   * - RR-5
     - A root over three leaf nodes of one block each, of 60, 32 and 32
       bytes (extent 124, stride 192), one-beat packets starting 56 bytes
       into an element, host always ready: each beat spans three runs, and
       its rest after the first re-walk's run is shorter than its own run,
       so no second re-walk is requested at the decision. 2,315 write
       beats in 3,000 cycles at ``LEVELS`` 3 (2,480 at 2, 2,191 at 4), and
       2,976 with packets of 2 to 30 beats, against 3,000; with three
       32-byte leaf nodes, 3,000. 369fb14 gave 1,547 and 2,828, and
       6508279, whose unguessed pairs chained from the prepare stage, 474
       and 2,616.
     - moderate
     - Open. The choice between a pair requested at the decision and one
       checked on the first result is a guess at the next run's length,
       which only the walk of the level above the leaf node knows; the
       second walk of a checked pair starts one walk after the decision.
       Requesting the second walk for every such beat took a slot of the
       walk front in elements of two 64-byte leaf nodes, where one run
       covers the rest.
     - a scratch window of the small run (not in the bench, since it fails)
     - fails, scratch bench on the RTL of the change that adds this row
