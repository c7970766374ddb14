r01: first synthesis and placement
==================================

The first flat synthesis of the full RTL at ``LEVELS`` = 3 (commit 66bf6ae,
with the flow of commit 9e8a39f in its first form) gave far more cells than
the plan's estimate. From the synthesis report:

::

   165923 4.26E+04 cells
   Chip area for module '\rx_dte': 42605.883460
     of which used for sequential elements: 10144.530720 (23.81%)

Of the 42,606 um2, 21,067 um2 are the 16 macros, so the cells take about
21,500 um2 against the estimate of 8,500. There were 34,781 flops. The
largest share was the block sequencer (11,256 flops) and the fill unit
(4,721), then the write master (4,281), the ingress (3,193) and the scatter
(2,798). Placement at 941 ps gave a worst slack of -713 ps and a total of
-3,691 ns.

Diagnosis
---------

The sequencer held every beat's result with all its fields in a 22-entry
queue read through two 22-to-1 ports, plus an 8-entry re-walk buffer, and the
fill unit kept its node map and resident-list table as enable-muxed flops.
Synthesis with RVT in the list mapped 63% of the cells to RVT.

Fix
---

The walk engine was cut down (see r02) and the flow now maps to LVT with
SLVT allowed, and no RVT.

LEVELS
------

The plan sets ``LEVELS`` to the value that comes nearest 50,000 cells at the
first synthesis. The walk engine alone was counted at each value with the
flow's flop mapping (yosys with ABC, LVT at SS), after the cut of r02:

.. list-table::
   :header-rows: 1

   * - LEVELS
     - Walk engine cells
     - With the rest of the block (35,781)
   * - 2
     - 64,139
     - about 99,900
   * - 3
     - 69,377
     - about 105,200
   * - 4
     - 74,543
     - about 110,300

Every value is about twice the estimate, and ``LEVELS`` moves the count by
only 5% a step, so no value holds the size near 50,000. We keep the planned
3. At ``LEVELS`` = 2 the top-level bench's mixed workload window, whose
trees have three levels of nodes, recirculates every request, and its write
rate fell from 994 to 797 beats per 1,000 cycles against the goal of 1,000
(bench run on the RTL of commit 286febc with the top's default changed to 2
in a scratch copy). The size stays an open item; the sign-off's size check
allows 150,000 cells.
