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
holds the handle cache column (way 0 below way 1, abutted), the three walker
pairs in level order and the four payload pairs (lane group 0, bytes 0 to 15,
westmost). Each pair faces its pins across a shared channel. The west macro
of a pair is mirrored about the y axis (``MY``), so its pins are on its east
edge, and the east macro stays unrotated (``R0``). Pairs stand back to back,
with a halo of 1 um on each back edge and above the band.

Pins at the same height face each other across the channel, so a net that
reaches both macros of a pair, such as the shared address of levels 1 and 2
or the node-fill row, is a straight M4 wire 11 um long. Level 0 reads its
sums three cycles ahead of its entries, so its two addresses differ except
during a fill. The two banks of a payload pair take their write data from the
same station and holding registers, through a select for each bank.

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
     - ``MY``
   * - Handle cache channel
     - 36.72
     - 47.72
     -
   * - Level 0 sums, channel, entries
     - 48.72
     - 93.16
     - ``MY``, ``R0``
   * - Level 1 sums, channel, entries
     - 95.16
     - 139.60
     - ``MY``, ``R0``
   * - Level 2 sums, channel, entries
     - 141.60
     - 186.04
     - ``MY``, ``R0``
   * - Payload lane group 0, bank 0, channel, bank 1
     - 188.04
     - 232.48
     - ``MY``, ``R0``
   * - Payload lane group 1
     - 234.48
     - 278.92
     - ``MY``, ``R0``
   * - Payload lane group 2
     - 280.92
     - 325.36
     - ``MY``, ``R0``
   * - Payload lane group 3
     - 327.36
     - 371.80
     - ``MY``, ``R0``
   * - East margin
     - 371.80
     - 377.30
     -

The channel width follows from the band's length. The west column, the
handle cache column, 14 macro widths and the halos take 20 + 16.72 + 234.08 +
13 = 283.8 um, which leaves 93.5 um for eight channels in a 377.3 um core, so
at most 11.7 um each. We use 11 um, inside the planned 10 to 15 um.

A walker pair brings about 526 wires out of its channel (2 x 256 data, 8
shared address bits, enables and clocks). The channel alone offers 305 M3,
229 M5 and 171 M7 tracks, and the macros on both sides add M5 and M7 tracks
over them, about 2,000 vertical tracks across the pair's 44.4 um less the
power straps. The wires use about a quarter of them. A payload pair brings
about as many (2 x 128 write bits, 2 x 128 read bits and two addresses).

The channels get a partial placement blockage of 30% so that the placer does
not fill them with logic. They keep room for the hold buffers of the SRAM
inputs (the 50 ps hold takes about five buffers an input) and for the read
data's first drivers.

Logic band and west column
--------------------------

The logic band runs from y = 85.0 um to the north edge, about 66 um. Each
unit sits above the macros it uses.

.. list-table::
   :header-rows: 1

   * - x (um)
     - Units
   * - 0 to 48
     - ``ingress`` (capture, skid buffer, ``tkeep`` check), ``handle_cache``
       logic, ``offset_divider``
   * - 48 to 186
     - ``walk_level`` 0 to 2, each above its channel, and ``fill_unit`` along
       the north edge below the read master pins
   * - 186 to 200
     - ``block_sequencer`` and ``address_unit``, after the last level
   * - 188 to 372
     - ``payload_buffer`` control above its channels, payload stations
   * - 330 to 377
     - ``scatter`` with the rotator, ``write_master``, next to the east pins

The west column (x = 0 to 20 um, y = 0 to 84 um) holds ``csr``, the reset
synchronizer of the ``clk`` domain and the first buffers of ``clk`` and
``pclk``, beside the south pins at the southwest corner. Each AXI interface
has its own reset synchronizer for its handshake outputs, which belongs next
to its pins (ingress west, read master north, write master east).

With the planned cell area the logic band and the west column hold cells at
about 32% density, before scan, the clock tree and repair add their share.
That leaves room for the bus tracks of the bus plan (rx_dte bus plan, Track
demand).

Outline
-------

Cells and macros fill 52% of the core at 2.5:1, so with ``A_cells`` the
synthesized cell area and ``A_macros`` = 21,067 um2:

- core area = (``A_cells`` + ``A_macros``) / 0.52
- height = sqrt(core area / 2.5), rounded up to whole rows of 0.27 um
- width = 2.5 x height, rounded to the 0.054 um site

The width must also hold the macro band, which needs 371.8 um with 11 um
channels and 363.8 um with 10 um channels. If synthesis gives less than
about 7,700 um2 of cells, the band sets the width, the height still follows
from 52%, and the aspect ratio rises above 2.5.

.. list-table::
   :header-rows: 1

   * - Source
     - Cell area (um2)
     - Core area (um2)
     - Width x height (um)
     - Utilization
   * - Plan estimate
     - 8,500
     - 56,860, rounded to 56,946
     - 377.30 x 150.93 (559 rows)
     - 51.9%
   * - First synthesis (r01, commit 66bf6ae)
     - 21,573
     - about 82,000
     - about 453 x 181
     - 52%
   * - Placed run r03 (commit 95463ea)
     - 19,687
     - 79,032
     - 444.85 x 177.66
     - 51.6%

The plan's figure of about 376 x 150 um is the estimate row before rounding
to rows and sites. The figures in this document use the estimate row. The
outline is frozen from the first synthesis at RTL freeze.

The synthesized cell area is more than twice the estimate (runs r01 and
r03), so the outline is wider than the macro band. The flow keeps the
channels at their 15 um maximum, ends the band at the east edge, and gives
the remaining width to the west column, which is 89 um wide in r03 instead
of 20 um. The west column then also holds the ingress and handle cache logic
next to the west pins. This is an open item until the cell area comes down
or the plan moves the spare width elsewhere.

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
     - Span (um)
     - Slots at the smallest step
     - Placed at
   * - West
     - ``s_axis_``
     - 691
     - M4 346, M6 345
     - whole edge, 148.9
     - 1,551 + 1,163 (25% used)
     - 0.384 on each layer, M6 offset by 0.192, y = 9 to 142
   * - East
     - ``m_axi_wr_``
     - 669
     - M4 383, M6 286
     - logic band, 63.9
     - 665 + 499 (57% used)
     - 0.144 on M4, 0.192 on M6, from y = 86
   * - North
     - ``m_axi_rd_``
     - 347
     - M5
     - walker span, x = 48.7 to 186.0
     - 1,430 (24% used)
     - 0.384, over 133.2
   * - South
     - ``apb_``, ``irq``, ``pclk``, ``rst_n``, ``presetn``, ``scan_``,
       ``test_mode``
     - 119
     - M5
     - west column, x = 2 to 19.1
     - 178 (67% used)
     - 0.144
   * - South
     - ``clk``
     - 1
     - M7
     - x = 1.0
     -
     -

On the west edge, 691 pins on M4 alone within the logic band's 66 um would
need 691 slots against 686, which is why the ingress takes the whole edge and
both layers. Spread that way it uses a quarter of the slots and keeps the
wires entering the block at one in every 0.192 um.

The ingress wires from the lower 84 um of the west edge cannot cross the
handle cache column on M4. The M4 wires turn north in the west column on M5
and M7, and the M6 wires run east over the macros and rise on M7 into the
ingress area. The west column's 20 um offer 416 M5 and 312 M7 tracks, and
these wires and the south pins take about 45% of them.

The east pins fit within the logic band's height at 57% of the slots. The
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
     - 4.32
     - logic band, west column, channels, and a macro grid over every SRAM
       that lands on its M4 stripes
   * - M6
     - straps
     - 0.288
     - 8.64 over the logic band, 4.32 over the macro band
     - whole block
   * - M7
     - stubs joining M6 straps to the M8 strap above
     - 0.544
     - one every 10.4 um along each M6 strap
     - only where vias stack up
   * - M8
     - straps
     - 1.6
     - 5.2 (1.0 um spacing)
     - whole block
   * - M9
     - straps and supply pins
     - 1.6
     - 5.2 (1.0 um spacing)
     - whole block

The M5 straps take 8% of the M5 tracks and the M6 straps 8% of the M6 tracks
in the logic band, where the buses run. Over the macro band M6 has twice the
straps, because the SRAMs draw four times the current density of the logic
and few signals run there. The spacing of 1.0 um on M8 and M9 is the LEF's
rule for wires over 1 um wide. The via arrays from M6 to M7 and from M8 to
M9 need a cut pitch above pdngen's default to meet the kit's via spacing.

The static drop may be 3% of 0.63 V, 18.9 mV on each rail. We count 6 mW for
each 256x128, 4 mW for each 256x64 and 40 mW for the logic, 132 mW in all,
which is 210 mA on each rail. Over the macro footprints that is 6.93 uA/um2
and over the rest 1.77 uA/um2. The logic figure is our estimate until the
workload run's activity gives the sign-off's, and it moves the drop by only
about 0.03 mV per mW.

The block is fed at points on its M9 straps 50 um apart, at x = 25, 75, ... 375
um and y = 25, 75 and 125 um (24 for each net, each on the nearest strap of
its net). They stand for the chip grid's contacts (rx_dte integration notes,
Supply).

.. list-table::
   :header-rows: 1

   * - Part of the path
     - How it is estimated
     - Estimate (mV)
     - Budget (mV)
   * - M8 and M9 to the feed points
     - a sheet of 1.3 ohm per square for each net (straps of 0.4 ohm per
       square covering 31%), solved on cells of 1 to 2 um
     - 10.2 to 12.0
     - 13.2
   * - M7 stubs, M6 straps and their vias
     - 0.31 mA for each stub over the SRAMs, 1.32 ohm/um on M6, 8.2 ohm for
       each V6 and V7 cut
     - 1.4
     - 3.0
   * - M5 straps, SRAM M4 stripes, M1 and M2 rails
     - segments fed from both ends, rails at ten times the mean density
     - 0.6
     - 1.5
   * - Margin
     -
     -
     - 1.2
   * - Total
     -
     - 12.2 to 14.0 (1.9 to 2.2%)
     - 18.9 (3%)

Most of the drop lies between the feed points, over the payload SRAMs. The
sign-off's ir check gives the figure on the routed block with these feed
points. The platform sets no resistance for M8 and M9, so the flow gives them
the extraction rules' values before its own drop report.

Clock
-----

``clk`` enters at the southwest corner, on M7 at x = 1.0 um, at the end of
the chip's port clock spine. One wire with double width and double spacing
runs north on M7 through the west column to the middle of the logic band
(y = 118 um), then east on M6 to the root buffer at the middle of the width
(x = 188.6 um), 306 um in all.

From the root a balanced tree of equal branch lengths feeds six taps along
the middle of the logic band, 62.9 um apart (x = 31.4, 94.3, 157.2, 220.1,
283.0 and 345.9 um).

- The root drives two branches of 94.3 um to sub-roots at x = 94.3 and
  283.0 um.
- Each sub-root drives three branches of 62.9 um to its taps. The middle
  branch takes a detour to reach the same length.
- Every path from the root to a tap has 157 um of wire and the same two
  buffers.
- Each tap drives a leaf tree over its 62.9 um slice of the block, which
  covers the logic band, the channels and SRAM clock pins below it, and for
  the westmost tap the west column.

The SRAM clock pins hang on the register tree, each on its own leaf buffer
sized for its 25 fF. The tree builder would otherwise put them on a separate
macro tree that arrives far from the registers, so the flow disconnects them
before the tree is built and connects them after. Clock gates sit in the leaf
trees and take ``scan_en`` on their test enable.

The technology LEF's width table for M6 and M7 lists 0.032, 0.160, 0.288,
0.416 and 0.544 um, and does not list the double width of 0.064 um. If the
router or the kit's rules refuse 0.064 um, the tree wires use 0.160 um, which
only lowers their delay.

.. list-table::
   :header-rows: 1

   * - Part
     - Wire
     - Cells
     - Estimate (ps)
   * - Chip driver into the first buffer
     - a few um
     - BUFx4_ASAP7_75t_L (the assumed driver)
     - 15
   * - Pin to root
     - 306 um, M7 and M6 at double width
     - 3 x BUFx12f_ASAP7_75t_L, 100 um apart
     - 110
   * - Root to tap
     - 157 um, M6 at double width
     - 2 x BUFx12f_ASAP7_75t_L
     - 63
   * - Leaf tree
     - up to 31 um east and west of the tap, down to the SRAM pins
     - tap buffer and two levels of BUFx4 and BUFx8
     - 120
   * - Insertion
     -
     -
     - about 310 (limit 350)

These estimates use the layer RC of ``setRC.tcl`` (11.9 ohm/um and
0.176 fF/um on M6, 12.5 ohm/um and 0.147 fF/um on M7), halving the resistance
for double width, and the LVT buffers at SS. A BUFx12f every 100 um then
takes 0.37 ps/um on M6. The platform's single clock value (51 ohm/um) is not
used. It is a fit to the stock flow's clock trees on a few designs, not to
wide wires on M6 and M7.

Skew is at most 80 ps over every sink, SRAM clock pins included. The taps
arrive together to within about 15 ps, because their paths have the same
wire and cells. The rest of the budget goes to the leaf trees. Registers on
port paths sit at the west, north and east ends, and they must lie within 5%
of the period (47 ps) of the mean arrival, which the balanced taps allow.

A trunk fed from one end would not meet this. Along the band, the first and
last taps are 314 um apart, and at the best repeater spacing a double-width
M6 trunk takes 0.34 ps/um. The last tap would then arrive about 107 ps after
the first (86 ps at 0.160 um width), over the skew budget and the
port-register window before any leaf tree adds its own spread.

As built
~~~~~~~~

``flow/scripts/clock_trunk.tcl`` builds the trunk before the tree builder
runs. The outline is wider than the plan's (444.85 um), so the trunk has
eight taps at the middles of eight equal slices, reached from the root by a
binary tree of equal branches (root, two, four, then the taps), all
BUFx16f_ASAP7_75t_SL. Three buffers carry the pin's net to the root, the
first beside the pin.

The tree builder's depth grows with the number of registers on a net, so
each tap's registers are cut into position groups of at most 500, each with
its own buffer and its own leaf tree. Clock gates with over 40 registers,
or with registers spread over more than 100 um, are split into copies of at
least 16 registers, each placed at the middle of its registers, so that no
gated tree reaches across a unit. Beside each register tap, gate taps on the
same branch net feed the gate buffers, twelve gates to a buffer, grouped by
position. The tree builder gets only the group nets and the nets behind the
gates. The SRAM clock pins join the nearest leaf net after the tree is
built.

Runs r05 and r07 (``runs/``) give the measured latencies. On the placement
of r06, before repair, the skew is 74 ps at SS and 56 ps at FF, and the
insertion 456 ps at SS and 317 ps at FF, so the insertion limit is still
missed at SS. Of that, 127 ps is the pin's chain to the root.

``pclk`` enters on M5 at the south edge and has its own small tree in the
west column, for ``csr`` and the ``pclk`` halves of the crossings. It is not
balanced with ``clk``. In the mode ``shift`` both clocks run at 10 ns through
the same trees.

Insertion delay and skew are measured by our own script after the clock tree
and on the routed block, over every sink of ``clk`` (registers, clock gates
and SRAM clock pins). The sign-off's clock figures count registers only.
