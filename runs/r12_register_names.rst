r12: the frozen RTL with register-array names kept, from synthesis
==================================================================

The frozen RTL (739da8a) built from synthesis in ``build/flow`` with the flow
of commit e9b43b3, eight threads: ``make -C flow place``, the placed report,
then the tree and global-route stages. The only change against r10's flow is
``synth_names.tcl`` at the canonicalize step (``runs/n01_register_names.rst``).

Synthesis and placement
-----------------------

137,108 cells and 41,552 um2 at synthesis (r10: 137,340). Placed timing at
SS, ideal clocks, no repair (``make -C flow report``)::

   tns max -14115.85
   wns max -134.58
   worst slack min -16.99

r10 placed at -52.8 ps and -7.7 ns. The worst endpoints by unit::

   u_write_master           80 endpoints   -4058.5   worst -134.6  data_count[2] -> wdata[485], 11 stages
   u_walk_engine.u_handle_cache   77       -1555.6   worst -126.3  install_handle[1] -> install_way, 15 stages
   u_walk_engine.g_level[2]       29       -1538.6   worst -125.2  node_sums[2] -> o_rem[3], 20 stages
   u_walk_engine.u_block_sequencer 324     -6362.6   worst  -41.9

The write master's worst path is its queue's head select, 11 stages from
``data_count`` to ``wdata``; r09 placed that unit at -53.0 ps and r07 at
-102.7 ps. Which part of the change from r10 comes from the synthesis and
which from the spread between placements was not separated: no second
placement of either netlist was made.

Clock tree
----------

After the tree and its repair, at the placement estimate: setup -0.2 ps on
one endpoint, 90 repair buffers and 1,988 hold buffers (r10: +0.1 ps and
1,735). Our clock check on ``4_1_cts.odb``, one corner a run::

   FAIL clock_tree:slow:clk:insertion: 472.5 ps (limit 350) over 37529 sinks
   FAIL clock_tree:slow:clk:skew: 92.4 ps (limit 80) over 37529 sinks
   PASS clock_tree:fast:clk:insertion: 313.8 ps (limit 350) over 37529 sinks
   PASS clock_tree:fast:clk:skew: 55.0 ps (limit 80) over 37529 sinks

Global route
------------

The global router stopped in its first routing, before any congestion
round::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (481, 89) usage=3416 limit=3400

Global cell (481, 89) lies at x 274.2 to 274.7 um, y 50.7 to 51.3 um, at the
edge of payload SRAM bank 0, lane 0, among 72 cells that include 15
BUFx24 buffers and 6 clock gates. The SRAM spans x 256.384 to 273.104 um,
so the cell lies 1.1 um east of its edge, in the channel beside it. In an
11 x 12 um window there (x 269 to 280, y 45 to 57 um), after the tree, r12
holds 408 cells covering 47% of the window, and r10 347 cells covering 36%
(an OpenROAD count of cells wholly inside the window, on each run's
``4_1_cts.odb``). r10's global route, with the same settings and the old
synthesis, had no overflow. The cause was not traced further.

The sign-off's logic checks on the placed netlist
-------------------------------------------------

``signoff run signoff/rx_dte.toml --only logic`` with ``results`` pointing
at r12's ``3_place.odb`` (scan chains stitched) and its synthesis netlist::

   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  crossings    9 of 9 items passed, 186 s
   FAIL  rtl          7 of 9 items passed, 1485 s
        fail pending/registers: nothing fails under the pending row rx_dte:rtl:registers: remove the row
        fail pending/macros: nothing fails under the pending row rx_dte:rtl:macros: remove the row
        note: not a full proof: 37 of 117486 compare points rest on 20000 random cycles (u_walk_engine.g_queue[0].slot_q[0], ...)

So with the names kept, every register and both SRAM enables match the RTL
on a placed netlist; the check fails only on the two pending rows, which
name misses of r10's netlist. The 15 unpartnered registers that n01's
floorplan netlist showed do not come up here.

Decision
--------

The flow goes back to r10's synthesis for now: ``SYNTH_CANONICALIZE_TCL`` is
not set, and ``synth_names.tcl`` stays in ``flow/scripts`` unused, with this
record. r10's synthesis is the one that has reached global route without
overflow, and its global-route database is the start of the next detailed
route. The register names are what the sign-off's rtl check needs, so the
change comes back in the next run from synthesis, with r12's placed timing
and the hot spot above as the things to look at.
