r07: clock tree by position groups, scan chains re-ordered by arrival
=====================================================================

The tree of r05 left a skew that no repair could absorb. On the placement
of r06, before repair, the late arrivals at SS spread from 373 to 708 ps
(336 ps), and the flow's hold repair met 33,305 endpoints with hold misses,
worst -285.8 ps on scan inputs of the ingress skid buffer. It was stopped
after 7,800 iterations with 82 buffers inserted.

Causes
------

Trials on a copy of the r06 placement, each a tree without repair,
measured at both corners, showed four causes:

- The sequencer's 28 entry gates (340 registers each) had trees reaching
  across the whole sequencer, ending 200 ps after the gate's clock pin.
- The tree builder cloned the two ingress skid gates (659 registers each)
  and left 512 registers on a net without a tree. Those arrived up to 708 ps.
- Up to 33 gate buffers on the two branch nets above the taps made those
  branches 28 to 45 ps later than their siblings.
- The tree builder's depth follows the register count of a net: from the
  tap input to the registers took 115 ps at 477 registers and 172 ps at
  3,467.

The scan chains added a second cause. A link from QN to SI has no logic,
and neighbours by location often hang on different branches. At FF the
early and late arrivals of one flop differ by 35 to 70 ps (derates and
slew), and a link across branches keeps that gap below the point where
the branches split. Such a link fails hold even where both flops are
clocked at the same time.

Fixes
-----

- ``clock_trunk.tcl`` splits every gate with over 40 registers, or with its
  registers spread over more than 100 um, into copies of at least 16
  registers at the middle of their registers, cuts each tap's registers
  into position groups of at most 500 with a buffer each, and hangs the
  gate buffers on gate taps beside the register taps.
- ``scan_restitch.tcl`` re-orders each chain after the tree: same members,
  bins of 10.5 ps of late arrival with the latest first (the width is the
  fast corner's clock-to-QN less its SI hold and 13 ps of uncertainty and
  margin), and inside a bin the flops of one clock buffer stay together.
- ``post_cts.tcl`` runs ``repair_design`` before the repair, because the
  split gates' enable nets are unbuffered, repairs setup before hold, and
  lets hold repair use the kit's HB delay cells.

Trials on the r06 placement, before repair (SS / FF):

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Hold misses at FF (scan inputs + other)
   * - r05 trunk
     - 708 / 530
     - 336 / 278
     - 15,994 + 13,376
   * - Gates split, groups, gate taps
     - 456 / 317
     - 74 / 56
     - 3,737 + 1,714
   * - Same, chains re-ordered
     -
     -
     - 124 below 5 ps + 1,819

The run
-------

Commit 637f187 took the placement of commit 713f9c8 (the same database,
bit for bit, as that commit's CI run; -205.9 ps and -42.2 ns before repair,
much as in r06) through the clock-tree stage at eight threads in 24
minutes::

   Scan restitch: 82 bins, scan links 146216 um before and 185553 um after, 779 links over 20 um, 46 link buffers removed, 61.9 s
   [INFO RSZ-0094] Found 1723 endpoints with setup violations.
       final |  42 |  681 |  207 |  12 |  48 | +0.1% |  0.212 | ... |  0.0 |  0 |
   Took 922 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -setup -verbose
   [INFO RSZ-0046] Found 1950 endpoints with hold violations.
       final |  3 | 1533 |  0 | +0.3% |  5.005 |  0.000 |
   Took 56 seconds: repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -hold -verbose

Setup and hold both close at the placement estimate, with 1,533 hold
buffers against the thousands that r06 had started on. The database has
146,923 cells (26,974 um2, 9.4% SLVT).

Our clock check on the repaired database (``make check-clock-tree``,
placement estimate) still fails both limits::

   FAIL clock_tree:slow:clk:insertion: 513.4 ps (limit 350) ... earliest 373.1 ps
   FAIL clock_tree:slow:clk:skew: 140.3 ps (limit 80) over 37518 sinks
   FAIL clock_tree:fast:clk:insertion: 363.1 ps (limit 350) ... earliest 254.1 ps
   FAIL clock_tree:fast:clk:skew: 109.0 ps (limit 80) over 37518 sinks

The latest sink is a register of the second ingress skid gate
(``entry_keep_ok``), so the skew is wider on this placement than in the
trials (74 ps), and it was not traced further. Of the insertion at SS,
127 ps is the pin's chain of three buffers to the root. Both misses stand
in signoff/pending.
