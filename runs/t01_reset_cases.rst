t01: the bench against each reset case
======================================

Not a layout run: the bench's ``resets`` run, read case by case against the
reset rules of the rx_dte interface (Clocks and resets, Registers) and the
rx_dte specification (Register file and crossings), then extended where a
case was tested only in part. The interface names two resets, ``rst_n`` for
the ``clk`` domain and the three AXI links and ``presetn`` for the register
file on ``pclk``. The ``csr`` unit's ``clk``-domain reset is a copy of
``rst_n`` inside the block and is not a port, so the bench reaches it only
through ``rst_n``.

Read for this record: ``tb/rx_dte_tb.sv`` (the reset monitors, the stream source, the AXI
slaves, the APB master, ``clk_reset``, ``pclk_reset``, ``start_up``) and
``tb/rx_dte_tb_tests.svh`` (``test_resets`` and what it calls:
``pclk_reset_with_access``, ``check_refetch``, ``check_agreement``,
``reset_in_transfer``, ``clk_reset_in_transfer``, ``check_reset_values``,
``check_counters``, ``check_err_status``, ``check_irq``).

Cases on main
-------------

Line numbers are those of ``tb/rx_dte_tb_tests.svh`` (``T``) and
``tb/rx_dte_tb.sv`` (``B``) at commit ea617c1, before the change. Every run carries the monitors of B 275-363:
no handshake output high while its reset is low, also 1 ps after each reset
edge, ``bready`` low for two edges after the release of ``rst_n`` and high
by the eighth, ``pready`` low at the first ``pclk`` edge after the release of
``presetn``, and ``tready`` low until ``ENABLE`` can have come back.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 30 22

   * - Case
     - Reset
     - Where (run ``resets``)
     - What is checked
     - On main
   * - Each reset alone
     - ``rst_n``
     - quiesced reset of 600 edges (T 1319-1352), DR-4 (T 1354-1379), DR-5
       (T 1381-1415)
     - The held counters read the same during and after the reset,
       ``CLK_RESET`` reads 1 at least once, ``CTRL`` and ``DESC_BASE_LO`` are
       kept, the counts restart from 0, every cached handle is fetched again
       once, and the traffic after it is written exactly.
     - In part. The register file is only read during the reset.
       ``ERR_STATUS``, ``IRQ_ENABLE``, ``irq``, ``IDLE`` and a write made
       during the reset are not looked at.
   * -
     - ``presetn``
     - presetn alone (T 1417-1461)
     - ``tready`` falls, the bytes accepted before are written and no beat is
       accepted after, every register reads its reset value, and the cache is
       kept (no fetch).
     - In part. ``IDLE`` is not read after the reset.
   * - In mid-traffic
     - ``rst_n``
     - DR-4 (in a stream handshake), DR-5 (three node beats of a fill in),
       both resets (T 1463-1499, random backpressure)
     - The monitors, the abandoned packet is dropped, no stale beat is
       written, and the counters match.
     - In part. The write burst that DR-5 is about was open only by chance
       (a note, not a check), and it was closed in one of the three rounds.
   * -
     - ``presetn``
     - presetn alone, with ten packets under way
     - As above.
     - In part. No APB access was under way at the fall.
   * - First cycle after the release
     - ``rst_n``
     - DR-5 and both resets offer a beat in the first cycle (T 1404-1407,
       T 1475-1484)
     - The beat waits for ``ENABLE`` and is written. The AXI slaves hold
       ``arready``, ``awready`` and ``wready`` high from the first cycle.
     - In full.
   * -
     - ``presetn``
     - ``pclk_reset_with_access`` (T 1224-1251) in presetn alone and both
       resets
     - An APB read of ``ID`` or a write of ``IRQ_ENABLE`` starts at the
       release and takes at most two wait states, and the write is read back.
     - In full.
   * - Minimum length, alone
     - both
     - 48 ``clk`` edges in DR-4, DR-5 and the crossing cases, 4 ``pclk``
       edges in presetn alone and the crossing cases
     - As for each case.
     - In part. That the ``pclk`` half sees a ``rst_n`` of the minimum length
       was seen only through the resent ``ENABLE``.
   * - Minimum length, together
     - both
     - ``start_up(exact)`` of this run, both resets (T 1463-1499)
     - Reset values, traffic, counters and refetch.
     - In part. The two falls were drawn independently over 40 ns, so a
       round could reset one domain after the other without overlap.
   * - Random start state
     - both
     - start-up from the first flop state, both resets after random traffic
     - As above.
     - In part. The RTL starts from zeros, and random flop states come only
       from the sign-off's gatesim, which CI does not run. The sign-off's
       ``resets`` run now starts from a random state (Random start below).
   * - Each cycle of a transfer
     - ``rst_n``
     - ``reset_in_transfer`` (T 1613-1737) in each of eight ``pclk`` cycles of
       the four transfers, ``clk_reset_in_transfer`` (T 1522-1610) in each
       of sixteen ``clk`` cycles
     - No lost, doubled or mixed transfer, and both domains agree on
       ``DESC_BASE``.
     - In part. Every cycle is hit, but each step finds the toggle of its
       crossing going the same way, because the reset before it cleared
       every toggle.
   * -
     - ``presetn``
     - ``reset_in_transfer`` in each of eight ``pclk`` cycles, at a random
       point of the cycle
     - As above, after ``configure``.
     - In part. The ``clk`` half of a transfer lasts a few ``clk`` cycles and
       was hit only at random points. ``configure`` rewrote both domains
       before the first check, so a ``clk`` domain left enabled after
       ``presetn`` was not seen.

What was added
--------------

Everything is in ``test_resets`` and adds no run, since the bench already has
the twelve that the sign-off allows. Line numbers are those of the changed
``tb/rx_dte_tb_tests.svh`` at commit 343b158.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Stimulus
     - New checks
   * - ``rst_n`` alone (T 1342-1413)
     - The quiesced reset lasts 1,000 edges, with a ``tkeep`` error and its
       interrupt enable standing over it. ``SNAP``, ``DESC_BASE_HI`` and
       ``CTRL`` (``ENABLE`` set) are written while it lasts.
     - Every ``STATUS`` read during the reset shows ``CLK_RESET`` and not
       ``IDLE``, ``SNAP_BUSY`` stays clear, ``irq`` stays high at every
       ``pclk`` edge, and ``ERR_STATUS`` and ``IRQ_ENABLE`` are kept.
       ``tready`` rises within eight ``pclk`` cycles of the release, and
       every fetch after it is at the base written during the reset.
   * - ``rst_n`` at its minimum length (DR-4, T 1415-1447)
     - ``STATUS`` is read back to back from the fall until after the
       release of each 48-edge reset.
     - ``CLK_RESET`` reads 1 at least once.
   * - ``rst_n`` in mid-traffic (DR-5, T 1449-1486)
     - The reset falls only once three node beats are in and a write burst
       is open (an address without its response, or W beats offered), with
       responses delayed by up to 60 cycles.
     - Those of main.
   * - ``presetn`` alone and in mid-traffic (T 1488-1533)
     - In one round of three, ``presetn`` falls in the access phase of a
       write of ``IRQ_ENABLE``.
     - ``IRQ_ENABLE`` reads 0 after it, and ``IDLE`` reads 1 once the
       traffic has drained.
   * - Both resets together (T 1535-1576)
     - A configuration, invalidation or snapshot transfer is under way. The
       falls are placed so that the two resets always overlap, in either
       order: ``presetn`` 10.5 to 19.5 ns after a ``pclk`` edge, ``rst_n``
       0.2 to 31 ns after it.
     - ``IDLE`` reads 1 and ``CLK_RESET`` 0 before anything is written.
   * - ``presetn`` in each ``pclk`` cycle of a transfer (T 1842-1966)
     - As on main.
     - ``tready`` stays low for 200 cycles while ``CTRL`` holds its reset
       value, before ``configure`` writes it (T 1898).
   * - ``presetn`` in each ``clk`` cycle of a transfer (T 1589-1605,
       T 1747-1839)
     - ``presetn`` falls between the edges of each of the first sixteen
       ``clk`` cycles of the four transfers, counted from the end of the
       write or from the error beat, as the ``rst_n`` sweep does.
     - ``tready`` stays low, ``CTRL`` and ``DESC_BASE_HI`` read 0 and the
       next fetch is at base 0, ``INVAL_BUSY`` and ``SNAP_BUSY`` clear, no
       handle of the group but the target is fetched again and a later
       invalidation takes effect, ``COUNT`` reads 0 and a later snapshot is
       exact, ``ERR_STATUS`` reads 0 and a later error is reported.

In both ``clk`` sweeps every odd step first makes one more transfer of its
kind (``flip_toggle``, T 1621-1640). A reset clears every toggle, so without
it each step found the toggle of its crossing going the same way, and a
crossing that is wrong in one direction only passed (F8 below).

``presetn`` now never falls at the instant of a ``pclk`` edge.
``pclk_reset`` could draw a fall exactly on the falling edge, where the
monitor at that edge races the gate of ``apb_pready``, so every fall goes
through ``pclk_reset_now``, which moves such a fall on by 0.1 ns.

Results on main's RTL
---------------------

The sign-off on main's bench and on the changed bench (before the toggle
flip and the edge guard), ``signoff run signoff/rx_dte.toml --only
lock,design,bench`` from the worktree::

   main's bench     PASS  bench        16 of 16 items passed, 95 s
   changed bench    PASS  bench        16 of 16 items passed, 122 s
   both             SIGNOFF PARTIAL rx_dte (not signed off): 3 passed

Every run's last line was ``BENCH PASS`` in both. The final bench, built with
the sign-off's Verilator command on a copy of the worktree and run with its
command line (``+verilator+seed+1 +test=NAME +period_ns=0.941``), again gave
``BENCH PASS`` in all twelve runs. Only the ``resets`` run changed:

.. list-table::
   :header-rows: 1

   * - Bench
     - ``resets`` run, ``clk`` cycles
     - ``resets`` run, CPU s
     - All twelve runs, ``clk`` cycles
   * - main
     - 152,169
     - 8.1
     - 329,904
   * - changed
     - 195,597
     - 12.0
     - 373,332

The CPU times are of the two ``resets`` runs one after the other on one core.
The twelve runs of the final bench took 25.3 s of CPU one after another,
within the sign-off's 40 s. The sign-off's own ``rtl_simulation_s`` read
26.9 s for main's bench and 34.6 s for the changed one, on a machine under
different load. Seeds 2 and 3 of the ``resets`` run (``+seed=N``) pass on
the final bench, and seeds 2 to 7 passed on an earlier state of it.

The runs of the ``resets`` test from random flop states are given under
Random start below.

Bad inputs
----------

Each fault is one change to ``rtl/csr.sv`` in a scratch copy of the
repository with the changed bench, built with the sign-off's Verilator
command and run as ``+test=resets``. F8 was run twice, first with the
bench before the toggle flip, where it passed, then with the final bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - Fault
     - Change
     - First failing line of the new checks
     - Other lines that failed
   * - F1
     - ``ERR_STATUS`` also cleared while ``clk_running`` is low
     - ``irq fell during rst_n alone with ERR_STATUS.TKEEP and its enable
       set``
     - ``ERR_STATUS during rst_n: 030 reads 00000000, expected 00000001``
   * - F2
     - The snapshot sender is not cleared while the ``clk`` domain is in
       reset, and takes a ``SNAP`` write then
     - ``STATUS 0000001a after a SNAP write during rst_n, which must be
       ignored``
     - ``COUNT_0 0 during rst_n, expected the held 137`` (main's check)
   * - F3
     - ``CTRL``, ``DESC_BASE`` and ``IRQ_ENABLE`` ignore writes while
       ``clk_running`` is low
     - ``tready never rose after a quiesced rst_n, with ENABLE written during
       it``
     - ``CTRL written during rst_n: 004 reads 00000000, expected 00000001``
   * - F4
     - ``CLK_RESET`` set only after six ``pclk`` cycles of ``clk`` reset
     - ``STATUS.CLK_RESET never read 1 during rst_n of the minimum length``
     - none
   * - F5
     - A write of ``IRQ_ENABLE`` is posted one cycle and survives
       ``presetn``
     - ``after presetn: 034 reads 0000000f, expected 00000000`` (main's
       reset-value check, reached by the write cut by ``presetn``)
     - none
   * - F6
     - ``IDLE`` reads 0 after ``presetn`` until ``CTRL`` is written
     - ``STATUS never showed IDLE after presetn alone, with ENABLE taken as 0
       (last 00000000)``
     - the same line after both resets
   * - F7
     - The ``clk`` half of the configuration crossing ignores ``presetn``
       (``config_clear`` and ``config_new`` without ``pclk_running``)
     - ``tready high after presetn in pclk cycle 0 of a configuration
       transfer, with CTRL at its reset value``
     - ``beats accepted after presetn without ENABLE`` (main's check, in two
       of three rounds)
   * - F8
     - The ``clk`` half of the error crossing ignores ``presetn``
       (``error_pending``, ``error_start`` and ``error_done`` without
       ``pclk_running``)
     - ``ERR_STATUS after presetn in clk cycle 1 of a error transfer: 030
       reads 00000001, expected 00000000``
     - none, and ``BENCH PASS`` without the toggle flip
   * - F9
     - ``IDLE`` reset to 1 in the ``clk`` domain
     - ``STATUS 00000013 during rst_n, expected CLK_RESET set and IDLE
       clear``
     - none

Each run ended in ``BENCH FAIL``. F8 shows the gap that the toggle flip
closes. Where the error takes its toggle from 1 to 0, the cleared receiver
and the uncleared sender agree after ``presetn``, so the error is lost as it
should be. Where it takes the toggle from 0 to 1, the error is delivered
after the release. Without the flip every step of the sweep came in with the
toggle at 1.

Random start
------------

The sign-off builds the bench with ``--x-initial unique --x-assign
unique``, so ``+verilator+rand+reset+2`` gives every flop, SRAM model word
and uninitialized bench variable a random value at time 0. Each
``plusargs`` entry of ``design.json`` is one run and can carry several
plusargs separated by spaces. The run is named after them
(``test=resets,verilator+rand+reset+2,verilator+seed+2``), and its command
line puts ``+verilator+seed+1`` before the entry and ``+period_ns=0.941``
after it. Verilator takes the last ``+verilator+seed``, so the entry's seed
sets the start state. The stimulus does not change with it, because the
bench reseeds ``$urandom`` from ``+seed``.

The design check allows twelve runs, and a thirteenth entry gave
``fail bench/runs: 13 runs (at most 12)``. The bench already has twelve, so
the ``resets`` entry itself now starts from a random state::

   +test=resets +verilator+rand+reset+2 +verilator+seed+2

The other eleven runs start from zeros as before.

Each unit's reset copy is random until the first ``clk`` edge after
``rst_n`` falls, and the RTL assertions that it disables fire at that edge
on flops that no reset has cleared yet. The bench therefore turns every
assertion off at time 0 (``$assertoff``, in ``assertions_after_start`` of
``tb/rx_dte_tb.sv``) and on again (``$asserton``) at the third ``clk`` edge
after both resets have been released. ``u_reset_clk`` releases on the second
edge and each unit's copy one edge later (rx_dte specification, Register
file and crossings), so at that edge every unit has left reset with its
registers cleared. Later resets need nothing, since the copies are then
valid. The bench has no assertions of its own, and a run fails if the RTL's
are still off when it ends.

Verilator 5.046 honours both tasks in this build, for concurrent and
immediate assertions. In a probe of one unit with both kinds, 2 of 12
random starts stopped at the first edge without ``$assertoff`` and none
with it, and an assertion broken after ``$asserton`` still stopped the run.

Runs of ``+test=resets`` with the sign-off's build of the bench, one at a time
on one core:

.. list-table::
   :header-rows: 1

   * - Bench
     - Start
     - Result
     - Wall time
   * - Before the change
     - ``+verilator+seed+1`` to ``10``
     - 3 passed (seeds 4, 8, 10). 7 stopped at time 0 on
       ``counter zero flag differs from its count`` or ``re-walk run read
       through a stale select`` (``block_sequencer``), or ``walk queue
       overflow`` (``walk_engine``).
     - 
   * - Final
     - zeros
     - ``BENCH PASS``
     - 8.9 s
   * - Final
     - ``+verilator+seed+1`` to ``10``
     - ``BENCH PASS`` in all ten, each printing the same lines as the
       zero start
     - 8.6 to 10.0 s

The sign-off on the final bench, ``signoff run signoff/rx_dte.toml --only
lock,design,bench``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 63 s
   SIGNOFF PARTIAL rx_dte (not signed off): 3 passed

Its ``rtl_simulation_s`` read 21.1 s, against 18.8 s for main's bench on the
same machine, within the 40 s for all runs. The eleven zero-start runs
printed the same lines as with main's bench.

The bad input F10 was made in a scratch copy of the repository with the
final bench. It removes the reset of ``dropping`` in ``rtl/ingress.sv``,
which discards the rest of a packet after a ``tkeep`` error, although
``rst_n`` clears every ``clk`` register (rx_dte interface, Clocks and
resets). ``dropping`` is set only inside a packet whose error beat is not
its last, and no such packet stands at a reset of this run, so a zero start
cannot show the fault.

.. list-table::
   :header-rows: 1

   * - Start
     - Result
   * - zeros
     - ``BENCH PASS``
   * - ``+verilator+seed+2``
     - ``BENCH FAIL``, first line ``warm-up did not drain: 0 beats queued, 16
       bytes unwritten`` at cycle 20,271
   * - ``+verilator+seed+1`` to ``10``
     - Failed at seeds 2 and 10 in the same way, passed at the other eight

The sign-off on the scratch copy read ``FAIL  bench  15 of 16 items
passed`` with ``fail run/test=resets,verilator+rand+reset+2,verilator+seed+2:
BENCH FAIL``. The entry's seed was chosen after this sweep, so that the run
is seen to fail on F10. With the release edge count set beyond the end of
the runs, every run failed on ``RTL assertions still off at the end of the
run`` (``FAIL  bench  0 of 12 items passed``). The scratch copy was then
removed.

Open
----

- ``reset_in_transfer`` (each reset in each ``pclk`` cycle of a transfer)
  still finds each toggle going one way only. The flip is in the two ``clk``
  sweeps, which hit the same crossings but not at every ``pclk`` step of the
  acknowledge.
- The sign-off makes one random start of the ``resets`` test. A one-bit
  register left without its reset is caught only where that start sets it
  (2 of 10 seeds for F10), and more seeds would need runs beyond the twelve.
- The zero-start ``resets`` run is no longer in the sign-off. It was run
  outside the sign-off for this record and printed the same lines as the
  random starts.
- The gatesim check was not run. It adds its own random starts and an
  all-ones start to every run, and whether its plusargs come before or after
  the entry's was not looked into. If they come before, the entry's
  ``+verilator+rand+reset+2 +verilator+seed+2`` replaces them in all four
  netlist runs of ``resets``.
- A write of ``INVAL`` while ``CLK_RESET`` is set is not tested, since
  ``rst_n`` empties the cache and no port shows whether it was ignored.
- On the master ports the first cycle after ``rst_n`` is covered only by the
  ready inputs, which the AXI slaves hold high. A peer that offers
  ``rvalid`` or ``bvalid`` then would break the AXI rules, so it is not
  tried.
- The rules that ``INVAL`` and ``SNAP`` writes are ignored while
  ``CLK_RESET`` is set, and that ``IDLE`` reads 0 while the ``clk`` domain is
  in reset, stood in the specification (Register file and crossings) but not
  in the interface, which is meant to be enough to verify from; the
  interface now states both.
