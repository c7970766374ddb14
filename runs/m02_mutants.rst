m02: mutants after the placed-slack changes
===========================================

The sign-off's mutants check on 1bed87e (the RTL of ``runs/r17_placed_slack.rst``
with the bench's check of ``STATUS.IDLE``) passed both bars in 326 s: 27 of
30 caught over all modules and 18 of 20 in control logic, with one more
control draw (94, on ``inval_target``) found equivalent by the check. The
draw follows the RTL, so the numbers differ from m01's, and m01's survivor
109 (``inval_target`` loaded in every cycle) was not drawn this time.

Survivors 8, 9 and 105 are m01's (``csr.sv`` ``config_start``, the clock
gate of resident-list entry 96, the reset value of ``discard_first``), for
the reasons given there. The two new ones:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port-level test sees it
   * - 18
     - ``block_sequencer.sv``: ``rewalk_count_down`` stuck at 1 in the
       update of ``rewalk_none``, so the flag can read zero while a re-walk
       is still owed
     - The sequencer's ``idle`` and ``empty`` outputs never change. A re-walk
       is owed from its decision until the prepare stage uses its result,
       decisions need the entry's result and go in beat order, and only a
       piece built after the re-walk frees the entry. While a re-walk is
       owed, the result queue is therefore not empty and its head entry has
       its result, so both outputs are already 0 through those terms. A
       probe over 36 bench runs saw the flag wrong in 35,114 cycles and
       neither output change.
   * - 91
     - ``block_sequencer.sv``: ``~loop_go`` stuck at 1 in the update of
       ``out_none``, so the flag can read zero with a piece still queued
     - ``empty`` never changes, because a queued piece's beat keeps its
       result entry. ``idle`` changed in 20 cycles of the same probe, each a
       beat whose miss had just marked it while a piece of the beat before
       it was still queued. In all 20 the walker was busy and the fill unit
       was still in its first state, so the fill's wait was not decided
       there. Where it could act, it would only let a descriptor header
       read leave while a finished piece is queued, which the interface
       allows: the piece's walk is over and pieces read no node rows.
