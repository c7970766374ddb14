d01: what sets the detailed router's memory
===========================================

On r10's global route, the router's first pass at eight threads (r13) used
5.2 GB when detailed routing started, 23 GB five minutes later, before any
violation was counted, and 38 GB at ten minutes. It peaked at 47.8 GB, and
the pass took 2 h 9 min. On this 47 GB machine that pass swaps, and a
routing that swaps cannot converge in one run. We therefore probed what the
memory follows. The suspects were the thread count, the allocator, the maze
output, the clock nets' non-default rules, the supply shapes, the guides and
the violation count.

Method
------

Every probe read a copy of r10's ``5_1_grt.odb`` and ``5_1_grt.sdc`` in its
own OpenROAD session. Each loaded the design the way the flow's route stage
does (both corners' Liberty, ``setRC.tcl``, propagated clocks) and ran the
flow's command::

   detailed_route -output_drc ... -output_maze .../maze.log -droute_end_iter 0 -verbose 1 -drc_report_iter_step 5

The guides come from the database, as in the flow. Two changes were made to
save time and to count progress:

- Pin access was run once (``pin_access``, four threads, 22 min) and written
  to the database. The probes then ran ``detailed_route -no_pin_access``. On
  the platform's gcd this gave the same result as the flow's single command
  (63 violations, 765 um, 2,992 vias). On this block it gave the same access
  point summary as r13 (13,948 standard-cell and 3,343 macro access points)
  and the same track assignment (792,527 and 114,301 vertical wires).
  Without pin access in the session, routing starts at 4.06 GB instead of
  r13's 5.21 GB.
- ``-verbose 2`` was added. With it, every router worker prints one line
  when it is done. The first pass divides the die into 114 x 46 = 5,244
  workers of 7 x 7 gcells (3.99 um), so the count of those lines gives the
  progress exactly. The router's own "Completing 10%" line comes only at 524
  workers, and no probe got that far.

RSS and peak RSS (``VmRSS`` and ``VmHWM`` in ``/proc``) were read every
20 s. Each probe was stopped at 18 GB, after 12 minutes of detailed
routing, or after a fixed number of workers. Memory is compared at equal
worker counts, because the machine was shared (load average 10 to 35) and
so equal times did not mean equal progress.

Probes
------

RSS in GB. The minute columns count from the router's "Start detail
routing". The worker columns are 1.9%, 3.8% and 5.7% of the first pass.
A blank cell was not reached.

===== ======= ====================== ===== ===== ====== ======== ====== ========= ======================
Probe Threads Setting                1 min 5 min 10 min 100 w.   200 w. 300 w.    Reached, stop
===== ======= ====================== ===== ===== ====== ======== ====== ========= ======================
p1    4       flow's command         6.4   12.4  18.3   6.8 [1]_ 10.9   14.7      409 w. (7.8%), 18.5 GB
p2    8       flow's command         7.6   14.5         7.4      11.7   15.3      392 w. (7.5%), 18.5 GB
p3    4       ``MALLOC_ARENA_MAX=2`` 5.8   11.4         6.6      11.0   15.1 [2]_ 305 w. (5.8%), stopped
p4    4       ``-top_routing_layer``                                              refused (DRT-0510)
              M7
p5    4       no ``-output_maze``    6.6                6.7      10.9             203 w. (3.9%), stopped
p6    4       clock nets' rules      7.0                6.8      11.0             218 w. (4.2%), stopped
              cleared (2,149 nets)
===== ======= ====================== ===== ===== ====== ======== ====== ========= ======================

.. [1] at 101 workers, the first sample.
.. [2] at 305 workers.

The rise per finished worker, fitted between 100 and 200 and between 200 and
300 workers, is 42 and 39 MB (p1), 43 and 41 MB (p2) and 43 and 41 MB (p3).
p5 and p6 read 42 MB between 100 and 200. Between 300 and 400 workers it
falls to 32 MB in p1 and p2. Those workers lie at about x = 104 to 140 um,
in the dense part of the logic band, where each one takes longer. At that
last rate, p1 would reach 22.0 GB at 524 workers, or 23.1 GB with the
1.1 GB of pin access data, and r13 read 23.2 GB there.

The router's own lines in r13 show when its memory is returned::

   Completing 10% with 0 violations.
   elapsed time = 00:04:55, memory = 23193.56 (MB).
   Completing 20% with 25692 violations.
   elapsed time = 00:10:05, memory = 38001.82 (MB).
   Completing 30% with 29665 violations.
   elapsed time = 00:15:25, memory = 38039.41 (MB).
   Completing 40% with 29665 violations.
   elapsed time = 00:29:39, memory = 38303.37 (MB).
   Completing 50% with 55408 violations.
   elapsed time = 00:36:19, memory = 42439.00 (MB).

The violation count changes in steps. The router adds a group of workers'
results to the design at once, and until then it counts nothing. Between
20% and 40%, a fifth of the die was routed and memory stayed at 38 GB.
That memory was freed when its group was committed and then used again. At
r13's own rate from 10% to 20%, a leak would have added about 30 GB over
that span.

Cause
-----

The figures fit one cause. The memory follows the number of finished
workers that the router holds before it commits them, at 32 to 43 MB a
worker. The thread count, the allocator and
the maze output do not change it:

- Threads: at equal progress, eight threads use 0.6 to 0.8 GB more than
  four (p2 against p1), which is about the four extra workers in flight.
  The slope is the same.
- Allocator: ``MALLOC_ARENA_MAX=2`` reads within 0.3 GB of p1 at 100, 200
  and 300 workers.
- ``-output_maze``: p5 equals p1 at 200 workers. The file is written only
  for a worker that fails. r08's route, stopped by DRT-0255, wrote a
  227,093-line dump of one 12 x 12 um box
  (``printing Maze grid (331160, 75800) -- (343150, 87790)``), and r13 wrote
  none.
- Non-default rules: with the rule cleared on all 2,149 clock nets, p6
  reads 11.0 GB at 200 workers against p1's 10.9. The database holds 977
  rules, the trunk's and 976 that the tree builder made.
- Violations: the router publishes its count only when a group is
  committed, so r13's 0 at 10% alone proves little. But the workers in the
  dense band, where most violations lie (r13's map), take less memory each,
  not more.
- Layers: the database already limits the router to M2 to M7
  (``set_routing_layers``), and the router refuses its own layer options:
  ``[ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.``

A worker's memory changes little between sparse and dense regions, so it
follows the size of the worker's box (the 7 x 7 gcells with their margin,
12 um square in the dump above) more than the wires or markers inside it.
r13's first commit came between 10% and 20%, and its 38 GB there is the
5.2 GB base plus about 1,000 workers at r13's own 28 to 34 MB a worker.
None of the settings tested lowers that.

What the flow should set
------------------------

- Route with eight threads. Memory does not depend on the thread count,
  and eight threads gave r13 its 2 h 9 min pass.
- Leave ``MALLOC_ARENA_MAX`` unset and keep ``-output_maze``. Neither
  changes the memory.
- Expect about 38 GB at 20% of the first pass and a peak near 48 GB at
  either thread count. At four threads they are about 0.7 GB lower (near
  47 GB at the peak), and the pass takes about twice as long. The route stage must therefore run with the machine's memory to
  itself, with the swap file on.
- Running pin access in a session of its own saves 1.1 GB at the start of
  routing. That is small against the peak, so the flow keeps a single
  command.

Not tried
---------

- No probe ran past 7.8% of the pass (18 GB), so the commit points, the
  plateau and the later climb from 38 to 47.8 GB are r13's figures only.
  The allocator may matter on that plateau. The probes saw only the growth.
- Smaller workers. The router's internal step command (``drt::step_dr``)
  takes the worker size, and a smaller gcell grid in the global route
  would shrink the boxes. Both would also change the routing result.
- A die window. OpenROAD has no ``set_routing_area``, and the layer options
  are refused. A window would need a cut-down database.
- The supply shapes (M1 and M2 rails with their 6.55 million V1 cuts in the
  router's region query, the M5 and M6 straps, M8 and M9) and the guides
  (1,885,467) were not varied.
- ``-verbose 2`` and ``-no_pin_access`` were used in every probe and differ
  from the flow. Neither changed the result on gcd, but they were not
  compared on this block.
