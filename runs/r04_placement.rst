r04: placement with the sequencer's build select split
=======================================================

In r03 the worst paths started at the sequencer's one-hot build select,
whose bits each drove about 250 entry bits through buffer chains of about
450 ps, and at the ingress, where the ``tkeep`` check (about 440 ps) fed the
request handshake that fans out to over 90 flops. Commit acdd232 keeps eight
copies of the build select, each driving an eighth of the entry bits, and
starts the ``tkeep`` check on the input pins so that the capture stage only
joins eight groups. The flow of commit 9e8a39f placed it with four threads
(the other runs use eight, so the figures are not bit-exact with a CI run).

::

   tns max -10650.29
   wns max -90.59
   worst slack min -16.29

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - Cells
     - 132,310
     - 131,658
   * - Worst setup slack (ps)
     - -125.3
     - -90.6
   * - Total negative slack (ns)
     - -10.6
     - -10.65
   * - Worst hold slack before repair (ps)
     - -12.5
     - -16.3
   * - SLVT share
     - 4.8%
     - 4.7%

The ingress no longer appears among the worst paths. The sequencer's build
stage still ends at the first-piece registers:

::

   slack stages  startpoint                                         endpoint
   -90.6     26  u_block_sequencer.g_build_select[5].select_q[21]   u_block_sequencer.at[2]
   -81.5     26  u_block_sequencer.g_build_select[5].select_q[21]   u_block_sequencer.g_segment[1].segment_q[7]
   -74.2     25  u_block_sequencer.g_build_select[5].select_q[12]   u_block_sequencer.g_segment[1].segment_q[6]

The first-piece limit is formed in the same cycle as the select. The next
change moves it to the following cycle, which takes the one spare cycle of
the latency budget (27 to 28 cycles) and one more result-queue entry. The
decider's registers (``terminal``, ``rewalked``, ``continued``) are at about
-70 ps in the same report. The placement gate, the floorplan check and the
early sign-off were not run on this database; they ran on r03.
