RTL freeze
==========

The RTL is frozen at commit 739da8a. Any later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its run
record.

At freeze the bench passes under the sign-off (16 of 16 items, hit latency
28 cycles, both rates 1,000), coverage and mutants pass, and the four-state
simulation passes. Synthesis gives 137,340 cells, and 52% utilization at
an aspect of 2.5:1 gives this outline (placement of r09):

.. list-table::
   :header-rows: 1

   * - Area
     - Size (um)
     - Area (um2)
   * - Die
     - 450.728 x 181.491
     - 81,803
   * - Core
     - 448.686 x 179.280
     - 80,440

Open at freeze: the placed slack before repair is -73.7 ps against -47 ps
(r09), and the routed pass r08 is of the RTL before the r09 changes, so the
frozen RTL has not yet been routed.
