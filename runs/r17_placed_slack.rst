r17 to r19: placed slack within the target
==========================================

r16 left the placement of the five RTL patches of
``runs/r14_path_trials.rst`` at -76.5 ps, with four families of paths at
or past the -47 ps target. Those reports are the reason for the RTL
changes below. Each run here is ``make place`` and the placed report from
synthesis, at eight threads, ideal clocks and no timing repair, in a build
folder of its own; r17m is the exception noted in its row.

Changes
-------

=========== =====================================================================
Commit      Change
=========== =====================================================================
f810b89     ``req_ready`` from bounds formed for each possible release, the
            release selecting among them; the prepare stage's run counts loaded
            in every cycle of the wait for the next beat; the cache's install
            set read through row and column decodes; the continuation compare
            moved into the ingress, one compare per request source
65511e5     copies of the two re-walk request flags for the idle and empty
            outputs; design repair to 80% of the slew and capacitance limits
            (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 in ``flow/config.mk``)
2fffe54     walk level 0's compares as kept trees; the stepped re-walk element
            formed for each source ahead of the select; the scatter's payload
            read formed for the queue head and for the station; the W queue's
            read pointer in four copies
=========== =====================================================================

The commits before them on main (378c816 to b0656ae) are the five patches
of r16, taken as they were.

Runs
----

====== ============================================ ========== ========== ========== =========
Run    RTL and flow                                  WNS (ps)   TNS (ns)   Violating  Cells
====== ============================================ ========== ========== ========== =========
r16    patches 0001 to 0005                          -76.5      -3.55      139        132,362
r17    and f810b89                                   -90.1      -4.00      203        130,822
r17m   r17's global placement, then resize and       -55.5      -2.56      158        130,822
       detailed placement again with the margins
r18    and 65511e5                                   -114.5     -6.15      262        131,142
r19    and 2fffe54                                   -23.5      -0.10      16         132,397
====== ============================================ ========== ========== ========== =========

Cells are counted at synthesis. r17m reran the resize and detailed placement
stages of r17 at four threads with the margins, on r17's global placement,
so its netlist is r17's.

The worst endpoints of each run::

   r17   chain_valid -> walk_empty, 11 stages                    -90.1
         chain_valid -> fill_unit.state[1], 12 stages            -64.7
   r17m  chain_valid -> walk_empty, 13 stages                    -55.5
   r18   offset_divider.remainder[3] -> level 0 o_disp[6], 20     -114.5
         scatter.queue_nonempty -> payload lane 3 addr_in[1], 16  -82.3
         build_use_rewalk -> stepped_high[46], 23 stages          -60.7
   r19   decide_select[15] -> early_end[13], 17 stages            -23.5
         build_use_rewalk -> stepped_high[47], 21 stages           -5.0
         ingress user_read -> g_queue[3].joined_q, 17 stages       -4.1

Diagnosis
---------

- f810b89 removed the four families at the top of r16 (``req_ready``,
  the prepare stage's ``prepare_gap``, the cache's ``install_way`` and the
  sequencer's ``entry_joined``). r17's worst paths were then the idle
  status, 11 and 12 stages long: the re-walk flags' buffer tree, then weak
  cells on long nets to ``walk_empty`` and the fill unit (an ``AND4x1``
  driving 21.9 fF with 285 ps slew for 191 ps).
- Repair to 80% of the slew and capacitance limits took r17's worst slack
  from -90.1 to -55.5 ps and its total from -4.00 to -2.56 ns on the same
  netlist, with 3,265 buffers inserted at the resize stage against 1,329.
  The margin also answers r13, whose routed block had 5,065 pins over the
  slew limit at SS: the placement estimate's slews run below the routed
  ones.
- r18's netlist moved paths that it did not touch: the level-0 compare went
  from -35.5 ps (r17m) to -114.5 ps. Its compare was the one tree left
  without kept levels, and the MAJ cells on that path point to a ripple of
  carry cells. The scatter's read and the stepped element
  were logic of 16 and 23 stages, with the queue flag and the re-walk select
  ahead of their compares and the 48-bit increment.
- r19 has 16 violating endpoints, all within 24 ps of zero.

Checks of the RTL
-----------------

Each change has an equivalence proof against the RTL before it, on the unit
or on a wrapper of the units it touches (yosys ``miter`` and ABC's ``scorr``
with a conflict limit of 100,000, which reduced every miter below to a
constant):

- block sequencer, f810b89: the miter reduced only with the remaining and
  gap counts of the re-walk state given as an extra output of both designs
  (the counts where the state is the re-walk state, else 0). Without that
  output ``scorr`` left 20,693 latches and PDR stopped undecided after
  3,000 s. With a broken copy (one added to the remaining count) the miter
  did not reduce.
- block sequencer, 65511e5 and 2fffe54; ingress with the previous request
  against the walk engine's old compare; handle cache and walk level
  (either value of ``FIRST``) with their memories cut out to ports; scatter;
  write master.
- the ``req_ready`` bounds against the old sums, by SAT over all inputs; an
  off-by-one bound failed.
- broken copies of the ingress (skid entries swapped) and of the cache
  (column decode from the wrong bits) did not reduce.

The proofs ran in a scratch folder and are not part of the repository or of
CI. The sign-off's lock, design and bench (16 of 16 items, rates 1,000 and
1,000, latency 28), mutants (2 of 2 items), coverage (3 of 3 items) and the
four-state simulation pass on 1bed87e.

The bench now judges ``STATUS.IDLE`` in every quiesce against the work
still queued (1bed87e). It catches an ``IDLE`` that leaves out the write
master, or the walk engine and payload buffer, and an extra register in the
idle path, on copies of the RTL. Mutants 18 and 91 in the zero flags of
3611654 still survive; ``runs/m02_mutants.rst`` gives the reason.

r19 after placement
-------------------

r19's database went on through the tree stage and into global route with
the flow of ee8610c at four threads (``do-cts``, ``do-5_1_grt``). After the
tree the stage's own repair left setup at +2.8 ps and hold at +5.0 ps with
its 5 ps margin, inserting 1,806 hold buffers. The clock check on the tree
(``check-clock-tree``, placement estimate)::

   FAIL clock_tree:slow:clk:insertion: 481.3 ps (limit 350)
   FAIL clock_tree:slow:clk:skew: 106.9 ps (limit 80)
   PASS clock_tree:fast:clk:insertion: 332.9 ps (limit 350)
   PASS clock_tree:fast:clk:skew: 78.5 ps (limit 80)

r10 read 492 and 111 ps at SS and 329 and 71 ps at FF. The global router
then stopped in its first routing after 22 minutes::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (477, 69) usage=3414 limit=3400

Global cell (477, 69) is x 271.89 to 272.46 um, y 39.33 to 39.90 um, in the
15 um channel between payload SRAMs bank 0 and bank 1 of lane 0, beside the
east edge of bank 0's SRAM. A 12 x 13 um window there holds 336 cells, among
them 27 ``BUFx24``, 68 flops and 51 hold buffers, and the block
sequencer's entry clock nets and logic reach into it. r12 stopped on the
same error at (481, 89), in the same channel, with another synthesis of the
frozen RTL, and r10's synthesis routed without overflow. The cause was not
traced further: only 87 nets have a pin within 2 um of that column on both
sides of the edge, far fewer than the usage the router reports.

The placed channels hold 21,906 cells, 15% of the design, although the
floorplan plans a 30% partial placement blockage in each of them, which the
flow never created. A trial in a scratch folder (r20, not in the flow) put a
blockage of 30% maximum density over each of the seven pair channels in the
macro placement step. Global placement then stopped at its first iteration::

   [INFO GPL-0014] Region name: region_u_reset_write.
   [INFO GPL-0017] Fixed instances area:         6218.822 um^2
   [INFO GPL-0019] Utilization:                    -0.023 %
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each of the three port regions counted the 6,219 um2 of the blockages as
fixed area of its own, although none of the blockages overlaps a region, and
its target density went below zero. Clipping the blockages at the regions
changed nothing, since they never met.

A second trial (r21) left the port regions out. Global placement then ran
and put 11,334 cells in the channels against r19's 21,906, but detailed
placement stopped after 24 minutes::

   [INFO DPL-0034] Detailed placement failed on the following 4701 instances:

so the legalizer does not place cells at the blockages' partial density.
Neither trial reached the tree stage or global route, and the flow has no
channel blockage.

Not done
--------

- r19 has no global route (above), so no detailed route of the current RTL
  exists. The routed figures in the README are r13's, of the frozen RTL
  739da8a.
- r19's netlist placed again at four threads (r19b) gave the same figures
  (-23.54 ps, -99.42 ns, the same 16 endpoints), so the placement repeats
  across thread counts here, and the placement of the fresh-clone CI run
  of 6798c71 read the same -23.54 ps and -99.42 ns. The spread that moved untouched paths between
  r16 and r19 comes from synthesis of changed RTL, so the margin of r19
  against the target holds for this RTL only, and a later RTL change can
  move it again.
