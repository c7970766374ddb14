rx_dte bus plan
===============

Four buses cross a large part of the block. The payload runs from the west
edge to the payload channels, the write data from those channels to the
scatter at the east end, node fills from the north edge down to the walker's
channels, and the walk result from the block sequencer to the scatter. Each
bus has a fixed width, fixed stations and a share of the 28-cycle bound, and
this plan sets its layers, the places of its stations and its repeater
budget.

Positions refer to the floorplan (rx_dte floorplan and clocking, Macro band
and Logic band). Every length, delay and count in this document is an
estimate before layout, from the platform's layer RC
(``$FLOW_HOME/platforms/asap7/setRC.tcl``) and the LVT buffers at SS
(``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz``). The widths, the number of
stations and the latency shares are design decisions, which the RTL and the
routed block must match.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Length
     - Layers
     - Stations
     - Repeater budget
     - Share of the 28 cycles
   * - Payload
     - 512
     - ``ingress`` register to the four payload channels
     - about 230 um (180 to 320)
     - M4 for lane groups 0 and 1, M6 for 2 and 3, M5 into the channels
     - 2
     - 2,720
     - 0
   * - Write data
     - 4 x 128
     - payload channels to the scatter and ``m_axi_wr_wdata``
     - up to 150 um
     - M4, M5 out of the channels
     - 1
     - 800
     - 1
   * - Node fill
     - 267 (256 data, 8 row, 2 level, valid)
     - read master to the walk channels
     - up to 150 um
     - M4, M5 into the channels
     - 2
     - 1,430
     - 0
   * - Walk result
     - 89 (up to 150)
     - ``block_sequencer`` to ``scatter``
     - about 200 um
     - M4
     - 1
     - 380
     - 1

Horizontal runs use M4 and M6, and vertical runs M5 and M7. M7 is kept
mostly for the clock and the power stubs. OpenROAD's routers take no layer
range for a single net, so the layers in this table are a target that the
flow steers the bus nets to, and the check at the end of this document
measures what was routed.

Repeaters
---------

We size repeaters from a chain of equal stages, each a buffer driving a
length of wire and the next buffer, with the wire's Elmore delay added and
the slew at the far end taken back into the next stage.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Layer
     - Spacing (um)
     - Stage delay (ps)
     - Delay (ps/um)
     - Slew (ps)
   * - BUFx4_ASAP7_75t_L
     - M4
     - 75
     - 69
     - 0.92
     - 53
   * - BUFx4_ASAP7_75t_L
     - M4
     - 100
     - 89
     - 0.89
     - 73
   * - BUFx4_ASAP7_75t_L
     - M4
     - 150
     - 134
     - 0.89
     - 129
   * - BUFx4_ASAP7_75t_L
     - M6
     - 100
     - 75
     - 0.75
     - 60
   * - BUFx4_ASAP7_75t_L
     - M6
     - 125
     - 90
     - 0.72
     - 76
   * - BUFx8_ASAP7_75t_L
     - M4
     - 100
     - 72
     - 0.72
     - 58
   * - BUFx8_ASAP7_75t_L
     - M6
     - 150
     - 84
     - 0.56
     - 71

The layer RC is 20.3 ohm/um and 0.189 fF/um on M4, 19.3 and 0.172 on M5,
11.9 and 0.176 on M6, and 12.5 and 0.147 on M7. The delay per um is flat from
about 100 um on, so we place a BUFx4 every 100 um on M4 and M5 and every
125 um on M6 and M7, which keeps every slew under 80 ps. A BUFx8 saves about
a fifth of the delay for 1.7 times the area and is used only where a hop
turns out short of time. A hop of length ``L`` gets ``ceil(L / spacing)``
buffers per bit, the first right after the launching register, whose
DFFHQNx1 drives a long wire poorly.

A hop then costs the register's 65 ps from clock to output, the wire, the
setup time (about 25 ps at a register, 50 ps at an SRAM) and 28 ps of
uncertainty. The longest hop in this plan, 160 um on M4, takes about 265 ps
of the 941 ps cycle. The stations are therefore not set by wire delay alone.
They sit where a bus splits or meets an SRAM, and they keep every hop under
half the cycle, so that the placer can move a station by tens of um and the
router can detour a bus without the bus turning critical.

Payload
-------

The ingress register (the skid buffer's output, x = 30 um) sends each
accepted beat east in 512 bits.

- Station 1 holds all 512 bits at x = 190 um, above the block sequencer, at
  the west end of the payload span.
- Station 2 holds the 512 bits again, placed as four 128-bit lane groups,
  each at the mouth of its channel (x = 210, 257, 303 and 350 um). Each lane
  group feeds the payload buffer's holding register and the write select of
  both banks of its pair.

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Length (um)
     - Layer
     - Buffers per bit
     - Repeaters
   * - Ingress register to station 1
     - 256 + 256
     - 160
     - M4, M6
     - 2, 2
     - 1,024
   * - Station 1 to station 2, lane groups 0 to 3
     - 4 x 128
     - 20, 66, 113, 160
     - M4, M4, M6, M6
     - 1, 1, 1, 2
     - 640
   * - Station 2 to the SRAM write data
     - 4 x 128
     - up to 50
     - M5, M4
     - 1
     - 512
   * - Total
     -
     -
     -
     -
     - 2,176

The lane groups that travel farthest take M6, which is about a fifth faster.
The bus takes no cycle of the latency bound. A beat is in the payload buffer
about five cycles after it is accepted (ingress register, two stations, a
possible cycle in the holding register, the SRAM write), and the scatter
reads it only after the walk, which takes 19 cycles to the walk-result
station (rx_dte specification, Walk pipeline).

Write data
----------

Each payload pair's read data (both banks, 2 x 128 bits) rises through its
channel on M5 to the bank select at the channel's mouth. The select is
steered by a registered bank bit, one copy for each lane group. The SRAM
drives the 86 um of M5 up to the select itself, since its Liberty view gives
an output slew of about 15 ps at that load.

The selected 128 bits of each lane group run east on M4 to the scatter's
window register at x = 355 um, which is the bus's one station. The lane
groups run 145, 98, 52 and 5 um, and with 2, 1, 1 and 1 buffers per bit that
is 640 repeaters. The path from the SRAM clock to the station takes one
cycle, and for lane group 0 it costs 218 ps in the SRAM, about 30 ps in the
select, 12 ps up the channel, about 136 ps along M4 and 53 ps of setup and
uncertainty, about 450 ps in all.

The bus takes one cycle of the bound. The specification's latency table
counts it in its row for the payload buffer read, bank select and
write-data station.

The write master's output registers stand next to the east pins. The output
budget of 510 ps leaves them 403 ps to reach the pins, so they add nothing to
this plan.

Node fill
---------

Read data arrives at the north pins above the walker span. The R capture
register and the ``fill_unit`` sit below the pins, where the input budget of
420 ps leaves about 490 ps to reach the capture register.

- Station 1 is the R capture register, in the middle of the walker span
  (x = 118 um) at the top of the logic band.
- Station 2 is the fill unit's write-out register beside it. It holds a node
  beat after the child rows have been rewritten (128 bits for the sums
  memory, 128 for the entries memory), with its row, its level and a valid
  bit. It drives the write data, row and write enable of every level
  directly, one net per bit with a sink in each level's channel.

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Length (um)
     - Layer
     - Buffers per bit
     - Repeaters
   * - North pins to station 1
     - 260 (data, response, last)
     - up to 70
     - M5, M4
     - 1
     - 260
   * - Station 2 to the SRAM write data of levels 0 to 2 (x = 71 to 164 um)
     - 256
     - 47 west, 46 east, and up to 50 into each channel
     - M4, M5
     - 3
     - 768
   * - Row, level and valid to the same channels
     - 11
     - the same
     - M4, M5
     - 3
     - 33
   * - Handle entry from the fill unit to the handle cache channel
     - about 80
     - 76
     - M4, M5
     - 1
     - 80
   * - Total
     -
     -
     -
     -
     - 1,141

The bus takes no cycle of the bound. A fill runs only after a miss, while the
walker and the sequencer are empty (rx_dte specification, Fill unit), so its
stations lengthen the miss and nothing else.

Walk result
-----------

The walk result is the piece that the sequencer hands to the scatter (rx_dte
specification, Block sequencer): line 58, ``dst`` 6, ``len`` 7, ``beat`` 9,
``src`` 6 and ``release`` 2 bits, 88 bits and a valid bit. The budget allows
150 bits, so that fields added later need no new plan.

The bus runs on M4 from the sequencer (x = 192 um) to the scatter
(x = 355 um), about 200 um with the drops. Its station sits at x = 280 um,
above the boundary of lane groups 1 and 2, which gives two hops of about
100 um and one buffer per bit on each, 178 repeaters (300 at 150 bits).

The bus takes one cycle of the bound, the walk-result bus station in the
specification's latency table.

Rotator controls
----------------

The scatter's rotator moves the bytes of a piece from a window of two
payload beats (128 bytes) to their place in the 64-byte host line, in two
stages. The first stage steps by 8 bytes (rotate amount bits 6:3, a 16-to-1
select for each byte) and the second by 0 to 7 bytes (bits 2:0). Every bit
of the rotate amount drives the selects of all 512 output bits of its stage.

Both parts of the rotate amount are registered in four copies, one beside
each output lane group, 28 registered bits in all. Each copy bit then drives
the 128 selects of one lane group in one stage through a tree of about nine
BUFx4, which is 252 buffers. A single copy would fan out to 512 selects
spread over the whole rotator, one buffer level deeper and about 60 ps later,
in a cycle that already holds a 16-to-1 select.

Track demand
------------

The logic band is about 66 um tall, which gives 1,373 M4 tracks and 1,030 M6
tracks across it. The M6 power straps take 8%, which leaves about 947. M4
carries no power in the logic band.

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Buses on M4
     - M4 use
     - Buses on M6
     - M6 use
   * - 120 (walker span)
     - payload lane groups 0 and 1 (256), node fill (267)
     - 523 (38%)
     - payload lane groups 2 and 3 (256)
     - 27%
   * - 195 (after station 1)
     - payload lane groups 0 and 1 (256), walk result (89)
     - 345 (25%)
     - payload lane groups 2 and 3 (256)
     - 27%
   * - 240 (payload span)
     - payload lane group 1 (128), write data of lane group 0 (128), walk
       result (89)
     - 345 (25%)
     - payload lane groups 2 and 3 (256)
     - 27%
   * - 330 (east end)
     - write data of lane groups 0 to 2 (384), walk result (89)
     - 473 (34%)
     - payload lane group 3 (128)
     - 14%

At every cut the buses leave at least 60% of M4 and 70% of M6 to local
routing, which uses M2 to M4 for the most part. The vertical demand at the
channel mouths is given with the channels (rx_dte floorplan and clocking,
Macro band).

Repeater budget
---------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Estimate
     - Budget (estimate plus 25%)
   * - Payload
     - 2,176
     - 2,720
   * - Write data
     - 640
     - 800
   * - Node fill
     - 1,141
     - 1,430
   * - Walk result
     - 178 (300 at 150 bits)
     - 380
   * - Rotator controls
     - 252
     - 315
   * - Total
     - 4,387
     - 5,645

The budget is about 580 um2 of BUFx4, 7% of the planned cell area. Hold
buffers on the last hop into an SRAM are not repeaters. The SRAM inputs need
50 ps of hold, and we allow up to five buffers for each SRAM input pin on top
of the budget.

Latency shares
--------------

Of the 28 cycles, the buses take two, one for the walk-result station and
one for the write-data station. The payload's two stations run beside the
walk and the node fill's two run only on a miss, so neither counts. The
latency run measures the bound (``FIGURE hit_latency_cycles``).

Check of the routed block
-------------------------

A script of our own reads the routed database and holds each bus to this
plan. It finds the stations by their register names in the RTL.

.. list-table::
   :header-rows: 1

   * - Bus
     - Module
     - Station registers
   * - Payload
     - ``ingress``
     - ``station_data[0]`` (station 1), ``station_data[1]`` (station 2)
   * - Write data
     - ``scatter``
     - ``lane_data`` of each lane group (the window registers)
   * - Node fill
     - ``fill_unit``
     - ``beat_data`` (station 1), ``node_sums``, ``node_entries``,
       ``node_row``, ``node_level`` (station 2)
   * - Walk result
     - ``scatter``
     - ``station``
   * - Rotator controls
     - ``scatter``
     - ``merge_high``, ``shift_low``


- It traces every bit of a bus from one station to the next.
- Between two stations it allows only buffers and inverters, and it fails if
  a bit passes another cell or a different number of registers than planned.
- It counts the repeaters of each bus and fails if a bus exceeds its budget.
  Buffers on a hop that ends at an SRAM pin are reported apart, against the
  hold allowance.
- It sums each bus's routed wire by layer and fails if less than 80% of the
  horizontal wire lies on the planned layer, or less than 80% of the vertical
  wire on M5 and M7.
- It reports where each station was placed, and fails if a station lies more
  than 25 um from its planned x.

Its tables go into the record of the run in ``runs/``.
