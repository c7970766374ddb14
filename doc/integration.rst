rx_dte integration notes
========================

The chip carries two instances of ``rx_dte``, one for each port, as a hard
block with a die of 451.284 x 181.714 um (82,005 um2) and a core of
449.226 x 179.550 um. The outline is fixed in the flow and no longer moves
with synthesis (rx_dte floorplan and clocking, Outline). Each instance takes
the port's validated RDMA WRITE payload at its west edge, fetches
descriptors over a read master at its north edge and writes to the host
interface from its east edge. These notes give what the chip top needs to
place, connect, time and supply the block. The behaviour at the ports is
specified in the rx_dte interface.

The block is not signed off (Status). The current floorplan has been
routed to the end once with the flow's current tree and repairs (r36: one
router violation left), and taken through the whole sign-off on that block;
the figures here are r36's unless a row names another run. r36p is r36 again
from the ECO stage with the router's patches kept, which its layout checks
judged; the hand-off views are written from r36p's routed block.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views/``, from ``6_final.odb`` and the GDS beside it
(``FINAL_ODB`` and ``VIEWS`` on make's command line name others). The
views are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``rx_dte.gds``
     - the routed block
   * - ``rx_dte.lef``
     - abstract with the die as its size, every signal pin on its layer,
       one obstruction over the whole outline on each of M1 to M7, and the
       ``VDD`` and ``VSS`` straps on M9 as supply pins
   * - ``rx_dte.v``
     - final netlist with scan and the clock tree, without supplies or
       physical-only cells, for simulation, timing and equivalence
   * - ``rx_dte_pg.v``
     - the same with every cell and ``VDD`` and ``VSS``, for the chip's LVS
   * - ``rx_dte_pins.csv``
     - one row for each pin: name, direction, side, layer, centre and size
       in um from the die's lower left corner
   * - ``rx_dte.spef``
     - parasitics extracted from the routed block with the platform's rules
   * - ``rx_dte_MODE_CORNER.lib``
     - timing model for ``func`` and ``shift`` at the slow corner (SS,
       0.63 V, 100 C) and the fast corner (FF, 0.77 V, 0 C)
   * - ``rx_dte_MODE_CORNER.sdc``
     - the constraints of each mode at each corner, with every budget,
       driver and load as a number

The platform's extraction rules hold a single process corner, so one SPEF
serves both timing corners. The flow's final report and the sign-off read
the same extraction.

The project's constraints give each port budget against a register clock
pin near the mean clock arrival, found by the sign-off tool's SDC
procedures. The SDC views are written by ``write_sdc`` from a session that
read those constraints and the SPEF, and each budget then becomes a number
against the clock at the port: the input budget plus that register's clock
arrival, or the output budget less it. The arrival differs between the
corners (524 ps late at SS and 397 ps at FF for ``clk`` on r13), so each
mode has an SDC for each corner. The files hold standard SDC commands only and source nothing.

Each view is written in a session with only its own corner's Liberty
loaded. With both corners loaded, the fast model would get the slow
clock-to-output and hide hold misses at the chip top.

The models are written from the SDC views without ``set_driving_cell``,
because the timing model would otherwise count the chip's driver on
``clk`` into every arc, and without clock uncertainty, which the chip adds
itself. Liberty has only clocked arcs, so the reset ports, and the scan
ports in ``func``, get clocked arcs too where the constraints give them
only a bound of 941 ps.

``write_timing_model`` ignores ``set_timing_derate``. Its setup and hold
values are therefore replaced by the port's own figures with the 5%
derates, late data against the early clock for setup and early data against
the late clock for hold (on ``s_axis_`` at SS, on average 31 ps more setup
and 32 ps more hold than the tool wrote). The clock-to-output and clock-tree
arcs are nominal, and the chip must derate the block's arcs as its own
cells, 5% early and late. The tool's clock-to-output tables came out up to
9% below the block's own timing on some ports (``apb_prdata``,
``m_axi_rd_araddr``, ``scan_out``), so each table is moved to pass through
the port's own late figure divided by the late derate at the SDC's load.

Each output has one clock-to-output arc for each edge, from its latest
path. The shortest path to a port can be much earlier (on r13 in ``func``,
up to 165 ps at SS and 91 ps at FF on ``m_axi_rd_arvalid``, and up to 47 ps
on ``m_axi_wr_``), so hold at the chip top against the model is optimistic
on such ports. The chip must time hold on the block's outputs flat, from
the netlist and SPEF, or allow the difference that ``make check_views``
reports for each interface.

The ``shift`` models differ from the ``func`` ones because ``test_mode``
at 1 bypasses the reset synchronizers. ``rst_n`` and ``presetn`` then reach
the handshake outputs (``s_axis_tready``, the ``m_axi_`` valid and ready
outputs, ``apb_pready`` and ``irq``) as combinational arcs, and ``presetn``
has setup arcs on both clocks. OpenSTA passes no clock edge through a clock
gate whose test enable is held at 1, so in ``shift`` the registers behind
clock gates are untimed, and the ``shift`` models have no arcs on the ports
that reach only those registers (``m_axi_rd_rdata``, ``m_axi_wr_wdata``,
``m_axi_wr_wstrb``, ``m_axi_wr_awaddr``, and 14 of the 16 ``scan_in`` and 2
of the 16 ``scan_out`` ports on r13). Shift timing at the chip top must
therefore come from the netlist and SPEF, not from the ``shift`` models.

The SRAM macros have a Liberty view at one corner only (0.7 V, 25 C), so the
arcs that pass through them are estimates at both corners. The models leave
out the paths inside the block. For flat timing the chip reads the final
netlist and the SPEF under the instance's path.

The LEF carries no M8. The block's M8 straps lie under its M9 supply pins,
so the chip's grid must join the block on M9 and keep its own M8 off the
block.

``make views`` ends with ``make check_views``, which holds the views to
each other:

- the same ports, with the same directions and bus widths, in both
  netlists, the LEF, the pin table, every Liberty and every SDC
- the LEF's size equal to the die, its obstructions on M1 to M7 over the
  whole outline, and its supply pins on M9
- every pin shape in the pin table equal to the LEF's, on the die's edge
- standard SDC commands and numbers only in every SDC
- every model's setup, hold and clock-to-output within 2% or 2 ps of the
  block's own timing, which OpenSTA gives from the netlist, the SPEF and
  the SDC of the same corner and mode (clock-to-output with the derates of
  that SDC applied to the model), and no clocked arc on either side alone

The combinational reset arcs of the ``shift`` models are listed and not
compared.

A check that cannot run, or a missing view, fails. The check is also run on
four copies of the views with one fault each (a LEF pin renamed, the LEF
0.5 um wider than the die, one setup value 10% larger in a model, and a
``source`` in an SDC), and each copy must fail.

Pins
----

Every signal pin lies on the die's edge, 0.096 um deep and as wide as its
layer's minimum width (0.024 um on M4 and M5, 0.032 um on M6).
``flow/scripts/pins.tcl`` places them at the floorplan on the tracks of
their layers, spread evenly over the span of their edge and in bus order
from the south or west end. Only every second track is used, so
neighbouring pins on one layer keep a free track between them. The
positions below are from r27's placed database, in um from the die's lower
left corner of an unrotated copy.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Side
     - Layers
     - Span (um)
     - Slots used
     - Order from the south or west end
   * - ``s_axis_``
     - 691
     - West, whole edge
     - M4 406, M6 285
     - y = 2.22 to 179.53
     - 21% of 3,237
     - ``tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid``, ``tready``
   * - ``m_axi_wr_``
     - 669
     - East, above the macro band
     - M4 377, M6 292
     - y = 87.12 to 179.54
     - 40% of 1,688
     - ``wdata``, ``wstrb``, ``wlast``, ``wvalid``, ``wready``, AW, B
   * - ``m_axi_rd_``
     - 347
     - North, above the walker levels
     - M5
     - x = 37.98 to 214.33
     - 19% of 1,842
     - AR, ``rdata``, the other R signals
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 4
     - South, southwest corner
     - M5
     - x = 1.260, 1.452, 1.548, 1.740
     - 65% of 186 (whole south span)
     - ``clk`` westmost
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - South
     - M5
     - x = 1.84 to 6.83
     -
     -
   * - ``apb_``, ``irq``
     - 82
     - South
     - M5
     - x = 6.92 to 19.02
     -
     - ``irq`` eastmost

No pin lies within 1.2 um of a corner, and no pin is on M7. The east pins
keep to the logic band, above the macro band and its halo.

The chip should take every pin from the pin table of the views
(``rx_dte_pins.csv``, Views), which ``make views`` writes from the routed
block; on r36 its ``clk`` is on M5 at x = 1.260 um, as planned.

Clock
-----

``clk`` enters on M5 at x = 1.260 um, the westmost pin of the south edge,
where the chip's port clock spine must end. Inside, one wire of double spacing
runs north through the west column and east to the root at the
middle of the width, and a balanced tree of eight taps spreads the clock
over the block (rx_dte floorplan and clocking, Clock). The write side sits
at the far east, so the host interface's paths to and from the east pins
cross the die outside the block.

The port budgets count from the block's mean clock arrival (Port budgets),
so the chip's tree must bring its own registers on these paths to about the
same time. The figures for that balance are these, from our clock-tree check
over every sink of ``clk`` (registers, clock gates and SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
     - Run
     - Kind
   * - Insertion delay (latest sink)
     - 431.4
     - 318.4
     - r36
     - routed
   * - Earliest sink
     - 360.3
     - 258.2
     - r36
     - routed
   * - Skew
     - 71.1
     - 60.2
     - r36
     - routed
   * - SRAM clock pins
     - 377.7 to 413.1
     - 269.9 to 300.3
     - r36
     - routed
   * - Insertion delay (latest sink), after the tree
     - 446.2
     - 323.4
     - h_clock4 (r36's tree)
     - estimate

The limits are 350 ps of insertion and 80 ps of skew. r36 meets both at FF
and the skew at SS, and is 81.4 ps over the insertion at SS. The figures
are extracted from r36's routed wires with the platform's rules at each
corner, and the SRAM clock pins' load comes from their typical-only view.
The latest sink is ``u_walk_engine.u_block_sequencer.entry[57]`` at both
corners. The chip's tree must be balanced on the views of the final routed
block; the SDC views state the mean arrival that their port budgets count
from in their first lines.

``pclk`` is asynchronous to ``clk`` and needs no balance with it. On r36
its insertion is 181.6 ps at SS and 117.9 ps at FF, with 18.5 and 11.2 ps
of skew over its 194 sinks.

Port budgets
------------

The constraints (``constraints/rx_dte.sdc``) give every budget against the
mean arrival of ``clk`` (or ``pclk``) at the block's registers, not against
the clock pin. An input budget is the latest time after that arrival at
which the chip's data may reach our pin. An output budget is the time that
the chip's path needs after our pin, so our outputs are valid at the pin by
one period less the budget. The least delay is 0 ps in both directions. The
chip's data may therefore change at our inputs no earlier than the mean
arrival, and our outputs change no earlier than it, so the chip's path from
our pin must cover its own register's hold time. Each interface's budget
applies to both directions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input (ns)
     - Output (ns)
     - Outputs valid at the pin after the mean arrival (ns)
   * - ``s_axis_``
     - ``clk``
     - 0.380
     - 0.380
     - 0.561
   * - ``m_axi_rd_``
     - ``clk``
     - 0.420
     - 0.420
     - 0.521
   * - ``m_axi_wr_``
     - ``clk``
     - 0.510
     - 0.510
     - 0.431
   * - ``apb_``, ``irq``
     - ``pclk``
     - 5.0
     - 5.0
     - 5.0
   * - every port in ``shift``
     - both, 10 ns
     - 5.0
     - 5.0
     - 5.0

The write master's 510 ps is the host interface's path across the die. The
budgets assume the following of the chip's side:

- Its registers on these paths are clocked at the block's mean arrival
  (Clock). Any difference between the two comes out of the budget.
- A BUFx4_ASAP7_75t_L drives every input, clocks included, and every port
  carries 5 fF, inputs too. That is about 30 um of M5 at the platform's
  0.172 fF/um, so a longer wire or a weaker driver needs a buffer next to
  our pin. The sign-off holds the block to the same driver and load.
- The reset pins have no budget. Each has a bound of 941 ps from the pin to
  every register and no hold check, because the synchronizers resolve the
  release.
- In ``func``, ``scan_en`` and ``test_mode`` are held at 0, and ``scan_in``
  and ``scan_out`` have only a bound of 941 ps.
- In ``shift``, ``scan_in[15]``, ``scan_out[15]`` and the APB ports count
  from ``pclk`` and every other port from ``clk``.

The Liberty arcs count from the clock pin, so they include the block's
insertion delay.

Resets
------

``rst_n`` resets the ``clk`` domain and is also the reset of the AXI peers on
the three links, which are the stream source on ``s_axis_``, the read peer
on ``m_axi_rd_`` and the write peer on ``m_axi_wr_``. The chip must drive all
four from the same reset, because a transfer in flight when ``rst_n`` falls
is abandoned on both sides. ``presetn`` resets the ``pclk`` domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - At the nominal period
   * - ``rst_n``
     - ``clk``
     - 48 rising edges
     - 45.2 ns
   * - ``presetn``
     - ``pclk``
     - 4 rising edges
     - 40 ns

- Both resets are asserted asynchronously and released synchronously inside
  the block, so the chip needs no synchronizer of its own for them.
- Both clocks must run while either reset is asserted.
- The two resets need no order. Either may be asserted alone, and both may
  be asserted together or overlap. A reset of one domain leaves the other
  working (rx_dte interface, Clocks and resets).
- Before ``rst_n`` is asserted alone, software must quiesce the engine: clear
  ``CTRL.ENABLE``, then wait for ``STATUS.IDLE``.
- After ``rst_n`` is released, ``s_axis_tready`` stays low until ``ENABLE``
  has arrived again from the register file, which takes at most eight
  ``pclk`` cycles. After ``presetn`` alone, every register but
  ``DESC_BASE_LO`` and ``DESC_BASE_HI`` is at its reset value and ``ENABLE``
  is clear until software sets it again. The two ``DESC_BASE`` registers keep
  their values, which are those that the ``clk`` domain holds, so beats
  accepted before ``presetn`` are still written through the descriptor table
  last sent, and set-up may write ``CTRL`` and either ``DESC_BASE`` half in
  any order: each write sends both halves as they then stand. A reset of
  both domains, as at power-up, sets ``DESC_BASE`` to 0 (rx_dte interface,
  Clocks and resets).

With ``test_mode`` at 1 the reset pins bypass the synchronizers and reach
the registers and the handshake outputs directly (Views).

Write master
------------

The write master may raise ``m_axi_wr_wvalid`` before the address of the same
burst has been accepted. The host interface, and any interconnect between,
must accept write data ahead of its address. A peer that waits for AW before
it takes W deadlocks with the block. Bursts are INCR, up to 16 beats of
64 bytes, never across 4 KiB, with at most 16 outstanding and every ID 0.
The read master has at most one read outstanding.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 hold the ``clk`` flops and chain 15 the ``pclk`` flops.
Synchronizer flops are not in any chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 2,501
   * - 4, 9, 14
     - ``clk``
     - 2,502
   * - 15
     - ``pclk``
     - 180

The lengths are r27's, from its stitch report and from the floorplan check
(37,698 flops in all). The chains are stitched again from each placement,
so the final netlist gives the lengths that the test controller uses. A
pattern load takes as many shift cycles as the longest chain, 2,502 on r27
(25 us at 10 ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 941 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns (100 MHz)

``test_mode`` bypasses the reset synchronizers, and clock gates take
``scan_en`` on their test enable. Both pins are static in functional
operation. Chain 15 shifts on ``pclk`` and the others on ``clk``.

Every link runs from one flop's QN to the next one's SI, so a chain inverts
its data when it holds an odd number of flops. On r13's routed netlist the
scan shift run passed all 16 chains, and each chain of odd length came out
inverted. ``make scan_shift`` reports each chain's cycles and polarity on
the final netlist.

The chains are stitched by location at placement: chains 0 to 14 each take
a strip of the ``clk`` flops from west to east. After the clock tree, each
chain keeps its flops but is put in a new order, in bins of late clock
arrival with the latest first, following the clock tree inside a bin. The
link from one flop's QN to the next one's SI has no logic, and this order
keeps the launching flop clocked no earlier than the capturing one, so few
links need hold buffers. The final order is in the clock-tree stage's
``scan_chains_cts.rpt``.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps. They run north to south over
the core's height (y = 1.071 to 180.639 um), 2.0 um wide, with 6.0 um
between straps of one net and 1.0 um between the two nets, 75 for each net
(``flow/scripts/pdn.tcl``, r27). In an unrotated copy the ``VSS`` straps are
centred at x = 2.026 + 6k um and the ``VDD`` straps at x = 5.026 + 6k um
(k = 0 to 74). M8 straps of the same width and pitch run east to west under
them and are not in the LEF.

The static drop in the block is at most 3% of the supply on each rail,
judged from one feed point for each net at every node of a 50 um grid from
the core's corner, each on the nearest M9 strap of its net
(``signoff/power_sources.toml``, written from r27's straps):

.. list-table::
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Points
   * - ``VDD``
     - 29, 77, 125, 179, 227, 275, 329, 377, 425
     - 26.08, 76.08, 126.08, 176.08
     - 36
   * - ``VSS``
     - 26, 74, 128, 176, 224, 278, 326, 374, 428
     - 26.08, 76.08, 126.08, 176.08
     - 36

The x values are the strap centres, 0.026 um above the whole numbers shown.
The points stand for the chip grid's contacts. The chip's grid must reach
our M9 at least that densely, since fewer contacts raise our drop.

.. list-table::
   :header-rows: 1

   * - Run and database
     - Grid
     - ``VDD``
     - ``VSS``
     - Kind
   * - h_pdn_g1, r19's placement
     - current grid
     - 3.09%
     - 3.81%
     - estimate at placement
   * - h_pdn_g1, r19's database after the tree, 304.5 mW
     - current grid
     - 6.44%
     - 3.84%
     - estimate, power overstated
   * - r36, routed, 194 mW
     - current grid
     - 1.45% (10.2 mV)
     - 1.69% (11.8 mV)
     - sign-off's ir check
   * - r13, routed
     - old grid
     - 8.98%
     - 6.66%
     - sign-off's ir check

On r36 the block's drop is within its 3% on both rails. The drops of the
two levels add. Our 3% is counted from the feed
points, and the chip's drop from its bumps to those points comes on top. The
plan gives the block 3% from its feed points and sets no share for the
chip's part. The chip's own budget must leave room for the block's 3%.

The sign-off measured 216.4 mW on r13's routed block, at its typical corner
(0.7 V) with the workload's activity. That includes the SRAMs' stated power
at full rate, 92 mW (6 mW for each of the fourteen 256x128 and 4 mW for each
of the two 256x64). No workload power at SS exists in the runs, and none
yet for the current floorplan.

Two instances
-------------

The chip places one copy unrotated (``R0``) and the other mirrored about
the y axis (``MY``). Both use the same netlist, SPEF and timing views. In
the ``MY`` copy the west and east edges change places, so its ingress pins
are on its east edge and its write master pins on its west edge, the north
and south pins run in the reverse order, and ``clk`` is at the southeast
corner (x = 450.024 um from the copy's west edge), where that port's clock
spine must end. Its ``VDD`` straps are centred at x = 2.258 + 6k um and its
``VSS`` straps at x = 5.258 + 6k um from its west edge, so the chip's supply
contacts follow each copy's own straps. A mirrored copy should be placed
with ``place_macro``, which keeps its pins on the chip's tracks. The LEF
states no ``SYMMETRY``, so a tool that honours it allows only ``R0`` until
``SYMMETRY Y`` is added.

The plan gives the block no halo at the chip top. Everything of the block
but its pins lies at least 1.02 um inside the die's edges, since the core is
inset by 1.026 um at the west, 1.080 um at the south, 1.032 um at the east
and 1.084 um at the north. Only the pins reach the edge. The room that the
chip leaves outside the edges for the wires to the pins is its own choice.
The west edge needs the most, with 691 pins at one every 0.26 um on M4 and
M6, and the east edge takes 669 at one every 0.14 um.

Nothing of the chip may be routed over the block:

- The LEF obstructs M1 to M7 over the whole outline.
- M8 carries the block's supply straps but is not in the LEF, so the chip
  must block M8 over the outline itself.
- M9 carries the supply pins, and the 1.0 um between them is the kit's
  spacing for wide wires, so no signal fits there. The chip's grid joins
  the block on M9.

Status
------

Nothing is signed off yet. ``signoff/pending`` lists every miss with its
figure. r36's sign-off ran in groups (``--only``), so it gives no verdict of
its own; its groups' results are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Status
   * - Bench, throughput and latency
     - 16 of 16 items, 1,000 ingress and 1,000 write beats per 1,000
       cycles, 28 cycles of hit latency
     - r36 sign-off
     - met
   * - Small blocks
     - 264 blocks per 1,000 cycles at 1-byte blocks, against 1,000
     - r36 sign-off
     - open
   * - Coverage, mutants, four-state reset simulation
     - pass (mutants 27 of 30 and 18 of 20)
     - r36 sign-off
     - met
   * - Bench on the routed netlist
     - 24 of 24 items
     - r36
     - met
   * - Equivalence, structure, crossings
     - pass on the routed netlist
     - r36
     - met
   * - Netlist against the RTL
     - 4 of 6 items, 15,856 registers and 20 SRAM inputs read as differing
       through register names that synthesis changed
     - r36
     - open
   * - Scan shift
     - 16 of 16 chains, on the routed netlist
     - r36
     - met
   * - Outline, floorplan and scan targets
     - 18 of 18 checks, on the routed block
     - r36
     - met
   * - Detailed route
     - 1 violation after 64 passes (M4 spacing at the stacked handle-cache
       SRAMs)
     - r36, r36p
     - open
   * - Setup after routing
     - met in both modes at SS, TT and FF (after the ECO stage's
       threshold swaps)
     - r36
     - met
   * - Hold after routing
     - -22.1 ps at FF (31 endpoints, the ``s_axis`` capture registers),
       -11.3 ps at TT, -0.34 ps at SS; in ``shift`` also -2.3 ps at SS from
       ``scan_in[15]``
     - r36
     - open
   * - Slew
     - 187 pins over 0.32 ns at SS, 150 at TT, 204 at FF
     - r36
     - open
   * - Port buffers
     - ``scan_in[15]`` meets logic with no buffer
     - r36
     - open
   * - Clock insertion and skew
     - 431.4 ps and 71.1 ps at SS, 318.4 ps and 60.2 ps at FF
     - r36
     - skew met, insertion open at SS
   * - Static drop
     - 1.45% on ``VDD`` and 1.69% on ``VSS``
     - r36
     - met
   * - DRC, LVS
     - no judged DRC marker on the sampled windows, no short and no open,
       and the GDS carries all of the database's metal (r36m: r36p's
       database with the corrected path-end mend)
     - r36p, r36m
     - met
   * - Bus plan
     - 12 of 20 items on the routed block
     - r36
     - open
   * - SLVT share
     - 9.3% of logic cells
     - r36
     - met
   * - Hand-off views
     - written from the routed block, with its misses; 23 of 23 items of
       the views check
     - r36p
     - written, not signed off

The SRAM macros have a Liberty view at one corner only (0.7 V, 25 C), so
these figures rest on it and are estimates:

- every setup and hold figure on a path through an SRAM, at both corners,
  and the timing views' arcs through the SRAMs
- the static drop and the power, since the SRAMs' power is the stated
  6 mW and 4 mW added to their Liberty
- the clock arrival at the SRAM clock pins, whose load comes from that view
