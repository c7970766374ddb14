rx_dte bus plan
===============

Four buses cross a large part of the block. The payload runs from the west
edge to the payload channels, the write data from those channels to the
scatter at the east end, node fills from the north edge down to the walker's
channels, and the walk result from the block sequencer to the scatter. Each
bus has a fixed width, fixed stations and a share of the 28-cycle bound, and
this plan sets its layers, the places of its stations and its repeater
budget.

Positions are x from the west edge of the core, which is 449.2 um wide, and
refer to the floorplan (rx_dte floorplan and clocking, Macro band, Channels
and Outline). Every length, delay and count in this document is an estimate
before layout, from the platform's layer RC
(``$FLOW_HOME/platforms/asap7/setRC.tcl``) and the LVT buffers at SS
(``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz``). The widths, the number of
stations and the latency shares are design decisions, which the RTL and the
routed block must match. The RTL is frozen, so its registers fix the
stations, and this plan places them.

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
     - 225 to 400 um
     - M4 for lane groups 0 and 1, M6 for 2 and 3, M5 into the channels
     - 2
     - 2,240
     - 0
   * - Write data
     - 4 x 128
     - payload channels to the scatter's window register
     - up to 245 um
     - M5 out of the channels, M4
     - 1
     - 800
     - 1
   * - Node fill
     - 267 (256 data, 8 row, 2 level, valid)
     - read master to the walk channels
     - up to 215 um
     - M4, M5 into the channels
     - 3
     - 340
     - 0
   * - Walk result
     - 89 (up to 150)
     - ``block_sequencer`` to ``scatter``
     - 177 um
     - M4
     - 1
     - 380
     - 1
   * - Rotator controls
     - 96
     - copy registers to the rotator's selects
     - within the rotator
     - local
     -
     - 1,160
     - 0

Horizontal runs use M4 and M6, and vertical runs M5 and M7. M7 is kept
mostly for the clock and the power stubs. OpenROAD's routers take no layer
range for a single net, so the layers in this table are a target that the
flow steers the bus nets to, and the check at the end of this document
measures what was routed. The budgets count the repeaters between registers.
Hops into SRAM pins and the hop from the read master pins carry hold buffers
as well, and are held to an allowance of their own (Repeater budget).

Stations
--------

Every station sits above the macro band. The pair channels keep rows only in
a strip of 4.968 um down their middle, for the hold buffers of the SRAM
inputs, so no station, select or repeater of a bus can stand in a channel
outside that strip. A station that serves one channel sits at its mouth, the
middle of the gap between the pair's two macros at the top of the band.

.. list-table::
   :header-rows: 1

   * - Station
     - Place
     - x (um)
   * - Ingress register (start of the payload)
     - over the west column and the handle cache column
     - 18.4
   * - Payload station 1, block sequencer output
     - west end of the payload span, over the back edges of level 2 and
       lane group 0
     - 213.5
   * - Payload station 2, lane groups 0 to 3
     - mouth of the lane group's channel
     - 243.0, 301.9, 360.8, 419.8
   * - Window register, walk-result station
     - over the back edges of lane groups 2 and 3
     - 390.3
   * - Node-fill stations 1 and 2
     - below the middle of the ``m_axi_rd_rdata`` pins (x = 80.9 to 210.7)
     - 145.8
   * - Node-fill station 3
     - mouth of the middle walker channel (levels 0 to 2 at 66.2, 125.1 and
       184.0)
     - 125.1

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
uncertainty. The longest hop on M4, 195 um from the ingress register to
payload station 1, takes 65 + 174 + 25 + 28 = 292 ps of the 941 ps cycle.
The stations are therefore not set by wire delay alone. They sit where a bus
splits or meets an SRAM, and they keep every hop under half the cycle, so
that the placer can move a station by tens of um and the router can detour a
bus without the bus turning critical.

Payload
-------

The ingress register (the capture register and the skid buffer, behind a
head select whose control is held in four copies, one for each lane group)
sends each accepted beat east in 512 bits.

- Station 1 holds all 512 bits at x = 213.5 um, where the bus splits into its
  lane groups.
- Station 2 holds the 512 bits again, placed as four 128-bit lane groups,
  each at the mouth of its channel. Each lane group feeds the payload
  buffer's holding register and the write selects of both banks of its pair,
  all beside it.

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
     - 195
     - M4, M6
     - 2, 2
     - 1,024
   * - Station 1 to station 2, lane groups 0 to 3
     - 4 x 128
     - 29, 88, 147, 206
     - M4, M4, M6, M6
     - 1, 1, 2, 2
     - 768
   * - Station 2 to the SRAM write data
     - 4 x 128
     - up to 59
     - M5, M4
     - 1
     - 512
   * - Total
     -
     -
     -
     -
     - 2,304

The lane groups that travel farthest take M6, which is about a fifth faster.
Lane group 3's second hop takes 65 + 148 + 53 = 266 ps. The last hop runs
from the write selects at the mouth down the channel to the write pins
(y = 39.2 to 75.8 um on the macro), at most 46 um down and 12.7 um across.

The bus takes no cycle of the latency bound. A beat is in the payload buffer
about five cycles after it is accepted (ingress register, two stations, a
possible cycle in the holding register, the SRAM write), and the scatter
reads it only after the walk, which takes 20 cycles to the walk-result
station (rx_dte specification, Walk pipeline).

Write data
----------

Each payload pair's read data (both banks, 2 x 128 bits) rises through its
channel on M5 to the bank select at the channel's mouth. The select is
steered by a registered bank bit, one copy for each lane group. The read
pins lie at y = 0.05 to 36.6 um on the macro, so the SRAM drives up to 98 um
of M5 to the select itself. Its Liberty view gives an output slew of about
15 ps at that load (17 fF), and the wire adds about 16 ps.

The selected 128 bits of each lane group run on M4 to the scatter's window
register at x = 390.3 um, which is the bus's one station. Lane groups 0 to 2
run east 147, 88 and 29 um, and lane group 3 runs 29 um west. With 2, 1, 1
and 1 buffers per bit that is 640 repeaters. The path from the SRAM clock to
the station takes one cycle, and for lane group 0 it costs 218 ps in the
SRAM, 16 ps up the channel, about 30 ps in the select, about 131 ps along M4
and 53 ps of setup and uncertainty, about 450 ps in all.

The bus takes one cycle of the bound. The specification's latency table
counts it in its row for the payload buffer read, bank select and
write-data station.

The write master's output registers stand next to the east pins. The output
budget of 510 ps leaves them 403 ps to reach the pins, so they add nothing to
this plan.

Node fill
---------

Read data arrives at the north pins. The R data pins take x = 80.9 to
210.7 um, east of the AR pins, and the ``fill_unit`` sits below them along
the north edge. The input budget of 420 ps leaves about 490 ps to reach the
capture register.

- Station 1 is the R capture register (256 data bits, the response and the
  last flag), below the middle of the R data pins at x = 145.8 um, at the top
  of the logic band.
- Station 2 is the fill unit's pair of node words beside it, 128 bits for the
  sums memory and 128 for the entries memory, after the child rows have been
  rewritten. The row, the level and the valid bit come from the fill unit's
  own pointer and check registers, which sit with it.
- Station 3 is the walk engine's node-fill station at the mouth of level 1's
  channel (x = 125.1 um). It takes the node beat with its row, level and
  valid bit, 267 bits, and drives the write data, row and write enable of
  every level, one net per bit with a sink in each level's channel.

.. list-table::
   :header-rows: 1

   * - Hop
     - Bits
     - Length (um)
     - Layer
     - Buffers per bit
     - Repeaters
   * - North pins to station 1
     - 259 (data, response, last)
     - up to 75
     - M5, M4
     - 1
     - 259
   * - Station 2 to station 3
     - 267
     - 21
     - M4
     - 1
     - 267
   * - Station 3 to the SRAM write data of levels 0 to 2
     - 256
     - 59 west, 59 east, and up to 59 into each channel
     - M4, M5
     - 3
     - 768
   * - Row, level and valid to the same channels
     - 11
     - the same
     - M4, M5
     - 3
     - 33
   * - Handle entry from the fill unit to the handle cache logic
     - 73
     - 118
     - M4
     - 2
     - 146
   * - Total
     -
     -
     -
     -
     - 1,473

Station 3 is the register that the first version of this plan did not have.
That plan sent the node beat from station 2 straight to the SRAMs. The RTL
registers it once more in the walk engine, so node fill has three stations.
Because station 3 stands over the middle walker channel, its west and east
branches are equal, and each takes 65 + 105 + 50 + 28 = 248 ps to the far
SRAM. The extra register lengthens a fill by one cycle.

The bus takes no cycle of the bound. A fill runs only after a miss, while the
walker and the sequencer are empty (rx_dte specification, Fill unit), so its
stations lengthen the miss and nothing else.

Walk result
-----------

The walk result is the piece that the sequencer hands to the scatter (rx_dte
specification, Block sequencer): line 58, ``dst`` 6, ``len`` 7, ``beat`` 9,
``src`` 6 and ``release`` 2 bits, 88 bits and a valid bit, with
``piece_ready`` back. The budget allows 150 bits, so that fields added later
need no new plan.

The bus starts at the sequencer's two-entry output queue at x = 213.5 um and
runs on M4 to the scatter's walk-result station at x = 390.3 um, 177 um with
two buffers per bit, 178 repeaters (300 at 150 bits). The station is the
scatter's input register. It takes the piece from the queue's select, which
costs about 30 ps, and in front of it the scatter forms the piece's rotate
amount, whether it crosses into the next beat and whether it follows the
previous write line. The line compare is the longest of these, about 100 ps,
so the hop takes 65 + 30 + 158 + 100 + 53 = 406 ps.

The station stores line, ``dst``, ``len``, ``beat`` and ``release`` as they
arrive, 82 bits, and these pass buffers only. ``src`` enters only the adders
that form the rotate amount and the crossing flag, and valid only the take
condition with ``piece_ready``, so these seven bits pass logic before the
station and are not bits of the hop.

The first version of this plan put the station halfway, at the boundary of
lane groups 1 and 2, with a second hop to the scatter. The RTL's station is
the scatter's own input register, so it stands with the scatter and the bus
has one hop.

The bus takes one cycle of the bound, the walk-result bus station in the
specification's latency table.

Rotator controls
----------------

The scatter's rotator moves the bytes of a piece from a window of two
payload beats (128 bytes) to their place in the 64-byte host line, in two
stages. The first stage steps by 8 bytes (rotate amount bits 6:3, a 16-to-1
select for each byte) and the second by 0 to 7 bytes (bits 2:0).

Both parts of the rotate amount are decoded and then registered as one-hot
selects in four copies, one beside each output lane group, 16 coarse and 8
fine bits for each, 96 registers in all. Each coarse bit drives 8 AND inputs
for each byte of its lane group, 128 in all, except that lane group 3's copy
also covers the seven bytes that the fine stage reads past byte 63, 184
inputs. Each fine bit drives 128. A tree of BUFx4 with a fanout of 16 gives 9
buffers for 128 inputs and 13 for 184, so the controls take
48 x 9 + 16 x 13 + 32 x 9 = 928 repeaters.

A single copy would fan out to 512 selects spread over the whole rotator, one
buffer level deeper and about 60 ps later, in a cycle that already holds a
16-to-1 select. The first version of this plan registered the binary amount,
seven bits in four copies (28 registers and 252 repeaters). The RTL registers
the decoded selects instead, so that no decoder sits in the data path, and
this plan follows the RTL.

Track demand
------------

The logic band runs from y = 85.0 um to the north edge, 94.5 um, which gives
1,969 M4 tracks and 1,477 M6 tracks across it. The M6 power straps take 8%,
which leaves about 1,359. M4 carries no power in the logic band.

.. list-table::
   :header-rows: 1

   * - Cut at x (um)
     - Buses on M4
     - M4 use
     - Buses on M6
     - M6 use
   * - 100 (walker, west of node-fill station 3)
     - payload lane groups 0 and 1 (256), node fill to level 0 (267), handle
       entry (73), R data from the pins west of the cut (38)
     - 634 (32%)
     - payload lane groups 2 and 3 (256)
     - 19%
   * - 160 (walker, east of node-fill station 1)
     - payload lane groups 0 and 1 (256), node fill to level 2 (267), R data
       from the pins east of the cut (100)
     - 623 (32%)
     - payload lane groups 2 and 3 (256)
     - 19%
   * - 230 (lane group 0, after payload station 1)
     - payload lane groups 0 and 1 (256), walk result and ready (90)
     - 346 (18%)
     - payload lane groups 2 and 3 (256)
     - 19%
   * - 330 (between lane groups 1 and 2)
     - write data of lane groups 0 and 1 (256), walk result and ready (90)
     - 346 (18%)
     - payload lane groups 2 and 3 (256)
     - 19%
   * - 405 (over lane group 3)
     - write data of lane group 3 (128)
     - 128 (7%)
     - payload lane group 3 (128)
     - 9%

At every cut the buses leave at least two thirds of M4 and four fifths of M6
to local routing, which uses M2 to M4 for the most part. East of the window
register the rotated beat goes to the write master's queue and port register
over about 50 um, which is local routing of those units.

Each pair channel is 25.489 um wide, which gives 531 M5 and 398 M7 tracks.
The supply straps and stubs take about 8% of each, which leaves about 855.
A payload pair brings 2 x 128 write and 2 x 128 read bits through its
channel, with two addresses and four enables, 532 wires. A walker pair
brings as many (fill data down, read data up, one or two addresses), so
the bus wires take about 62% of the vertical tracks. The rest is left for
the supply and the wiring of the hold buffers in the strip, which also uses
M2 and M3. Up to five hold buffers for each of a pair's 276 inputs take
about 120 um2, 29% of the strip's 417 um2.

Repeater budget
---------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Between registers, estimate
     - Budget (estimate plus 25%)
     - Into SRAM pins and from the read master pins
   * - Payload
     - 1,792
     - 2,240
     - 512
   * - Write data
     - 640
     - 800
     -
   * - Node fill
     - 267
     - 340
     - 259 from the pins, 801 into the SRAMs
   * - Walk result
     - 178 (300 at 150 bits)
     - 380
     -
   * - Rotator controls
     - 928
     - 1,160
     -
   * - Total
     - 3,805
     - 4,920
     - 1,572

The handle entry's 146 repeaters come on top, because the check does not
trace that hop. All of this is about 680 um2 of BUFx4, 2.4% of the cell
area at synthesis (28,000 um2).

Hold buffers are not repeaters. The SRAM inputs need 50 ps of hold, and the
R capture register needs hold buffers wherever its clock arrives after the
mean arrival that the minimum input delay of 0 counts from. A hop into SRAM
pins or from the read master pins may therefore carry its planned repeaters
and up to five buffers for each pin.

Latency shares
--------------

Of the 28 cycles, the buses take two, one for the walk-result station and
one for the write-data station. The payload's two stations run beside the
walk and the node fill's three run only on a miss, so neither counts. The
specification's latency table holds both shares within the 28 cycles with
two cycles of margin. The latency run measures the bound
(``FIGURE hit_latency_cycles``).

Check of the routed block
-------------------------

A script of our own reads a database and holds each bus to this plan. It
finds the stations by their register names in the RTL.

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
     - ``fill_unit``, ``walk_engine``
     - ``beat_data``, ``beat_resp``, ``beat_last`` (station 1),
       ``node_sums``, ``node_entries`` (station 2), ``fill_sums``,
       ``fill_entries``, ``fill_row``, ``fill_level``, ``fill_write``
       (station 3)
   * - Walk result
     - ``scatter``
     - ``station``
   * - Rotator controls
     - ``scatter``
     - ``high_copy``, ``low_copy``

- It traces every bit of a bus from one station to the next.
- Between two stations it allows only buffers and inverters, and the selects
  that this plan puts on a hop. It fails if a bit passes another cell or a
  different number of registers than planned. On the walk result it holds
  the 82 stored bits.
- It counts the repeaters of each bus and fails if a bus exceeds its budget.
  Buffers on the hops into SRAM pins and from the read master pins are
  reported apart, against the hold allowance.
- It sums each bus's routed wire by layer and fails if less than 80% of the
  horizontal wire lies on the planned layer, or less than 80% of the vertical
  wire on M5 and M7. On a database without routed wire, such as a placed one,
  these items cannot be judged and fail.
- It reports where each station was placed, and fails if a register of a
  station lies more than 25 um from the station's planned x. It takes the
  planned x from the macros and pins in the database, as the Stations table
  defines it.
- It fails unless the rotator has exactly 96 copy registers, or if they
  take more than 1,160 repeaters.

Its tables go into the record of the run in ``runs/``.
