r05: clock tree on the r04 placement
====================================

The first clock-tree runs start from the placed database of the CI run of
commit e23a76b (RTL of acdd232, the r04 figures to the bit). Each probe
builds the tree, hangs the SRAM clock pins on the register tree, and stops
before repair. Latencies are late arrivals at SS from the ``clk`` pin, with
the placement's parasitic estimate and ``set_wire_rc -clock -layer M5``,
read by ``check_clock_tree.tcl`` and a per-branch count.

Stock tree
----------

The tree builder puts the 397 clock gates on a "macro" tree of their own
and the 12,335 ungated registers on a second tree, then balances the two
with chains of delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 397 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 12335 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 109 delay buffers

Both trees got a chain of 10 to 12 BUFx24 (about 250 ps), and the gated
branches still ended 160 ps after the ungated ones. ``-balance_levels``,
``-delay_buffer_derate 0``, a BUFx12f tree and larger sink clusters gave
the same picture::

   FAIL clock_tree:slow:clk:insertion: 830.3 ps (limit 350) ... earliest 668.0 ps
   FAIL clock_tree:slow:clk:skew: 162.3 ps (limit 80) over 35937 sinks

After the tree, the flow's repair started at -500 ps (a clock-gate enable)
and a total of -89 ns over 1,763 endpoints, and after 70 minutes it was
still at -50 ps. That run was stopped.

Own trunk
---------

``clock_trunk.tcl`` builds the plan's trunk before the tree builder runs:
three buffers from the pin, a root at the middle of the sinks, a binary tree
of equal branches (root, two, four) to eight taps across the width, and the
clock gates of each slice on gate nets of twelve, fed from the level above
the taps' branches. The tree builder gets only the taps' leaf nets and the
nets behind the gates (``-clk_nets``), so it builds no macro tree and no
delay chains. Gates with over 64 registers become ICGx4. The tree builder
still splits the two ingress skid gates into copies, whose nets it leaves
without a tree; ``post_cts.tcl`` gives them a two-level tree of its own.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Late arrival at SS (ps)
   * - Ungated registers, by tap
     - 12,335
     - 368 to 487 (tap means 380 to 418)
   * - SRAM clock pins
     - 16
     - 382 to 481
   * - Registers behind small gates
     - about 3,000
     - 393 to 427
   * - Registers behind the sequencer's and write master's large gates
     - about 10,000
     - 408 to 530
   * - Registers behind the ingress skid gates' copies
     - 512
     - up to 555

The trunk brings the earliest sink from 668 to about 370 ps and the skew
from 162 ps to about 185 ps, set by the large gated trees and the copies.
Both limits (350 ps, 80 ps) are still missed. A trial that fed the large
gates from the root net instead loaded the root with their buffers and
moved every sink 50 to 70 ps later (463 to 590 ps); it was reverted.

Where the time goes, on a path to an ungated register (late, SS): pin and
chain 113 ps, root 42, branches 93, tap 22, leaf tree 90, 362 ps in all.
The plan's estimate was 310 ps. The large gated trees add a gate buffer
(45), the gate (35 to 69) and three levels below the gate.
