m04: mutants after the re-walk pairs and the larger queues
==========================================================

The sign-off's mutants check on 9e4b54e (the RTL of 0fa4c66 and fc43738 with
the bench's pair32, pair64 and mixed windows), 4 cores beside a placement,
passed both bars in 826 s: 28 of 30 caught over all modules and 16 of 20 in
control logic, with one more control draw found equivalent by the check and
seven draws set aside by the check's rule and drawn again. Coverage on the
same commit: 99.63% of lines (1,898 of 1,905) and 99.22% of branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason it survives
   * - 8
     - ``csr.sv``: ``config_start`` stuck at 0 in the update of
       ``config_busy``
     - m01
   * - 9
     - ``clock_gate.sv``: the clock of resident-list entry 96's gate
       inverted
     - m01
   * - 91
     - ``block_sequencer.sv``: ``~loop_go`` stuck at 1 in the update of
       ``out_none``
     - m02
   * - 100
     - ``block_sequencer.sv``: ``result_rewalk`` stuck at 0 in the clock
       enable of result entry 35
     - No input can reach it. A re-walk result carries a re-walk buffer
       index, below 12 at ``LEVELS`` 3, so a re-walk result never names
       entry 35 and the enable is the same with or without the term. The
       same change at an entry below 12 writes a re-walk result into a
       beat's entry; no such draw was made.
   * - 103
     - ``walk_engine.sv``: the reset value of ``discard_first`` stuck at 1
     - m01 (105 in m03)
   * - 108
     - ``walk_engine.sv``: ``inval_target`` loaded in every cycle
     - m01 (110 in m03)

Survivor 18 of m02 and m03 (``rewalk_count_down`` in the update of
``rewalk_none``) is gone, because ``rewalk_none`` is now formed from the
next count. Draws in logic that 0fa4c66 added or changed were caught by the
``registers``, ``deep`` and ``latency`` runs: the pair check's count of
unchecked entries (19), its read of the present bits (110), the re-walk
state's ready term (21, 92) and the held request flags (20, 27). The list of
draws is ``build/signoff/mutants/mutants/mutants.csv`` of that run.
