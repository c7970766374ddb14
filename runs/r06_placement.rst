r06: placement of the three-stage sequencer
===========================================

Commit 00c654d gives the block sequencer a read stage between the prepare
and build stages (rx_dte specification, Block sequencer). The entries keep
the leaf's sums and slot displacements as the walker delivers them, and the
slot lengths and block displacements are formed after the read mux, on the
way into the build registers. The bench passes 16 of 16 items under the
sign-off, with a hit latency of 28 cycles and both rates at 1,000.

The flow of commit 00c654d (plus the hold-cell change of post_cts.tcl,
which acts after placement) placed it at eight threads in ``build/flow``::

   tns max -37594.81
   wns max -198.98
   worst slack min -16.07

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r06
   * - Cells after placement (without taps and macros)
     - 131,658
     - 136,989
   * - Standard-cell area (um2)
     -
     - 24,176
   * - Worst setup slack (ps)
     - -90.6
     - -199.0
   * - Total negative slack (ns)
     - -10.65
     - -37.6
   * - Worst hold slack before repair (ps)
     - -16.3
     - -16.1

Intermediate versions of the change had placed at -75 and -50 ps. This one
is worse, and the worst paths are in two places::

   unit                       endpoints       tns     worst
   u_walk_engine.g_level[2]         179  -17543.5    -199.0
   u_walk_engine.u_block_sequencer  286  -12466.3    -194.4
   u_walk_engine.g_level[1]         158   -5770.4    -105.5

In the walker level, the compare of the remainder with the node's sums
decides the slot, and the slot's leaf bit then selects all 150 bits of
``o_leaf``. The flop that starts the path drives 16.8 fF from an SDFHx1
(167 ps of slew), and the select reaches its 150 loads through two
placement buffers (200 ps). In the sequencer, the read mux ends in an OR4
with 250 ps of slew, and the 21-bit displacement add behind it was mapped
as a ripple of 12 MAJ cells (400 ps).

A synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 720 instead of 941 (run
p07) gave a netlist identical to this one, bit for bit: the flow's ABC
script maps for delay without a target, so that setting cannot shorten the
adders. The trial was stopped after placement.

The repair after the clock tree (post_cts.tcl) closed both kinds of path.
On this placement it took 23 minutes and ended at::

   [INFO RSZ-0040] Inserted 384 buffers.
   [INFO RSZ-0051] Resized 1050 instances: 290 up, 0 up match, 0 down, 760 VT
   final | ... |   -9.232 | ... |      -16.6 |      2 | u_walk_engine.u_block_sequencer.u_build_gate.u_icg/ENA

so setup at SS after the tree is within 10 ps at the placement estimate.
The placed figure without repair still misses the -47 ps target, and
stands in signoff/pending. The hold repair that followed found 33,305
endpoints with hold misses, worst -285.8 ps on scan inputs of the ingress
skid buffer, and after 7,800 iterations it had inserted 82 buffers and
stood at -217 ps, so the run was stopped (run r07 takes that up).
