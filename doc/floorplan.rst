rx_dte floorplan and clocking
=============================

The block is a rectangle about 2.5 times as wide as it is tall. The 16 SRAM
macros stand in one band along the south edge, and the logic fills a band
above them. Payload enters at the west edge and leaves as host writes at the
east edge, so the 512-bit data crosses the block once, west to east, and the
write side sits at the far east next to the host interface. Descriptor fills
enter from the north edge above the walker. The register port, resets, test
pins and both clocks sit at the southwest corner.

Every figure in this document is an estimate made before layout, from the
ASAP7 kit's LEF and Liberty files and the platform's wire RC
(``$FLOW_HOME/platforms/asap7/setRC.tcl``), unless a run is named. The macro
instance names that the floorplan scripts query are given in the rx_dte
specification (Macro instance names).

Macros
------

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Use
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.48
     - 14
     - walker sums and entries (2 per level), payload buffer (8)
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 702.24
     - 2
     - handle cache, one per way

The macros take 14 x 1,404.48 + 2 x 702.24 = 21,067 um2.

The LEFs (``$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef`` and
``fakeram_256x64.lef``) put every signal pin on M4 on the left edge, at a pitch
of 0.288 um (six M4 tracks). On the 256x128, read data occupies y = 0.05 to
36.6 um, write data y = 39.2 to 75.8 um, then the address, ``we_in``,
``ce_in`` and ``clk`` (y = 83.57 um) at the top. The 256x64 has the same order
in half the height (``clk`` at y = 41.66 um). The LEF obstructs M1 to M4 over
the whole macro, so M5 and above route over it. The supply pins are M4
stripes across the macro, 0.096 um wide, at 0.768 um for each net.

The Liberty views give 218 ps from ``clk`` to ``rd_out``, 50 ps of setup and
50 ps of hold on every input, and 25 fF on the clock pin. They have one
corner only (0.7 V, 25 C), so every figure here that rests on them is an
estimate at SS too.

Macro band
----------

The band is 84 um tall and sits flush with the south edge. West to east it
holds the handle cache column (way 0 below way 1, 1 um apart, so that the
column stands 85 um tall), the three walker
pairs in level order and the four payload pairs (lane group 0, bytes 0 to 15,
westmost). Each pair faces its pins across a shared channel. The west macro
of a pair is mirrored about the y axis (``MY``), so its pins are on its east
edge, and the east macro stays unrotated (``R0``). The handle cache column
stays unrotated and faces its pins into the west column. Way 1's lowest pin
lies 48 nm above its south edge; with the two abutted, the router left an M4
spacing violation between that pin's wire and way 0 in every run that routed
to the end (r33f, r36), so they stand 1 um apart, and the rows' macro halo
keeps the gap free of cells. Pairs stand back to
back, with a halo of 1 um on each back edge and above the band, and the band
runs over the whole core width.

Pins at the same height face each other across the channel, so a net that
reaches both macros of a pair, such as the shared address of levels 1 and 2
or the node-fill row, is a straight M4 wire across it. Level 0 reads its
sums three cycles ahead of its entries, so its two addresses differ except
during a fill. The two banks of a payload pair take their write data from the
same station and holding registers, through a select for each bank.

Positions are from the core's west edge.

.. list-table::
   :header-rows: 1

   * - Item
     - x from (um)
     - x to (um)
     - Orientation
   * - West column
     - 0.00
     - 20.00
     -
   * - Handle cache column
     - 20.00
     - 36.72
     - ``R0``
   * - Level 0 sums, channel, entries
     - 36.72
     - 95.65
     - ``MY``, ``R0``
   * - Level 1 sums, channel, entries
     - 95.65
     - 154.58
     - ``MY``, ``R0``
   * - Level 2 sums, channel, entries
     - 154.58
     - 213.51
     - ``MY``, ``R0``
   * - Payload lane group 0, bank 0, channel, bank 1
     - 213.51
     - 272.44
     - ``MY``, ``R0``
   * - Payload lane group 1
     - 272.44
     - 331.37
     - ``MY``, ``R0``
   * - Payload lane group 2
     - 331.37
     - 390.30
     - ``MY``, ``R0``
   * - Payload lane group 3
     - 390.30
     - 449.23
     - ``MY``, ``R0``

Channels
--------

The core is 449.23 um wide. The west column, the handle cache column and 14
macro widths take 20 + 16.72 + 234.08 = 270.80 um, which leaves 178.43 um, or
25.49 um for each of the seven pair channels. We check that this covers what
a channel must carry:

- Wires. A walker pair brings about 526 wires out of its channel (2 x 256
  data, 8 shared address bits, enables and clocks), and a payload pair about
  as many (2 x 128 write bits, 2 x 128 read bits and two addresses). They
  leave the M4 pins on M4 and turn north on M3, M5 and M7, which give 27.8,
  20.8 and 15.6 tracks per um. At half of those tracks, so that the pins'
  own M4 and the hold buffers' M2 and M3 wiring keep room, 526 wires need
  16.6 um.
- Hold buffers. The SRAM inputs need 50 ps of hold, about five small buffers
  an input where the path gives no delay of its own. A pair has about 280
  inputs, so at most 1,400 buffers of 0.087 um2, about 120 um2, which a strip
  of 5 um over the band's height holds at 30% density.
- Supply. The core grid's M5 straps (0.12 um at 5.4 um) cross every channel,
  four or five of them, about 4% of the M5 tracks.

The 16.6 um of wires and the 5 um strip give a channel of at least 22 um.
The 25.49 um left by the core width leave 3.5 um to spare.

Logic stays out of the channels. The flow removes the rows in each pair
channel except a strip of 4.968 um (92 sites) down its middle, which keeps
rows for the hold buffers of the SRAM inputs. The placer and the legalizer
keep off sites without a row. Partial blockages over the channels had failed
both in global placement, where each port region counted their area as its
own, and in legalization (runs/r17_placed_slack.rst). Without any blockage the
placed channels held 21,906 cells, 15% of the design, and the global route
overflowed there (r12, r19). The bus plan's stations and bank selects sit at
each channel's mouth, above the band.

Logic band and west column
--------------------------

The logic band runs from y = 85.0 um to the north edge, 94.5 um. Each unit
sits above the macros it uses, in the order of the data flow from west to
east.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Units
   * - 0 to 60
     - ``ingress`` (capture, skid buffer, ``tkeep`` check), ``handle_cache``
       logic, ``offset_divider``
   * - 37 to 214
     - ``walk_level`` 0 to 2, each above its channel, and ``fill_unit`` along
       the north edge below the read master pins
   * - 200 to 330
     - ``block_sequencer`` and ``address_unit``, after the last level
   * - 214 to 449
     - ``payload_buffer`` control above its channels, payload stations at the
       channel mouths
   * - 370 to 449
     - ``scatter`` with the rotator and the window registers, ``write_master``,
       next to the east pins

The west column (x = 0 to 20 um, y = 0 to 84 um) holds ``csr``, the reset
synchronizer of the ``clk`` domain and the first buffers of ``clk`` and
``pclk``, beside the south pins at the southwest corner. Each AXI interface
has its own reset synchronizer for its handshake outputs, which belongs next
to its pins (ingress west, read master north, write master east).

Regions hold what the placer would otherwise move away from its place. Each
reset synchronizer of an interface has a strip along that interface's pins,
the fill unit's registers a box above the walker levels (y = 107 to 144 um),
and each station of the bus plan a box 30 um wide around its planned x
(rx_dte bus plan, Stations). Left free, the placer moved the fill unit's
256-entry resident table 250 um east of the state machine that reads it
(r22), and spread the payload stations over 280 um.

The cells fill the rows outside the channels at about 59% before the tree
and repair (the placer's lower bound in r22), so the placement density is
set a quarter of the remaining room above that lower bound (0.70 in r22)
rather than at a fixed figure. The cells then spread over the whole band
instead of crowding its west half.

Outline
-------

The outline is fixed at the one that the first synthesis gave at RTL
freeze, when cells and macros filled 52% of the core at 2.5:1: a die of
451.284 x 181.714 um (82,005 um2) and a core of 449.226 x 179.550 um, 1.026 um
and 1.080 um inside the die's west and south edges. The flow sets both as
numbers, so that the floorplan, the pins and the grid no longer move with
synthesis.

.. list-table::
   :header-rows: 1

   * - Source
     - Cell area (um2)
     - Core (um)
     - Utilization
   * - Plan estimate
     - 8,500
     - 377.30 x 150.93
     - 51.9%
   * - First synthesis (r01, commit 66bf6ae)
     - 21,573
     - 449.23 x 179.55, fixed since
     - 52%
   * - Placed run r19 (commit 2fffe54)
     - 20,251
     - 447.28 x 178.74 (before the outline was fixed)
     - 51.7%

The synthesized cell area is more than twice the plan's estimate, because
the design has about 135,000 cells rather than 50,000 (rx_dte specification,
Units). The band therefore spreads its channels over the whole width
(Channels).

Pins
----

Pins take the track pitches of the technology LEF
(``$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef``) and of the
platform's ``openRoad/make_tracks.tcl``. Horizontal pins on the west and east
edges use M4 (0.048 um) and M6 (0.064 um), and vertical pins on the north and
south edges use M5 (0.048 um) and M7 (0.064 um). We keep at least one free
track between two pins on one layer, so the smallest step is 0.096 um on M4
and M5 and 0.128 um on M6 and M7. Every span keeps 1 um clear of the
corners.

.. list-table::
   :header-rows: 1

   * - Side
     - Interface
     - Pins
     - Layers
     - Span (um, from the die's lower left corner)
     - Slots at the smallest step
   * - West
     - ``s_axis_``
     - 691
     - M4 406, M6 285
     - whole edge, y = 2.22 to 179.53
     - 3,237 (21% used)
   * - East
     - ``m_axi_wr_``
     - 669
     - M4 377, M6 292
     - logic band, y = 87.12 to 179.54
     - 1,688 (40% used)
   * - North
     - ``m_axi_rd_``
     - 347
     - M5
     - walker span, x = 37.98 to 214.33
     - 1,842 (19% used)
   * - South
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_``, ``test_mode``,
       ``apb_``, ``irq``
     - 120
     - M5
     - west column, ``clk`` westmost at x = 1.260
     - 186 (65% used)

The figures are those of r27's placed database. The ingress takes the whole
west edge on both layers, at a fifth of the slots, so its wires enter the
block at one in every 0.2 um or so.

The ingress wires from the lower 84 um of the west edge cannot cross the
handle cache column on M4. The M4 wires turn north in the west column on M5
and M7, and the M6 wires run east over the macros and rise on M7 into the
ingress area. The west column's 20 um offer 416 M5 and 312 M7 tracks. With
the handle cache's own 2 x 139 wires, which also rise there, these wires and
the south pins take about 80% of them (review finding R3-7), although r22's
global route had no overflow there.

The east pins fit within the logic band's height at 40% of the slots. The
west and east spans are checked against these sides and layers by the
floorplan check in CI.

Power grid
----------

The grid carries ``VDD`` and ``VSS`` from M9, whose straps are the block's
supply pins, down to the cell rails and to the SRAMs' M4 stripes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of one net (um)
     - Where
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54 (a rail every row)
     - every row
   * - M5
     - straps
     - 0.12
     - 5.4, and 2.16 in a macro grid over every SRAM that lands on its M4
       stripes
     - logic band, west column and channels, and over the SRAMs
   * - M6
     - straps
     - 0.288
     - 5.4
     - whole block
   * - M7
     - straps joining M6 to M8
     - 0.288
     - 10.8
     - whole block
   * - M8
     - straps
     - 2.0
     - 6.0 (1.0 um spacing)
     - whole block
   * - M9
     - straps and supply pins
     - 2.0
     - 6.0 (1.0 um spacing)
     - whole block

M8 and M9 carry no signals, so their straps have the LEF's maximum width at
its spacing for wide wires, and each net covers a third of both layers. M6 and
M8 both run east-west, so they meet only through the M7 straps, with vias
V6 and V7 at every crossing. No via stack runs from M5 to M8, because its M6
and M7 pads would cut the signal tracks under every M8 strap. The via arrays
from M6 up to M9 need a cut pitch above pdngen's default to meet the kit's
via spacing. The macro grids follow the SRAM instances that the script finds
in the database, and the core grid's straps are spaced from the core's
corner, so the grid follows any placement of the band.

The static drop may be 3% on each rail. The sign-off judges it at its typical
corner (0.7 V, so 21 mV), with the workload's activity and 6 mW for each
256x128 and 4 mW for each 256x64 on top of the Liberty power. The block is fed
at one point for each net at every node of a 50 um grid from the core's
corner (x = 26, 76, ... 426 um, y = 26, 76, 126 and 176 um, 36 points for each
net), each on the nearest M9 strap of its net. They stand for the chip grid's
contacts (rx_dte integration notes, Supply). ``signoff/power_sources.toml``
lists them and is written from the straps by
``scripts/signoff/power_sources.tcl``.

Most of the current is drawn in the macro band, about 9 uA/um2 over the SRAMs
against 2 uA/um2 in the logic band. In r13 the SRAMs reached M8 only through
the M6 straps to the M5 straps of the channels, and the sign-off read 8.98% on
``VDD`` and 6.66% on ``VSS``, both in the channel between the two level-1
walker SRAMs. The M7 straps now take the SRAM current straight up to M8, and
the wider and denser M8 and M9 straps lower the spreading from each feed
point.

Estimate at placement
~~~~~~~~~~~~~~~~~~~~~

The ``drop`` target of ``flow/checks.mk`` (``scripts/flow/drop_map.tcl``) runs OpenROAD's
drop analysis on the placed database, or on the one named by ``DROP_ODB``,
with the sign-off's feed points, corner and SRAM power. It prints the worst
drop of each rail and its place, a coarse table of the drop, and writes a map
(``drop_map.png``) with the solver's voltage files. The workload's activity
exists only for the routed netlist, so the data nets toggle at one rate
(``DROP_ACTIVITY``, 0.08 of the clock), which gives r19's placed netlist
214.9 mW, about the 216.4 mW that the sign-off measured on r13. The placed
netlist has no clock tree yet, so each clock gate drives its whole register
array, and those gates stand out as points of high drop that the tree later
spreads. The figures are our estimate. The sign-off's ir check on the routed
block is the figure that counts.

.. list-table::
   :header-rows: 1

   * - Run and database
     - Grid
     - ``VDD``
     - ``VSS``
     - Worst place
   * - r13, routed (``6_final.odb`` with its SPEF), 325.5 mW
     - r13's grid
     - 13.82%
     - 10.47%
     - the band's north edge at x = 400 um (VDD) and the logic band at
       x = 176, y = 92 um (VSS)
   * - r19, placed (``3_place.odb``), 214.9 mW
     - r19's grid (M8 and M9 1.6 um at 12 um, no M7 straps)
     - 10.73%
     - 8.34%
     - over the level-2 sums SRAM (VDD) and the level-1 sums SRAM (VSS)
   * - h_pdn_g1, r19's placed database with the grid rebuilt, 214.9 mW
     - this grid
     - 3.09%
     - 3.81%
     - block sequencer clock gates at x = 199, y = 128 um
   * - h_pdn_g1, the same grid on r19's database after the tree
       (``4_1_cts.odb``), ``DROP_ACTIVITY`` 0.05, 304.5 mW
     - this grid
     - 6.44%
     - 3.84%
     - root buffers of the scatter's lane clocks at the band's north edge,
       x = 399 um (VDD), and a block sequencer clock buffer in the channel
       of payload lane group 0 (VSS)

With h_pdn_g1 the macro band reads 10 to 15 mV on both rails (1.4 to 2.1%),
and the logic band away from the clock gates 3 to 9 mV. Every node above
15 mV on ``VDD`` belongs to a clock gate (block sequencer entries, and the
scatter's gates in the channel of payload lane group 3).

After the tree the clock buffers take the place of the clock gates. On r19's
tree database 156 of 151,140 ``VDD`` nodes are above 21 mV, all beside clock
buffers of the block sequencer and the scatter, and the macro band reads 11
to 19 mV away from them. That run drew 304.5 mW, 41% above the sign-off's
216.4 mW, so it overstates the drop. The hot spots are fed by the M1 and M2
rails between M5 straps 5.4 um apart, and they are not yet solved.

On r13's routed block our estimate drew 325.5 mW, half again the sign-off's
216.4 mW, because one data rate overstates the routed netlist's repair
buffers and tree. It read 13.82% on ``VDD``. Scaled to the sign-off's power
that is about 9.2%, against the sign-off's 8.98%. The placement estimate of
r19 with its own grid read 10.73% at about the sign-off's power, on a
different netlist and placement.

The grid costs these tracks in each 15 um channel of r19, over the band's
height of 84 um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks in the channel
     - Taken by r19's grid
     - Taken by this grid
   * - M5
     - 312
     - 16
     - 16
   * - M6
     - 1,312
     - 421
     - 192
   * - M7
     - 234
     - 8
     - 12 or 24
   * - M8, M9
     - no signals
     - 27% of each layer
     - 67% of each layer

M6 gains the 229 tracks that the pads of the M5 to M8 stacks cut. Each M7 pair
takes 12 tracks, and the stacks' M7 pads (8 tracks) are gone, so a channel
that one pair crosses loses 4 tracks and one that two pairs cross loses 16.
The 25 um channels of the spread band hold two or three pairs, 24 to 36 of
their 390 M7 tracks. M5 is unchanged.

Clock
-----

``clk`` enters at the southwest corner, on M5 at x = 1.260 um, at the end of
the chip's port clock spine. One wire with double spacing runs north through the west column to the trunk's height (the mean height of
the sinks, y = 118.7 um on the placement of r29), then east to the root buffer
at the middle of the width (x = 225.6 um), 343 um in all. A buffer sits beside
the pin, and two more split the wire into pieces of about 100 um.

From the root, a branch buffer at the middle of each half (112 um away)
drives the four taps of its half. The taps sit at the middles of eight equal
slices of the width, 56 um apart, so a branch reaches its near taps over
28 um and its far taps over 84 um. On the M5 estimate the near and far taps
arrive within 4 ps of each other, one level of buffers earlier than a binary
tree with a buffer at every split.

Below each tap the flow builds the whole tree itself, from positions:

- Every clock gate of ``clk`` becomes ICGx5_ASAP7_75t_SL, the strongest gate
  in the kit, and drives its registers without a tree. A gate with more than
  16 registers is split into copies with the same enable, and a copy whose
  registers span more than 30 um (width plus height) is split again, down to
  a single register. Each copy sits at the middle of its registers.
- The slice's ungated registers are cut into leaves of at most 24, each
  driven by a BUFx12f_ASAP7_75t_SL at its middle. Group buffers drive at most
  twelve leaves, and gate buffers at most twelve gates.
- The group and gate buffers of a slice are shared out by position over at
  most eight tap buffers, eight loads each where the slice has few, which hang
  on the tap's net. Every register then passes the tap, a tap buffer, a group
  or gate buffer, and a leaf buffer or its gate.
- Each SRAM clock pin gets its own BUFx12f_ASAP7_75t_SL beside the macro,
  fed from the nearest group net, so that it sits at a leaf's depth. The tree
  builder would otherwise put the SRAMs on a separate macro tree that arrives
  far from the registers, so the flow disconnects them before the tree is
  built and connects them after.

The tree builder builds only the trees of ``pclk``. On r29 its register groups of
500 took three levels (84 ps at SS) behind a group buffer that drove a single
load, and the gate taps added a fourth level for the gated registers.

Every buffer that the flow places in the tree of ``clk`` is SLVT, and
BUFx16f_ASAP7_75t_SL unless named above.
Positions come from the database (the core, the pin and the sinks), not from
this placement.

The 15 nets of the trunk itself (the pin's net, the pin wire, the root, the
branches and the taps) carry a non-default rule of double spacing at each
layer's own width, set before the estimate after the tree and again before
global routing. The nets below the taps keep the default rule, and no clock
net is held to a layer range: with the rule on the gates' nets and the clock
nets held to M6 and M7, single global-route cells beside the gates took about
200 wires (r29), and without both the global route ends without overflow
(r30).

The plan asks for double width as well. The technology LEF's width tables
(LEF58_WIDTHTABLE) list 0.018 and 0.090 um and up on M2 and M3, 0.024 and
0.120 um and up on M4 and M5, and 0.032, 0.160, 0.288, 0.416 and 0.544 um on
M6 and M7, so the double widths (0.036, 0.048 and 0.064 um) are not among
them, and the next width in each table is five times the minimum. The
router's first pass on r33 (double width on 44 trunk nets) left 925 'Rect
Only' markers, 751 of them on the trunk's wires, so the flow keeps the
minimum width. With the five-times width on the pin wire and the trunk the
placement estimate put tap 7 50 ps later (273.4 against 223.2 ps at SS, on
h_clock3_c1), because the estimate's capacitance grows with the width.
Whether a wide wire would be faster once routed and extracted has not been
run.

Delays are estimated at placement with the clock wires on M5 (19.3 ohm/um,
0.172 fF/um), as the flow builds the tree and our clock-tree check measures
it. The platform's single clock value (51 ohm/um) is not used. Design repair
after the tree splits any clock wire over its long-wire limit with a small
buffer, which a spacing of 150 um on the pin's wire crossed (h_clock_c1), so
the spacing stays at 100 um.

Skew is at most 80 ps over every sink, SRAM clock pins included. Registers on
port paths sit at the west, north and east ends, and they must lie within 5%
of the period (47 ps) of the mean arrival. A trunk fed from one end would not
meet this. Along the band the first and last taps are 392 um apart, and at
the best repeater spacing the last tap would arrive about 120 ps after the
first.

``pclk`` enters on M5 at the south edge and has its own small tree in the
west column, for ``csr`` and the ``pclk`` halves of the crossings. It is not
balanced with ``clk``. In the mode ``shift`` both clocks run at 10 ns through
the same trees.

Insertion delay and skew are measured by our own script after the clock tree
and on the routed block, over every sink of ``clk`` (registers, clock gates
and SRAM clock pins). The sign-off's clock figures count registers only.
``make clock-stages`` splits the insertion by stage.

Measured
~~~~~~~~

Each run builds the tree on the synthesis and placement of r29 and repairs
timing after it. Figures are our clock-tree check's at SS and FF on the
placement estimate, before routing. Setup and hold are the repair's last
worst slack after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
     - Setup / hold after the tree (ps)
     - Hold buffers
     - Clock gates
   * - r29 (tree builder below the taps, gate taps)
     - 425.2 / 294.3
     - 77.6 / 59.5
     - +0.08 / +5.0
     - 1,570
     - 2,700
   * - h_clock3_c1 (own leaves, tap buffers, gates of at most 16)
     - 392.8 / 269.6
     - 52.1 / 39.1
     - +0.11 / +5.0
     - 1,407
     - 3,568
   * - h_clock3_c2 (up to twelve tap buffers a tap)
     - 392.5 / 268.1
     - 54.3 / 38.7
     - +0.58 / +5.0
     - 1,474
     - 3,568
   * - h_clock4 (h_clock3_c1 with the trunk at minimum width, double
       spacing)
     - 446.2 / 323.4
     - 51.1 / 42.8
     - +0.52 / +5.0
     - 1,593
     - 3,568

h_clock3_c2 gave the dense slices (3 and 4, with about 800 gates each) twelve
tap buffers of six loads. Their taps then carried more, and their registers
arrived 2 to 3 ps later on the mean, so the tree keeps eight tap buffers of
nine or ten loads there.

Mean arrival at the end of each stage, and the delay that the stage adds
(ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - r29, SS
     - h_clock3_c1, SS
     - r29, FF
     - h_clock3_c1, FF
   * - Pin to root (3 buffers)
     - 132.2
     - 132.4
     - 92.0
     - 92.2
   * - Root to taps (2 levels)
     - 221.6, +89.4
     - 221.8, +89.4
     - 153.8, +61.8
     - 154.0, +61.8
   * - Taps, group and gate buffers
     - 331.6, +110.0 (3 levels)
     - 331.0, +109.1 (3 levels)
     - 226.3, +72.5
     - 226.6, +72.5
   * - Clock gates
     - 365.4, +34.2 (max 425.2)
     - 360.5, +31.4 (max 392.8)
     - 246.6, +20.6
     - 244.3, +19.0
   * - Leaves
     - 373.9, +84.3 (3 levels, max 413.2)
     - 359.3, +26.4 (1 level, max 387.9)
     - 255.2, +57.2
     - 244.2, +16.4
   * - SRAM clock pins
     - 378.4
     - 367.4
     - 257.6
     - 248.3

At minimum width (h_clock4, the rule that the flow now sets) the pin to
the root takes 164.0 ps at SS and 124.0 ps at FF, and the root to the taps
another 107.2 and 79.5 ps, against 132.4 and 89.4 ps at SS with double width;
the stages below the taps add the same. The estimate's wire is M5 (19.3 ohm/um)
at the rule's width, so halving the width doubles its resistance. With that
rule the insertion limit is met at FF (323.4 ps) and missed by 96 ps at SS
(446.2 ps); with double width it was missed by 43 ps. On r29 the
latest register (425.2 ps) sat behind a gate copy of six registers that were
never split, 87 um from the gate. The ungated registers passed five buffers
below the branch, the gated ones three buffers and their gate.

The rest is close to what the cells and the M5 estimate allow. The port's
driving cell takes 16 ps, and each BUFx16f_ASAP7_75t_SL of the trunk 27 to
34 ps with 11 to 15 ps of wire per 100 um, so the 538 um from the pin to the
far taps take about 207 ps. At its best spacing on the estimate (about
170 um) the same buffer would save about 5 ps. On M7 at double width
(6.3 ohm/um, 0.147 fF/um) it would take about 0.27 ps/um, some 60 ps less
to the taps. Below the taps, about 4,100 gates and leaves need three levels
of fanout from eight taps, and no level of BUFx16f_ASAP7_75t_SL takes less
than 25 ps at SS. An inverter stage is faster, but its input capacitance
(6 to 12 fF against 2.3 fF) slows the stage that drives it by more.
