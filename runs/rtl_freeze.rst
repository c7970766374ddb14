RTL freeze
==========

The RTL is frozen at commit 739da8a. Any later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its run
record.

At freeze the bench passes under the sign-off (16 of 16 items, hit latency
28 cycles, both rates 1,000), coverage and mutants pass, and the four-state
simulation passes. Synthesis gives 137,340 cells, and 52% utilization at
an aspect of 2.5:1 gives this outline (the floorplan of the committed RTL,
the same in CI's run of f938401 and in r10; an earlier version of this table
gave 450.728 x 181.491 um from a synthesis in r09's own build folder that is
not the committed RTL's):

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Area (um2)
   * - Die
     - 451.284 x 181.714
     - 82,005
   * - Core
     - 449.226 x 179.550
     - 80,659

Open at freeze: the placed slack before repair is -73.7 ps against -47 ps
(r09), and the routed pass r08 is of the RTL before the r09 changes, so the
frozen RTL has not yet been routed.

Changes after freeze
--------------------

The placed slack of the frozen RTL missed its target (r10, -52.8 ps against
-47 ps), and the cuts of those paths were taken into main from 378c816 to
2fffe54 once r19 placed at -23.5 ps (``runs/r14_path_trials.rst`` and
``runs/r17_placed_slack.rst``). Synthesis of that RTL gives 132,397 cells,
and the same 52% utilization gives a core of 447.28 x 178.74 um. The routed
run r13 and its sign-off figures are of the frozen RTL 739da8a and the
outline above; no routed run of the later RTL has been made.
