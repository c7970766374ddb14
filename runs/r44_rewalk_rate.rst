r44: a write beat in every cycle around re-walks in elements of several nodes
============================================================================

With the repeat runs of 398ae42, elements of one node never need the walker
again, but an element of several nodes still left the write channel idle
around its re-walks. On 61915b5 the bench's rate windows gave 3,553 of
8,000 write beats for two 32-byte leaf nodes per element with aligned
packets, where every beat needs one re-walk, and 6,189 for two 64-byte leaf
nodes at offsets 64k + r, where the last beat of each packet runs into a
further leaf node. Random mixed trees lost one to three write beats in some
windows of 1,000 cycles. The RTL of 0fa4c66 and fc43738 mends all three,
and the larger queues that it needs fill 56.8% of the fixed core.

Causes
------

Each cause was found in a scratch copy of the bench's rate windows (the
small run cut to them), with a probe that counted, per 1,000 cycles, the
walk front's idle slots, the prepare stage's states and the segment queue's
empty cycles. The probe reached inside the block, so it stays out of the
tree.

- Four re-walk buffer entries, each held about one walk, allow about one
  re-walk in five cycles, where every beat needing one asks for one in two.
  With sixteen entries the rate stopped at 5,333, because the early request
  register was free again only a cycle after the walk front took it.
- A re-walk run skipped the segment read stage, so it could not follow a
  read from the result queue in the next cycle, and the prepare stage spent
  a cycle in its waiting state before every re-walk run. With one piece per
  run this idles the write channel once per re-walk.
- A last beat's re-walk is decided when its own result arrives. Its run
  reaches the piece loop about one walk later, and the 28 result entries,
  of which about one walk's worth are still in the walker, held too few
  beats ahead of it. With 40 entries the probe showed the prepare stage
  waiting in its waiting state once per packet (segment queue empty 47
  cycles in 1,000), because a continuation into a beat decided as needing a
  re-walk went through that state first.
- A beat that touches three leaf nodes and is terminal needs a second
  re-walk from the end of the first one's run. It was issued only when the
  prepare stage reached the first run, and the prepare stage then waited a
  whole walk for it.

Mends
-----

- The re-walk buffer has ``2 * LEVELS + 6`` entries, and the early request
  register reloads in the cycle in which the front takes it (0fa4c66).
- Every run passes the read stage, and a continuation into a beat decided
  as needing a re-walk enters the re-walk state at once; the run counts of
  the next beat are loaded at every advance (0fa4c66).
- The result queue has ``6 * LEVELS + 24`` entries, two walks and four
  spare, with a six-bit index (0fa4c66).
- A terminal beat with more than 32 bytes after its own run takes a pair of
  buffer entries. A pair check passes the entries in allocation order and
  issues the second re-walk as soon as the first result shows that its run
  ends inside the beat (0fa4c66).

Figures
-------

Write beats in the window, scratch bench on the named RTL at ``LEVELS`` 3
unless stated. pair32 is two 32-byte leaf nodes per element (extent 64,
stride 128, aligned packets), pair64 two 64-byte leaf nodes (extent 128,
strides 128 and 256, packets of 2 to 30 beats at 64k + r), both in
windows of 8,000 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - pair32
     - pair64
   * - aadf152
     - 3,553
     - 6,237
   * - 16 entries, request reload, 28 results
     - 5,333
     - 6,229
   * - and re-walk runs through the read stage
     - 8,000
     - 6,214
   * - and 40 results
     - 8,000
     - 7,622
   * - and a continuation straight into the re-walk state
     - 8,000
     - 8,000

The result queue against pair64 at ``LEVELS`` 3, with everything else of
0fa4c66 in place: 28 entries 6,243, 34 entries 7,171, 38 entries 7,781,
40 entries 8,000. ``6 * LEVELS + 24`` and ``2 * LEVELS + 6`` gave 8,000 in
both windows at ``LEVELS`` 2, 3 and 4.

A pair for every terminal re-walk cost pair32 14 write beats (7,986), since
a pair takes two entries; pairs only where more than 32 bytes are left
after the beat's own run gave 8,000 again. Without pairs, the bench's mixed
trees (d6640a3, six draws of three windows) showed 997, 997 and 998 write
beats in three windows at ``LEVELS`` 3; with them, 1,000 in every window at
``LEVELS`` 2, 3 and 4.

One fault of the first version was found by the bench before commit: the
counts of the next beat were loaded only at advances from the waiting and
continuation states, so an advance from the own-run state into the re-walk
state used the old beat's counts, and the deep run wrote 32 bytes at a
wrong address at cycle 1,801. The counts now load at every advance.

Area and placement
------------------

Synthesis of 0fa4c66 gives 161,137 cells and 45,823 um2 of cells and
macros (r43, 61915b5: 138,820 and 41,949), 56.8% of the fixed core against
the floorplan target of 52%. The sequencer alone, synthesized to generic
gates, grows from 57,438 gates (28 results, 4 re-walk entries) to 65,745
(28, 12), 75,044 (34, 12) and 88,077 (42, 12). Each result entry costs
about 1,600 gates, 351 of them flops and most of the rest its share of the
read ports. The limits hold the die area at 82,005 um2, so the outline
stays, and the utilization item of the floorplan check is open
(``signoff/pending``).

r44 (0fa4c66, 8 threads) placed in 39 minutes at 57.0% utilization with a
worst slack of -252.7 ps and a total of -29.9 ns, against -14.0 ps for r43.
Its worst paths:

.. code-block:: text

   -252.7  19  u_block_sequencer.out_none  -> u_walk_engine.walk_empty/D
   -153.8  21  u_block_sequencer.prepare_select[24] -> read_valid/D
   -148.9  26  u_block_sequencer.prepare_select[24] -> prepare_gap[2]/D
   -123.6  23  u_block_sequencer.entry[13245] -> terminal[25]/D

The first is the sequencer's empty status, an AND of registered flags,
carried through twelve buffers to the walk engine's status register: the
larger sequencer spreads its flags apart. The prepare-stage paths run
through the advance decision, which 0fa4c66 made the select of the run
counts' load; b488443 keeps the next beat's counts in registers of their own
instead. The decider's paths read one-hot selects over 42 entries in place
of 28. The run was stopped in the tree stage, and r45 places b488443.

r45 (b488443, 8 threads) placed in 41 minutes with a worst slack of
-127.2 ps and a total of -28.3 ns. The prepare stage's counts are off the
list. Its worst paths:

.. code-block:: text

   -127.2  26  u_block_sequencer.decide_select[17] -> check_owed/D
   -105.0  20  u_ingress.skid_nonempty -> u_block_sequencer.decided[12]/D
    -94.3  19  u_block_sequencer.out_none -> u_fill_unit.state[2]/D
    -81.8  10  g_level[2].u_walk_level.o_valid -> u_walk_engine.stage[0][387]/D

The first group runs from the decision through the pair flag (the beat's
rest after its own run, compared with 32 behind the decider's read) into the
adders of the pair check's and the buffer's counts. The second is the
ingress push, decoded into the 42 entries' writes. The third is the
sequencer's idle flags into the fill unit's wait. None of these was closed
in this session; the next step is a registered per-entry pair flag beside
the decider's other per-entry tests, counts updated from bounds formed ahead
of the late decision (as ``room_next`` is), and the push decode and the
idle flags placed or registered closer to their readers. The block has not
been taken past placement.


Review
------

A review of 0fa4c66 and fc43738 in a scratch copy of the bench found no
wrong, doubled or missing byte, no hang and no assertion in about 5,500
random packets (trees of one to ``LEVELS`` + 2 levels, leaf runs of 8 to 64
bytes, pairs, chains, recirculating and stepped re-walks, host pauses with
a full result queue, invalidations, ``tkeep`` errors, ``rst_n`` and
``presetn`` mid-traffic, ``LEVELS`` 2 to 4). It found the write rate short
where packets start inside an element of several nodes (RR-3): with two
32-byte leaf nodes per element and packets at 64k + 8, 6,270 of 8,000 W
beats at ``LEVELS`` 3, one-beat packets 4,108. A probe showed the re-walk
buffer within one entry of full in 1,857 of 3,000 cycles, the decider
stalled for a free entry in the same cycles, the result queue full and the
walk front idle in 643. The bench's pair32 window starts its packets at
element starts, where no pair is taken, so it cannot see this. With 42
buffer entries most such windows reached 3,000 of 3,000. The review also
found short last beats in elements of one node falling short on the RTL
before the change as well (RR-4).
