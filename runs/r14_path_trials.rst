r14 to r16: RTL cuts of the worst placed paths
==============================================

r10's placement of the frozen RTL missed the -47 ps target at SS by 5.8 ps,
on the block sequencer's decide select into ``early_end`` (-52.8 ps,
19 stages) and the last walker level's outputs into the sequencer entries
(-52.4 ps, 21 stages), with the fill unit's map read close behind
(-46.5 ps). That report is the reason for the RTL changes below. They were
made on a branch and placed with the flow of 6ac557a from synthesis, ideal
clocks and no timing repair (``make -C flow place report``). None reached
the target. The five changes were taken into main as commits 378c816 to
b0656ae together with the further cuts of ``runs/r17_placed_slack.rst``,
which reached it in r19.

Changes
-------

======= ============================================================================
Patch   Change
======= ============================================================================
0001    fill unit: the map read is a one-hot select, and child 63 is folded into
        entry 0's select instead of being tested ahead of the read
0002    block sequencer: every difference that a run bound can pick is formed
        before the selects, as kept carry-select halves, and the decider's and
        the chained request's ``element_rem + reach`` are kept prefix trees
0003    block sequencer: zero flags of the segment, piece and re-walk counts are
        registered beside the counts, and idle and empty read the flags
0004    walk levels 1 and 2: the three sum compares are made a cycle early from
        the memory output and the held remainder, and registered
0005    block sequencer: the chained re-walk request registers load in every
        cycle without a held request, with no enable from the issue
======= ============================================================================

Patches 0001 to 0005 are commits 378c816, 271dbb1, 3611654, 92a1707 and
b0656ae on main.

Each change has a sequential equivalence proof against the one before it
(an old-against-new miter reduced to a constant by ABC's signal
correspondence, or proved by PDR). None of the proofs went through on a
deliberately broken copy: the miter did not reduce, or gave a
counterexample. After patch 0002 and after patch 0005 the sign-off's lock,
design and bench checks, the four-state simulation, mutants and coverage
pass; the bench still reads 1,000 and 1,000 beats per 1,000 cycles and
28 cycles of hit latency.

Placements
----------

============ ============== ========== ========= ========== =========== ==========
Run          RTL            Padding    Threads   WNS (ps)   TNS (ns)    Cells
============ ============== ========== ========= ========== =========== ==========
r10          frozen 739da8a none       8         -52.8      -7.66       137,340
r14          0001 and 0002  none       4         -130.7     -6.43       131,576
r15          0001 and 0002  1 site     4         -185.4     -12.54      131,576
r16          0001 to 0005   none       8         -76.5      -3.55       132,362
============ ============== ========== ========= ========== =========== ==========

Cells are counted at synthesis. Padding is one site on each side of every
cell in global and detailed placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``
and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``), given on the command line.

In r14 the targeted families left the top of the list, but other paths rose
after the new synthesis, among them some in units whose RTL did not change::

   u_walk_engine                    1   -130.7  segment_used[1] -> walk_empty, 10 stages (AND2 and three AND5x1)
   u_walk_engine.u_block_sequencer 66  -4000.7  prepare_select[18] -> chain_shape, 16 stages
   u_write_master                  38  -1677.4  data_count[2] -> wdata[475], 14 stages
   u_walk_engine.g_level[2]         5   -278.7  node_sums[32] -> o_disp[19], 18 stages

Patches 0003 to 0005 cut those. r16 then read::

   u_walk_engine                    1    -76.5  chain_valid -> req_ready, 15 stages
   u_walk_engine.u_block_sequencer 77  -2227.0  prepare_select[2] -> prepare_gap[6], 18 stages
   u_walk_engine.u_handle_cache     1    -47.5  install_handle[0] -> install_way, 16 stages
   u_write_master                  52  -1022.6  data_read[0] -> wdata[509], 11 stages
   u_walk_engine.g_queue[0..7]      1    -22.7  u_ingress.user_read -> joined_q, 16 stages

The padding of r15 cost 55 ps of WNS and twice the TNS against r14. It was
meant to give the router's pin-access layers room in the logic band
(``runs/r13_first_gds.rst``), but no global or detailed route of it was
made, so what it gains there is not known.

Diagnosis
---------

- Each synthesis moves the worst placed path by tens of picoseconds in units
  that did not change: the write master read -73.6 ps in r14 and had no
  violating endpoint in r10 with the same RTL, and ABC moved paths in the
  untouched csr and ingress by 70 to 90 ps at synthesis between trials. With
  the measure taken before any timing repair, the worst slack of a run
  depends on which single path ABC maps with weak cells, as much as on the
  RTL.
- The total negative slack is the steadier figure: -7.66 ns in r10, -6.43 ns
  in r14 and -3.55 ns in r16.
- Two mutants survive in patch 0003's flags (a stuck term in the re-walk and
  piece zero flags, which report the engine idle a cycle early). The bench
  does not check idle against queued pieces and re-walks, so a test for that
  would be needed before the patch is taken. The check was added later, and
  the two mutants still survive it (``runs/m02_mutants.rst``).
- Next: chain_valid into req_ready and the sequencer's prepare select, then
  the handle cache's install way, placed twice to see the spread.
