rx_dte interface
================

The receive datatype engine takes validated RDMA WRITE payload on a 512-bit
AXI4-Stream, looks up the datatype descriptor of each packet's handle, and
writes every payload byte to its place in host memory on a 512-bit AXI4 write
master. Descriptors are fetched from host memory on a 256-bit AXI4 read master
when a handle misses in the cache. Software controls the engine through 32-bit
APB registers on their own clock.

This document gives everything that is seen at the ports and registers. A
testbench built from it alone must be able to predict every write.

Ports
-----

All AXI links are AXI4 without ID, QoS, region, lock or user signals (every
transaction has ID 0). Widths are in bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0625 GHz (941 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain and of the three AXI links, active low
   * - ``pclk``
     - in
     - 1
     -
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - Reset of the ``pclk`` domain, active low
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - ``clk``
     - Ingress handshake
   * - ``s_axis_tdata``
     - in
     - 512
     - ``clk``
     - Payload, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 64
     - ``clk``
     - Byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 112
     - ``clk``
     - {base[63:0], offset[31:0], handle[15:0]}, read on the first beat of a packet
   * - ``m_axi_rd_araddr``
     - out
     - 64
     - ``clk``
     - Descriptor read address
   * - ``m_axi_rd_arlen``, ``arsize``, ``arburst``
     - out
     - 8, 3, 2
     - ``clk``
     - Burst length minus one, 5 (32 bytes), 1 (INCR)
   * - ``m_axi_rd_arcache``, ``arprot``
     - out
     - 4, 3
     - ``clk``
     - Constant 4'b0011 and 3'b000
   * - ``m_axi_rd_arvalid``, ``arready``
     - out, in
     - 1, 1
     - ``clk``
     - Read address handshake
   * - ``m_axi_rd_rdata``
     - in
     - 256
     - ``clk``
     - Read data, byte 0 in bits 7:0
   * - ``m_axi_rd_rresp``, ``rlast``
     - in
     - 2, 1
     - ``clk``
     - Read response and last beat
   * - ``m_axi_rd_rvalid``, ``rready``
     - in, out
     - 1, 1
     - ``clk``
     - Read data handshake
   * - ``m_axi_wr_awaddr``
     - out
     - 64
     - ``clk``
     - Write address, always 64-byte aligned
   * - ``m_axi_wr_awlen``, ``awsize``, ``awburst``
     - out
     - 8, 3, 2
     - ``clk``
     - Burst length minus one (0 to 15), 6 (64 bytes), 1 (INCR)
   * - ``m_axi_wr_awcache``, ``awprot``
     - out
     - 4, 3
     - ``clk``
     - Constant 4'b0011 and 3'b000
   * - ``m_axi_wr_awvalid``, ``awready``
     - out, in
     - 1, 1
     - ``clk``
     - Write address handshake
   * - ``m_axi_wr_wdata``, ``wstrb``, ``wlast``
     - out
     - 512, 64, 1
     - ``clk``
     - Write data, strobes and last beat of a burst
   * - ``m_axi_wr_wvalid``, ``wready``
     - out, in
     - 1, 1
     - ``clk``
     - Write data handshake
   * - ``m_axi_wr_bresp``
     - in
     - 2
     - ``clk``
     - Write response
   * - ``m_axi_wr_bvalid``, ``bready``
     - in, out
     - 1, 1
     - ``clk``
     - Write response handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - Write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - Ready (high outside reset) and error
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Level interrupt
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - Scan chain inputs and outputs

Clocks and resets
-----------------

``clk`` runs everything except the register file, which runs on ``pclk``. The
two clocks are asynchronous. The block works with ``clk`` from 941 ps to
3.5 ns and ``pclk`` from 10 to 12 ns, at any phase. Both clocks must run
while either reset is asserted.

Each reset is asserted asynchronously and released synchronously to its own
clock. While ``rst_n`` is low, ``s_axis_tready``, ``m_axi_rd_arvalid``,
``m_axi_rd_rready``, ``m_axi_wr_awvalid``, ``m_axi_wr_wvalid`` and
``m_axi_wr_bready`` are low from the moment ``rst_n`` falls, also between
clock edges. While ``presetn`` is low, ``apb_pready`` and ``irq`` are low in
the same way. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Other domain
   * - ``rst_n``
     - 48 rising edges of ``clk``
     - Every ``clk`` register: cache valid bits, node-row pointers, queues,
       payload buffer pointers, counters, error events in flight, the ``clk``
       half of every crossing
     - The register file keeps its values, and ``STATUS.CLK_RESET`` reads 1
       while the reset lasts. The ``pclk`` half of every crossing is cleared.
       After the release the register file sends ``CTRL`` and ``DESC_BASE``
       again.
   * - ``presetn``
     - 4 rising edges of ``pclk``
     - Every register of the register file to its reset value except
       ``DESC_BASE_LO`` and ``DESC_BASE_HI``, which keep their values; the
       ``pclk`` half of every crossing
     - The ``clk`` domain keeps its cache and traffic. Its half of every
       crossing is cleared. An invalidation in flight may or may not take
       effect, and a counter snapshot in flight is abandoned. ``ENABLE`` is
       taken as 0 until software writes ``CTRL`` again, and ``DESC_BASE``
       keeps the value last sent, which is also the value that the register
       file keeps, so fills of beats already accepted read the table that
       software configured, and any later transfer carries a base that
       software wrote. The register file sends nothing after the release.

``DESC_BASE_LO`` and ``DESC_BASE_HI`` are set to 0 by a reset of both
domains: a rising edge of ``pclk`` at which ``presetn`` is low and ``rst_n``
has been low since before the two edges ahead of it (the register file sees
``rst_n`` through a synchronizer of two stages). At power-up both resets are asserted
together, each for at least its minimum length.

The lengths cover the synchronizers of both domains: 48 edges of ``clk`` are
at least 45 ns, which is more than three ``pclk`` periods in that range, so
the ``pclk`` half sees every ``rst_n`` pulse of the minimum length.

``rst_n`` is also the reset of the AXI peers on the three AXI links. A
transaction in flight when ``rst_n`` falls is abandoned on both sides, and
the peers must be reset together with the engine. Before ``rst_n`` is asserted
alone in operation, software must quiesce the engine: clear ``CTRL.ENABLE``,
then wait for ``STATUS.IDLE``. Payload that arrives without a quiesce is lost
in the same way as in a reset of the whole port.

After ``rst_n`` is released, ``s_axis_tready`` stays low until ``ENABLE`` has
arrived again from the register file, which takes at most eight ``pclk``
cycles. A beat offered in the first ``clk`` cycle after the release waits and
is then accepted and written like any other. The first APB access after
``presetn`` is released completes normally. An access that starts in the first
two ``pclk`` cycles after the release can see up to two wait states, while the
release passes the reset synchronizer of the register file.

Datatype model
--------------

A message is a sequence of elements. Each element carries ``extent`` bytes of
the message. The message byte at offset ``off`` belongs to element
``i = off / extent``, at remainder ``r = off mod extent``. Element ``i``
starts in host memory at ``base + i * stride``. Within an element, a tree of
nodes maps the remainder to a block and the displacement of that block.

Each node has four slots. Slot ``k`` has a cumulative length ``sum[k]`` (so
``sum[3]`` is the node's total length) and an entry, which is either a leaf
block or a child node. A remainder ``r`` inside the node is in the first slot
``k`` with ``r < sum[k]``, at ``r - sum[k-1]`` within that slot
(``sum[-1]`` = 0). A slot with ``sum[k] = sum[k-1]`` is empty and is never
selected. Each entry has a displacement. For a leaf, the block starts at the
element's address plus the displacements of every node on the path plus its
own. A child's sums count from the child's own start, and its total must equal
the slot's length.

The host address of message byte ``off`` is therefore

``base + i * stride + disp(root path) + disp(leaf) + (r - block start)``

with all sums taken modulo 2\ :sup:`64`. The root node's ``sum[3]`` is the
element extent.

Limits:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Range
   * - Element extent
     - 1 to 65,535 bytes
   * - Element stride
     - 0 to 65,535 bytes
   * - Displacement of an entry
     - 0 to 65,535 bytes
   * - Tree depth (root at depth 0)
     - 0 to 15
   * - Nodes in one descriptor
     - 1 to 63
   * - Message offset
     - 0 to 2\ :sup:`32` - 1

Descriptor format
-----------------

The descriptor of handle ``h`` lies at ``DESC_BASE + h * 2048`` in host memory
and is read in 32-byte beats. Byte 0 of each beat is in bits 7:0. Beat 0 is the
header. Beats 1 to ``N`` are the nodes, in post-order: every child comes before
its parent, and the root is the last node. Nodes are numbered 0 to ``N-1`` in
that order.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - ``recip``
     - floor((2\ :sup:`32` - 1) / extent)
   * - 47:32
     - ``stride``
     - Element stride in bytes
   * - 53:48
     - ``nodes``
     - Number of nodes ``N``
   * - 63:56
     - ``list``
     - Node list identifier
   * - 255:64
     - reserved
     - Written as 0, ignored

Node beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 32k+15 : 32k
     - ``sum[k]``
     - Cumulative length of slots 0 to ``k``, k = 0 to 3
   * - 19:16
     - ``depth``
     - Depth of the node, 0 for the root
   * - 128+32k+15 : 128+32k
     - ``disp[k]``
     - Displacement of slot ``k``
   * - 128+32k+21 : 128+32k+16
     - ``child[k]``
     - Number of the child node, for a child entry
   * - 128+32k+31
     - ``leaf[k]``
     - 1 for a leaf block, 0 for a child node
   * - others
     - reserved
     - Written as 0, ignored

Handles that name the same ``list`` share one set of node rows: the node beats
of every such descriptor must be identical. A descriptor whose list is already
resident is installed without writing node rows, so up to 512 handles can be
cached while at most 256 node lists are resident. A list identifier may be
given to another node list only after an invalidation of all handles.

The engine checks each descriptor as it arrives. It is malformed if ``N`` is 0
or more than 63, if a node's depth exceeds 15, if a child number is not
smaller than the node's own number, if a child's depth is not its parent's
plus one, if the last node's depth is not 0, if the sums of a node decrease, if a
child's ``sum[3]`` differs from the length of the slot that points to it, or
if the root's ``sum[3]`` is 0. A malformed descriptor, or a read with a
response other than OKAY, sets ``ERR_STATUS.DESC`` or ``ERR_STATUS.READ``, and
the handle is not installed. The beats waiting for it, up to the end of their
packet, are discarded: they are accepted, counted in ``COUNT_DISCARDS`` and not
written. The next packet of that handle fetches the descriptor again.

Node rows
---------

The engine keeps each node in the walker level ``depth mod LEVELS``, where
``LEVELS`` (3 in this build) is readable in ``ID``. Each level has 256 rows.
Rows are handed out in order as descriptors are fetched. A fetch whose nodes
do not fit in the free rows of some level first flushes the whole cache: all
handles and resident lists are dropped and every level starts again at row 0.
A single descriptor must fit in an empty cache (at most 256 nodes per level,
which the 63-node limit guarantees). Rows written by a fill that fails or is
cancelled stay used until the next flush.

A read error after a level has run out of rows fails the fill with ``READ``,
and a malformed node at the node that finds no row fails it with ``DESC``.
Neither flushes the cache. Nodes after the first one without a row are
checked only in the fetch after the flush. An invalidation of the handle
does not stop the flush and the second fetch of a fill that runs out of rows,
but it cancels the installation, and the waiting beats fetch the descriptor
again. A cancelled fill sets no error bit.

Node rows are written only while no walk is in progress, so a walk never sees
a row change.

Ingress
-------

A packet is a run of beats ending with ``s_axis_tlast``. Its ``s_axis_tuser``
is read on its first beat. The first beat carries message bytes ``offset`` to
``offset + 63``, the next beat the 64 bytes after those, and so on. Every beat
but the last must have all 64 ``tkeep`` bits set. The last beat's ``tkeep``
must be a run of ones from bit 0 (1 to 64 bytes).

A beat that breaks this rule sets ``ERR_STATUS.TKEEP``. That beat and the rest
of its packet are accepted and discarded (counted in ``COUNT_DISCARDS``).
Beats of the packet before it are written normally.

``s_axis_tready`` is high only while ``CTRL.ENABLE`` is set, the engine is out
of reset, and there is room in both the payload buffer (512 beats) and the
walk queue. Clearing ``ENABLE`` stops the acceptance of beats at once, also
inside a packet. Beats already accepted are written.

Writes
------

Every accepted byte that is not discarded is written exactly once. Each write
beat carries bytes of one block that lie in one 64-byte host line, with
``wstrb`` set for exactly those bytes. Beats to consecutive lines are grouped
into INCR bursts of up to 16 beats that never cross a 4 KiB boundary.
``m_axi_wr_wvalid`` may be raised before the burst's address has been
accepted, so the peer must accept write data ahead of its address. At most 16
bursts are outstanding. ``m_axi_wr_bready`` is high outside reset. A response
other than OKAY sets ``ERR_STATUS.WRITE``; the write is not repeated.

Where a packet's next beat is not accepted in the cycle after the beat before
it, or misses, the bytes of one block in one host line can take two write
beats, one for each payload beat. A packet cut short by a ``tkeep`` error and
a later packet of the same handle and base at the next offset may share a
write beat. How beats are grouped into bursts within these rules is free, so
a peer must not expect any particular burst length. Writes leave in the order
in which their beats were accepted, across packets too. The order in which the
host sees them complete is that of the AXI link.

Descriptor reads
----------------

On a miss the engine first waits until every walk in progress has finished,
then reads the header (``arlen`` = 0). If the list is not resident it reads the
``N`` node beats in one burst (``arlen`` = ``N`` - 1) from the next 32-byte
beat. At most one read is outstanding. ``m_axi_rd_rready`` is high while a
read is outstanding.

The peer must return exactly ``arlen`` + 1 beats with ``rlast`` on the last.
A response other than OKAY on any beat fails the fill, and the engine still
takes every beat of the burst.

Each missing handle is fetched once, however many of its beats are waiting. A
hit or miss is decided at the tag compare. The beat that missed and every
beat after it wait and are looked up again, in order, once the fill has ended.
Beats that a failed fill discards are not compared again.

Registers
---------

The register file is on ``pclk``. Accesses complete without wait states.
An access to an address outside the map returns ``apb_pslverr`` = 1 and reads
0. Writes to read-only bits are ignored, and write-only registers read 0.
Bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0xD7E0_1003
     - [31:16] 0xD7E0, [15:8] version 0x10, [3:0] ``LEVELS``
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - [0] ``IDLE``, [1] ``CONFIG_BUSY``, [2] ``INVAL_BUSY``, [3] ``SNAP_BUSY``,
       [4] ``CLK_RESET``
   * - 0x010
     - ``DESC_BASE_LO``
     - RW
     - 0, kept through ``presetn`` alone
     - [31:11] descriptor table address bits 31:11, [10:0] read 0
   * - 0x014
     - ``DESC_BASE_HI``
     - RW
     - 0, kept through ``presetn`` alone
     - [31:0] descriptor table address bits 63:32
   * - 0x020
     - ``INVAL``
     - WO
     - 
     - [15:0] handle, [31] ``ALL``
   * - 0x030
     - ``ERR_STATUS``
     - RW1C
     - 0
     - [0] ``TKEEP``, [1] ``READ``, [2] ``DESC``, [3] ``WRITE``
   * - 0x034
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0] one bit for each ``ERR_STATUS`` bit
   * - 0x040
     - ``SNAP``
     - WO
     - 
     - Any write takes a counter snapshot
   * - 0x080 to 0x09C
     - ``COUNT_0`` to ``COUNT_7``
     - RO
     - 0
     - Snapshot values, see below

``irq`` is high while any bit of ``ERR_STATUS & IRQ_ENABLE`` is set.

Each error bit is set within ten ``pclk`` cycles and nine ``clk`` cycles
(11 ``pclk`` cycles at the rated clocks) of the handshake or check that
raises it. An error transfer can wait for the one before it, which takes most
of that time. For ``READ`` and ``DESC`` the bound counts from the last R beat
of the read that fails the fill, and for ``WRITE`` from the B handshake. For
``TKEEP`` it counts from the bad beat leaving the ingress, which follows the
beats ahead of it.

``STATUS`` fields:

- ``IDLE`` is 1 when ``ENABLE`` is clear in the ``clk`` domain and every
  accepted beat has been written and its response received, with no fill in
  progress. The ``clk`` domain registers this state two ``clk`` cycles after
  the last AXI handshake and one after it takes ``ENABLE`` clear. Where a
  failed fill ends the work, the beats that it discards must also have left
  the engine, which happens at most 22 ``clk`` cycles after the last AXI
  handshake. The state is read through a synchronizer, and a read whose setup
  edge is the third ``pclk`` edge after that returns it.
- ``CONFIG_BUSY`` is 1 from a write to ``CTRL`` or ``DESC_BASE_*`` until the
  ``clk`` domain holds the new values.
- ``INVAL_BUSY`` is 1 from a write to ``INVAL`` until the invalidation has
  taken effect.
- ``SNAP_BUSY`` is 1 from a write to ``SNAP`` until the snapshot can be read.
- ``CLK_RESET`` is 1 while the ``clk`` domain is in reset. ``IDLE`` then
  reads 0 and ``CONFIG_BUSY`` reads 1, except in the first ``pclk`` cycle of
  ``CLK_RESET``, in which both can still read as before. ``CONFIG_BUSY`` stays
  1 until ``CTRL`` and ``DESC_BASE`` have been sent again after the release.

Counters (32 bits, wrapping, cleared by ``rst_n``):

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Counts
   * - ``COUNT_0``
     - ``BEATS``
     - Accepted ingress beats
   * - ``COUNT_1``
     - ``PACKETS``
     - Accepted last beats
   * - ``COUNT_2``
     - ``HITS``
     - Tag compares that hit (a beat looked up again after a fill counts
       again)
   * - ``COUNT_3``
     - ``MISSES``
     - Tag compares that missed (beats that a failed fill discards are not
       compared again)
   * - ``COUNT_4``
     - ``FILLS``
     - Descriptors installed
   * - ``COUNT_5``
     - ``WRITES``
     - Write beats accepted on the W channel
   * - ``COUNT_6``
     - ``DISCARDS``
     - Beats accepted and discarded
   * - ``COUNT_7``
     - ``FLUSHES``
     - Cache flushes, by a full node level or ``INVAL.ALL``

Where requests meet
-------------------

- Configuration: the ``clk`` domain takes ``CTRL`` and both ``DESC_BASE``
  registers together, as they stood when the transfer started. A write during
  a transfer is sent in a further transfer once the first ends, so the
  ``clk`` domain always ends with the last values written. A fill reads the
  table that ``DESC_BASE`` named in the ``clk`` domain when its beat missed,
  also when it starts again after a flush. A replaced table must therefore
  stay readable until every beat accepted before ``CONFIG_BUSY`` read 0 after
  the change has been written or discarded.
- Invalidation against lookup: a lookup whose tag compare comes before the
  invalidation takes effect hits the old entry. Every later compare misses.
  A write to ``INVAL`` while ``INVAL_BUSY`` or ``CLK_RESET`` is set is
  ignored.
- Invalidation against fill: an invalidation of the handle being filled, or
  ``ALL`` during any fill, cancels the installation, so the waiting beats miss
  again and fetch the descriptor anew.
- Fill against walk: node rows and handle entries are written only while no
  walk is in progress (see Node rows).
- Payload buffer: a read and a write of the same bank in one cycle are
  ordered read first, and the write follows a cycle later. This is not
  visible at the ports.
- Counter read against increment: all eight snapshot values are taken in the
  same ``clk`` cycle. An event in that cycle is in the snapshot. A write to
  ``SNAP`` while ``SNAP_BUSY`` or ``CLK_RESET`` is set is ignored.
- Error clear against a new error: an error that arrives in the cycle of a
  write-one-to-clear of its bit leaves the bit set.

Latency and throughput
----------------------

From the cycle in which the first beat of a packet is accepted to the cycle
in which its first write beat is valid, a hit on a tree of ``LEVELS`` levels
of nodes (depths 0 to ``LEVELS`` - 1)
that arrives at an idle engine with the host ready takes at most
``19 + 3 * LEVELS`` cycles (28 in this build).

With the host always ready and every handle cached, the write data channel
carries a beat in every cycle while there is work for it, provided that no
tree is deeper than ``LEVELS`` levels and that each element either is one
node of leaf blocks (the node starts at the element's start and its last sum
is the extent) or has every run of leaf blocks in a node, between child
slots or node ends, cover at least 32 message bytes. Where blocks are 64
bytes or more, fill whole host lines and lie on 64-byte host boundaries, the
ingress then takes one beat in every cycle. A block that straddles host
lines needs one write beat for each line that it touches, and the ingress
slows by exactly that.

Where a run of leaf blocks in an element of several nodes covers less than
32 message bytes, a beat can span more than three such runs, and it waits
for a re-walk of the tree, about ``3 * LEVELS + 9`` cycles, for each further
run.
