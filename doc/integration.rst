rx_dte integration notes
========================

The chip carries two instances of ``rx_dte``, one for each port, as a hard
block of about 377 x 151 um (rx_dte floorplan and clocking, Outline). Each
takes the port's validated RDMA WRITE payload at its west edge, fetches
descriptors over a read master at its north edge and writes to the host
interface from its east edge. These notes give what the chip top needs to
place, connect, time and supply the block. The behaviour at the ports is
specified in the rx_dte interface.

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

The spans, layers and spacing of every pin are derived in the floorplan
(rx_dte floorplan and clocking, Pins).

.. list-table::
   :header-rows: 1

   * - Side
     - Interface
     - Layers
   * - West, whole edge
     - ``s_axis_`` (691 pins)
     - M4 and M6
   * - East, within the logic band (y = 86 to 141 um)
     - ``m_axi_wr_`` (669 pins)
     - M4 and M6
   * - North, above the walker (x = 49 to 186 um)
     - ``m_axi_rd_`` (347 pins)
     - M5
   * - South, west end (x = 2 to 19 um)
     - ``apb_``, ``irq``, ``pclk``, ``rst_n``, ``presetn``, ``scan_``,
       ``test_mode``
     - M5
   * - South, southwest corner (x = 1 um)
     - ``clk``
     - M7

Signals route on M1 to M7 inside the block, and M8 and M9 carry its supply
straps over the whole outline, so the chip routes no signals over the block.

Clock
-----

``clk`` enters at the southwest corner, where the chip's port clock spine
must end. Inside, one wide wire takes it to the middle of the logic band and a
balanced tree spreads it over the block. The write side sits at the far east,
so the host interface's paths to and from the east pins cross the die outside
the block.

Our estimate of the insertion delay is about 310 ps (limit 350 ps), with at
most 80 ps of skew over every sink. The routed figures come with the Liberty
views. ``pclk`` is asynchronous to ``clk`` and needs no balance with it.

Port budgets
------------

Every budget counts from the mean arrival of ``clk`` (or ``pclk``) at the
block's registers, not from the clock pin. An input budget is the latest
time after that arrival at which the chip's data may reach our pin. An output
budget is the time that the path outside needs after our pin, so our outputs
are valid at the pin by one period less the budget. The least delays are 0 ps
in both directions. Each interface's budget applies to both directions.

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

The Liberty arcs count from the clock pin, so they include the block's
insertion delay. The chip's own registers on these paths must be clocked
near the block's mean arrival, about 310 ps after our clock pin by our
estimate.

The budgets assume that a BUFx4_ASAP7_75t_L drives every input, clocks
included, and that every output drives 5 fF. A longer wire or a weaker
driver on the chip side needs a buffer next to our pin.

Supply
------

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide with 5.2 um between
straps of one net, over the whole block. The static drop in the block is at
most 3% of the supply on each rail, from these feed points to every cell and
SRAM:

- x = 25, 75, 125, 175, 225, 275, 325 and 375 um
- y = 25, 75 and 125 um
- each point on the nearest M9 strap of its net, 24 for each net

The points stand for the chip grid's contacts. The chip's grid must reach our
M9 at least that densely, since fewer contacts raise our drop.

The drops of the two levels add. Our 3% is counted from the feed points, and
the chip's drop from its bumps to those points comes on top. The chip's own
budget must therefore leave 3% for the block.

At full rate the SRAMs draw 92 mW (6 mW for each of the fourteen 256x128 and
4 mW for each of the two 256x64). We carry 40 mW for the logic until the
workload run gives its figure (from run ...).

Resets
------

``rst_n`` resets the ``clk`` domain and is also the reset of the AXI peers on
the three links, which are the stream source on ``s_axis_``, the read peer
on ``m_axi_rd_`` and the write peer on ``m_axi_wr_``. The chip must drive all
four from the same reset, because a transfer in flight when ``rst_n`` falls
is abandoned on both sides. ``presetn`` resets the ``pclk`` domain.

- Both resets are asserted asynchronously and released synchronously inside
  the block.
- Both clocks must run while either reset is asserted.
- The minimum lengths are 48 rising edges of ``clk`` for ``rst_n`` and 4
  rising edges of ``pclk`` for ``presetn`` (rx_dte interface, Clocks and
  resets).
- Before ``rst_n`` is asserted alone, software must quiesce the engine: clear
  ``CTRL.ENABLE``, then wait for ``STATUS.IDLE``.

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

The block has full scan in 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``. Chain 15 holds the ``pclk`` flops. Synchronizer flops are
not in any chain.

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
operation. The chip's test controller needs each chain's length and the
inversion along it, which follow from the final netlist.

The chains are stitched by location at placement: chains 0 to 14 each take
a strip of the ``clk`` flops from west to east. After the clock tree, each
chain keeps its flops but is put in a new order, in bins of late clock
arrival with the latest first, following the clock tree inside a bin. The
link from one flop's QN to the next one's SI has no logic, and this order
keeps the launching flop clocked no earlier than the capturing one, so few
links need hold buffers. The final order is in the clock-tree stage's
``scan_chains_cts.rpt``.
