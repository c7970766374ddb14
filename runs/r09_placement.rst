r09: placement after shortening the walker, sequencer and ingress paths
=======================================================================

The placement of 713f9c8 (r07) missed the -47 ps target by 159 ps, in
the places that r06 names. Four RTL changes followed:

- ``walk_level``: the leaf is read only where ``o_done`` is set and the
  remainder only where it is not, so ``o_leaf`` is taken from every walked
  node and only ``c_done`` selects it, and ``o_rem`` takes the slot's
  remainder without a select. A leaf slot's displacement is the path
  displacement, so the slot's leaf bit leaves the ``o_disp`` select. The
  16-bit compares are written as a tree.
- ``block_sequencer``: the slot lengths and block displacements are formed
  again at the result input, and the read stage is only the select.
- ``ingress``: the head-data select is held in four copies, one per 128-bit
  lane group.
- ``walk_engine``: the next offset of a joined push is registered at the
  push, so the join test is an equality.

The bench passes (16 of 16 items, latency 28 cycles, both rates 1,000), as
do the four-state simulation and the mutants (28 of 30 and 18 of 20). The
flow of the same commit placed it at four threads, and the CI run of
commit 86ae51a at eight threads gave the same figures to the bit::

   tns max -13430.91
   wns max -73.73
   worst slack min -15.64

.. list-table::
   :header-rows: 1

   * - Unit
     - r07 placement: endpoints, worst (ps)
     - r09: endpoints, worst (ps)
   * - ``g_level[2]``
     - 194, -205.9
     - 17, -35.5
   * - ``u_block_sequencer``
     - 395, -132.5
     - 498, -61.4
   * - ``g_queue[0..7]``
     - 1 each, -115.5
     - 1 each, -24.1
   * - ``g_level[1]``
     - 103, -104.6
     - 10, -73.7
   * - ``u_ingress``
     - 74, -93.7
     - none
   * - ``u_fill_unit``
     - 40, -62.6
     - 43, -56.7
   * - ``u_write_master``
     - 120, -102.7
     - 51, -53.0

The target is still missed. The worst paths left are the slot decode and
select in ``g_level[1]`` (``o_rem``, ``o_disp``), the sequencer's decider
flags (``continued``, ``rewalked``, ``terminal``), and ``entry_bytes`` on
the push from the ingress. A second trial with hand-written parallel-prefix
adders in the walker and the sequencer placed at -154.5 ps, with units that
it did not touch worse too, so part of the spread between runs is placement
variation; it was reverted. The clock tree and repair were not run on this
placement, and the routed pass r08 is of the RTL before these changes.
