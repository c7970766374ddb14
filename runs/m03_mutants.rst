m03: mutants after the RTL mends of r40 to r42
==============================================

The sign-off's mutants check on a004b31 (the RTL and bench of
``runs/r40_rtl_faults.rst``), 4 cores beside two flow runs, passed both
bars in 669 s: 27 of 30 caught over all modules and 17 of 20 in control
logic, with one more control draw found equivalent by the check and seven
draws set aside by the check's rule (a RAM's idle pins, unused reads or
scan mode) and drawn again. Coverage on the same commit: 99.62% of lines
and 99.18% of branches. The same check on 61915b5 (the prepare stage's
first repeat run of 398ae42 added) gave the same counts and the same six
survivors in 664 s, and coverage 99.62% of lines (1,840 of 1,847) and
99.18% of branches (729 of 735).

The six survivors are those of the earlier records, for the reasons given
there:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Record
   * - 8
     - ``csr.sv``: ``config_start`` stuck at 0 in the update of
       ``config_busy``
     - m01
   * - 9
     - ``clock_gate.sv``: the clock of resident-list entry 96's gate
       inverted
     - m01
   * - 18
     - ``block_sequencer.sv``: ``rewalk_count_down`` stuck at 1 in the
       update of ``rewalk_none``
     - m02
   * - 91
     - ``block_sequencer.sv``: ``~loop_go`` stuck at 1 in the update of
       ``out_none``
     - m02
   * - 105
     - ``walk_engine.sv``: the reset value of ``discard_first`` stuck at 1
     - m01 (105)
   * - 110
     - ``walk_engine.sv``: ``inval_target`` loaded in every cycle
     - m01 (109)

None of the thirty and twenty draws fell in the new logic of the
sequencer's repeat runs or of its count of pushed entries, so the mutants
say nothing about those parts. Their cases in the bench are the ``small``
run's re-walk windows and the ``backpressure`` run's held and random long
blocks.
