r46 to r49s: pairs requested at the decision, the advance past a finished beat, and the core
===========================================================================================

The bench's small run gained four windows (3cae7f3) that 369fb14 failed at
``LEVELS`` 2, 3 and 4: inside32 2,316, single 1,541, short 2,559 of 3,000
and short16 667 of 1,000 at 3 (design review RR-3 and RR-4). 6508279 and
cc26aae mend both; every window of the small run gives 3,000 of 3,000 (and
1,000 of 1,000, 8,000 of 8,000) at ``LEVELS`` 2, 3 and 4 (``tests/levels/run.sh``,
small run), the bench passes 16 of 16 at 3 with a hit latency of 28, and
``make levels`` passes at 2 and 4.

Sizing
------

W beats of 3,000 at ``LEVELS`` 3 unless stated, small run.

- Result queue, with pairs requested at the decision: ``6 * LEVELS + 20``
  gave pair64 2,930 and ``+ 16`` 2,698, so it stays at ``6 * LEVELS + 24``.
  A last beat that re-walks needs two walks of beats queued ahead of it.
- Re-walk buffer, pairs requested at the decision only (6508279):
  ``2 * LEVELS + 6`` gave single 2,883 (2,945 at 4), ``+ 8`` 3,000 at 2, 3
  and 4. With checked pairs (cc26aae): ``+ 8`` 2,876, ``+ 10`` 2,991,
  ``+ 12`` 3,000 at 2, 3 and 4.

Unequal runs (RR-5), scratch window, one-beat packets 56 bytes into an
element of 60-, 32- and 32-byte leaf nodes (2 to 30 beats in brackets):
369fb14 1,547 (2,828); 6508279 474 (2,616); cc26aae 2,315 (2,976), and
2,480 and 2,191 at ``LEVELS`` 2 and 4. Three 32-byte leaf nodes give 3,000
on both later RTLs.

A random review of 6508279 in a scratch copy of the bench (8,000 packets
per run, four runs at each ``LEVELS`` 2, 3 and 4, trees of one to
``LEVELS`` + 2 levels with unequal runs of 8 to 64 bytes, short last beats
around element ends, host pauses, misses mid-traffic) found no wrong,
doubled or missing byte, no hang and no assertion; it counted about 7,000
pairs a ``LEVELS`` value, of which 5,000 joined, 2,000 were dropped and
1,500 chained, and about 4,500 beats passed by the advance. Run again on
the RTL of cc26aae (two runs at ``LEVELS`` 3 and two at 4, the same seeds),
it passed as well.

Area and placement
------------------

Synthesis (cells and macros, share of the 80,658 um2 core): r46
(6508279 with a buffer of ``2 * LEVELS + 10``) 46,634 um2, 57.8%; s6508
(6508279) 46,317, 57.4%; r47 (8-bit run bytes, b534e26) 45,922, 56.9%;
r48 (cc26aae with ``+ 10``) 46,083, 57.1%; r49s (cc26aae) 46,296 um2,
163,005 cells, 57.4%. Keeping the bytes before and after the walk point as
8 bits saves 395 um2; the checked pairs and their larger buffer cost 374.

Placement, 8 threads, worst slack and total:

- r46: -157.1 ps, -34.1 ns; worst ``prepare_select`` through the skip's
  compare of the next entry's reach and bytes into ``unprepared``, then the
  decider, from an entry's reach through the per-entry run test and the
  42-way OR into ``decide_select`` (-147.4 ps).
- r47: -157.8 ps, -17.8 ns; the same skip path, into ``prepare_select``.
- r48: -158.0 ps, -10.3 ns, with the run tests made as results enter the
  queue; the decider is off the worst list, and the worst paths run from
  ``prepare_select`` through the re-walk state's decision into
  ``prepare_state``, ``prepare_rest`` and ``prepare_gap``; outside the
  sequencer, -79.7 ps into the walk engine's ``req_ready`` and -48.0 ps in
  the fill unit.

The placement target of -47 ps is missed after these three runs; the next
step is the re-walk state's decision (the pair's join test behind the
buffer's one-hot reads). No run went past placement.
