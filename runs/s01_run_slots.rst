s01: runs of equal blocks in leaf slots, not taken
===================================================

The small-block goal (one block a cycle below 64 bytes, review case C-4) reads
264 blocks per 1,000 cycles at 1-byte blocks on main's RTL, because a leaf
slot holds one block and every further leaf of a beat costs a re-walk. The
planned answer is a leaf slot that describes a run of equal blocks at a
stride (``run`` in entry bits 26:24, a block of 2^(run-1) bytes; ``pitch`` in
sum-word bits 31:20), expanded by the block sequencer one block a cycle,
with two new malformed cases (a slot length that is no multiple of the block
length, and a host span over 65,536 bytes).

That change was specified (interface: Datatype model, Descriptor format,
Latency and throughput; specification; reference model), built in the RTL
and tested by a bench written from the specification, in a scratch copy of
the repository. None of it is on main, for the reasons below.

Function. The bench passes every item on it (16 of 16, hit latency 28
cycles, both rates 1,000), with run tests in the deep, errors, boundaries and
workload runs. Coverage reads 99.54% of lines and 99.08% of branches, and the
mutants 27 of 30 and 18 of 20. ``small_blocks_per_kcycle`` reads 1,000 at
1 to 16 byte blocks and 996 at 32 bytes (1,061 blocks in 1,065 cycles, seed 1):
a packet whose last beat crosses into the next element needs a re-walk, and
the write channel idles for 4 cycles. Seeds 2 to 7 read 1,000 at every size.

Size and timing, placed with main's flow in the fixed outline (WNS and TNS at
SS, ideal clocks, ``make -C flow report``; utilization from the floorplan
check):

========== ======== ========== ============ ======== ======== ==========
Placement  Cells    Area (um2) Utilization  WNS (ps) TNS (ns) Endpoints
========== ======== ========== ============ ======== ======== ==========
r29, main  132,397  41,318     51.23%       -26.6    -0.45    58
p1         149,698  43,866     54.39%       -21.2    -0.07    9
p2         149,864  43,877     54.40%       -101.9   -3.44    96 [1]_
p3         149,543  43,854     54.37%       -90.4    -6.10    127
========== ======== ========== ============ ======== ======== ==========

.. [1] read from the database of a detailed placement that failed: a BUFx24
   that repair put on ``scan_out[8]`` landed in the macro band with no row
   in reach. That is the flow's, not the RTL's, and it is open.

The floorplan check holds the start utilization to 52% within one point. The
run fields added 4,253 um2 of cells at first and 2,536 after the area cuts
(in a synthesis with the hierarchy kept: the block sequencer +1,543, the
fill unit +770, the walker levels +249, the walk engine +77): 60
bits of run fields per node held in 32 queue entries, seven walker registers
and four segments come to about 890 um2, and the span check's products to
about 640 um2, against 1,431 um2 of room below 53%. p3's worst paths are the
fill unit's span check in series with the node write (119 of its 127
endpoints); the same logic met timing in p1.

Open: the requirements' 52% start utilization in the fixed outline and the
run fields cannot both hold with this format; the choices are fewer run
fields per node, less area elsewhere, or a decision on the utilization of
the fixed outline. The goal row in ``signoff/pending`` keeps main's figure.
