m01: mutants
============

The sign-off's mutants check on the RTL of commit 95463ea with the bench of
the following commit caught 46 of 53 drawn mutants and passed both bars (26
of 30 over all modules, 14 of 20 in control logic). The check took about
five minutes. Three survivors of the first run got better tests: the level-2
sums memory's address bit 7 (capacity now fills level 2 past row 128), a
level overflow in the middle of a node burst (capacity), and the clk reset
synchronizer's bypass held on (a check of each reset's release at the
ports). Four survivors remain. Each changes nothing that the interface lets
a port-level test see:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port-level test sees it
   * - 7
     - ``csr.sv``: ``config_start`` stuck at 0 in the ``config_busy`` logic
     - Only the time for which ``STATUS.CONFIG_BUSY`` reads 1 changes. The
       ``clk`` domain still holds the new values before the bit clears, and
       the interface gives no lower bound on how long the bit stays set.
   * - 8
     - clock inverted at the clock gate of resident-list entry 96
     - The entry loads its root row at the falling edge instead of the
       rising edge of the same cycle. The row cannot change within that
       cycle and the table is read only in a later state. The miss run uses
       list 96 from two handles and passes with the mutant on.
   * - 105
     - ``walk_engine.sv``: reset value of ``discard_first`` stuck at 1
     - The register is read only together with ``discard_mode``, which
       resets to 0, and the statement that sets ``discard_mode`` also loads
       it.
   * - 109
     - ``walk_engine.sv``: ``inval_target`` loaded in every cycle
     - The register file sends no new invalidation while one is pending,
       so the handle input holds still while the register is read.
