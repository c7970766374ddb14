r03: placement after the pipelining of the walk engine
======================================================

Commit 95463ea brings the walk engine's stages, the sequencer's piece loop
and build stage, the divider and address unit in carry-save form, a
registered ``apb_pslverr``, a reset synchronizer for each AXI interface and
registered reset copies for each unit. The flow of commit 9e8a39f took it
through detailed placement at 8 threads (24 minutes). From the placed-paths
report (slow corner, ideal clocks, scan flops, clock gates, 5% OCV, 28 ps
setup uncertainty):

::

   tns max -10638.10
   wns max -125.33
   worst slack min -12.54

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - Cells
     - 128,077
     - 132,310
   * - Cell area (um2)
     - 18,697
     - 19,687
   * - Core (um)
     - 439.5 x 175.5
     - 444.85 x 177.66
   * - Utilization after synthesis
     - 51.6%
     - 51.6%
   * - Worst setup slack (ps)
     - -377
     - -125.3
   * - Total negative slack (ns)
     - -499.5
     - -10.6
   * - Worst hold slack before repair (ps)
     - -15
     - -12.5
   * - SLVT share
     - 5.4%
     - 4.8%

The placement gate passed in the flow, func and shift modes, the floorplan
and scan check passed 16 of 16 (channels 15 um, west column 89 um, chains of
2,379 or 2,380 clk flops and 180 pclk flops on chain 15), and the sign-off's
early check passed lock, placement, exceptions, constrained and sdc.

The remaining misses are in two places:

::

   slack stages  startpoint                                  endpoint
   -125.3     25  u_block_sequencer.build_select[11]          u_block_sequencer.at[5]
   -123.1     25  u_block_sequencer.build_select[11]          u_block_sequencer.g_segment[1].segment_q[4]
   -103.7     23  u_block_sequencer.build_select[22]          u_block_sequencer.at[47]
    -99.7     19  u_ingress.capture_keep[2]                   u_ingress.next_offset[25]

Each one-hot select bit of the sequencer's build stage drives about 250 bits
and the first-piece limit is formed in the same cycle. The ingress forms the
next beat's offset from the captured ``tkeep`` in one cycle. Both are over
the target of -47 ps. Clock tree, routing and the hold repair have not been
run on this design yet.
