rx_dte specification
====================

The receive datatype engine (``rx_dte``) places validated RDMA WRITE payload
into host memory according to a datatype descriptor. It is hardened as one flat
ASAP7 block, and the chip carries two, one per port. What is seen at the ports
and registers is given in the interface document (rx_dte interface); this
document gives the design behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ``ingress``
     - Stream capture with a skid buffer, ``tkeep`` check, one walk request per
       beat, payload stations
     - none
   * - ``walk_engine``
     - Walk queue with replay, and the walk units below
     - 
   * - ``handle_cache``
     - 2-way lookup of 512 handles, valid and replacement bits in flops,
       install and invalidation
     - 2 x 256x64
   * - ``offset_divider``
     - Offset times reciprocal in two stages, index times extent in two
       stages, one correction stage
     - none
   * - ``walk_level`` (x ``LEVELS``)
     - Node read, compare with all four sums, slot select, displacement sum
     - 2 x 256x128 (sums, entries)
   * - ``address_unit``
     - Element index times stride, plus base and displacements
     - none
   * - ``block_sequencer``
     - Result queue, pieces of one host write beat each, re-walks
     - none
   * - ``fill_unit``
     - Descriptor fetch, checks, node-row allocation, resident lists
     - none
   * - ``payload_buffer``
     - 512-beat FIFO in two banks, bank arbitration, occupancy credits
     - 8 x 256x128
   * - ``scatter``
     - Two-beat window, 64-byte rotator, write strobes
     - none
   * - ``write_master``
     - Burst forming, AW, W and B channels, outstanding limit
     - none
   * - ``csr``
     - APB registers on ``pclk``, crossings, counters, errors, ``irq``
     - none

Wrappers hold every kit cell: ``sram_256x128``, ``sram_256x64``,
``clock_gate`` (ICGx1 with its test enable on ``scan_en``), ``sync_bit`` and
``reset_sync``. The SRAM gives no read data in a cycle where its enable is
low, so every read result is registered in the cycle after the read and used
only when it was read.

Macro instance names
~~~~~~~~~~~~~~~~~~~~

The floorplan finds the macros by these names (flattened with ``.``):

.. list-table::
   :header-rows: 1

   * - Memory
     - Instance
   * - Handle cache way ``w``
     - ``u_walk_engine.u_handle_cache.u_way_<w>.u_sram``
   * - Level ``l`` sums
     - ``u_walk_engine.g_level[<l>].u_walk_level.u_sums.u_sram``
   * - Level ``l`` entries
     - ``u_walk_engine.g_level[<l>].u_walk_level.u_entries.u_sram``
   * - Payload bank ``b``, lane group ``g`` (bytes 16g to 16g+15)
     - ``u_payload_buffer.g_bank[<b>].g_lane[<g>].u_ram.u_sram``

Flow control
------------

Flow control uses credits at queue inputs, so that no register wider than 64
bits needs a pipeline-wide stall enable. The 512-bit payload stations and the
walk pipeline registers are loaded every cycle and qualified by a valid bit.

- ``s_axis_tready`` needs a payload credit (a free beat in the payload buffer)
  and a walk credit (``req_ready`` of the walk engine).
- ``req_ready`` needs a free entry in the walk queue and a free entry in the
  result queue of the block sequencer. Every beat holds its result entry from
  its request until its last piece leaves. Re-walks and recirculation use the
  entry of the beat that started them, so they never wait for a credit.
- The scatter takes a piece only when the write master has room for its beat.

Walk pipeline
-------------

A new request, a re-walk or a recirculation enters at the walk front. The
front gives priority to recirculation, then to re-walks, then to new requests
from the walk queue, and issues at most one per cycle. Re-walks and
recirculation carry their own element index, remainder, root row, stride and
base, so they pass the cache and the divider without a lookup and never miss.

New requests stay in the walk queue until their tag compare. On a miss, that
request and every younger new request are dropped from the pipeline, the
front stops taking new requests, and the queue's read pointer returns to the
missing request. Once the fill has ended (installed, cancelled or failed), the
dropped requests are issued again in order.

Latency of a hit of depth ``LEVELS`` on an idle engine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles (``LEVELS`` = 3)
   * - Ingress register
     - 1
   * - Handle cache read and register
     - 2
   * - Tag compare and way select
     - 1
   * - Multiply by the reciprocal, two stages (root row read in parallel)
     - 2
   * - Index times extent, two stages, and remainder correction
     - 3
   * - Level-0 compare on the held root row
     - 1
   * - Levels 1 and 2, three cycles each (address, node register, compare)
     - 6
   * - Address add
     - 1
   * - Block sequencer
     - 1
   * - Walk-result bus station
     - 1
   * - Payload buffer read, bank select and write-data station
     - 2
   * - Merge, rotator (two stages) and output register
     - 3
   * - Margin
     - 4
   * - Total
     - 28

The root row is read from the level-0 sums memory while the multiply runs and
is held for the level-0 compare, so each request makes exactly one access to
each level's memories. A request whose leaf is found above the last level
passes the remaining levels without a read. A request that reaches a child
entry at the last level recirculates with the child row as its level-0 row,
its displacement so far and its remainder within the child.

Block sequencer
---------------

The sequencer keeps the results in beat order. Each result carries the leaf
node (its four sums and four entries), the message offset at which the leaf
node starts, the element index and extent, the host address of the leaf
node's start, and the beat's own request fields.

For the beat at the head, the sequencer emits one piece per cycle. A piece is
the part of one block that lies in the beat and in one 64-byte host line. It
steps through the leaf's slots in order while they are leaf blocks. The bytes
that the leaf covers end at the first child slot or at the node's end. Where
the beat runs past that point, the rest of the beat is resolved in this order:

1. If the next beat's result is in the queue and its leaf starts exactly where
   this one ends (the same element and offset, or the next element at
   remainder 0), that leaf continues this beat.
2. Otherwise the sequencer issues a re-walk at the end offset (at an element
   end, as the next element with remainder 0), and waits for it.

A re-walk is decided as early as possible: when the next beat's result arrives
and rule 1 fails, or when a last beat's result arrives and it runs past its
leaf. A last beat, or a beat whose successor was dropped by a miss, never
waits for a next beat. This removes the wait in which a beat holds the
sequencer for a result that only a fill can bring, which would deadlock with
the fill's wait for an empty walker.

Piece interface to the scatter:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``line``
     - 58
     - Host line address (address bits 63:6)
   * - ``dst``
     - 6
     - First host byte within the line
   * - ``len``
     - 7
     - Bytes, 1 to 64, or 0 for a piece that only releases beats
   * - ``beat``
     - 9
     - Payload beat that holds the first byte
   * - ``src``
     - 6
     - First byte within that beat
   * - ``release``
     - 2
     - Payload beats, from ``beat`` on, that are finished after this piece

A piece may take bytes from two consecutive payload beats. A discarded beat
gives a single piece with ``len`` = 0 and ``release`` = 1.

Fill unit
---------

On a miss the fill unit waits until the walker and the sequencer are empty,
then reads the header. A list that is resident (its root row is recorded in a
256-entry table indexed by the list identifier) is installed at once by
writing the handle entry. Otherwise the fill unit reads the node beats and
writes each node to the next free row of its level, replacing child numbers
by row numbers from a 63-entry map of the nodes already written. The root row
is recorded for the list, and the handle entry is written last. A level that
runs out of rows flushes the cache and starts the descriptor again from its
header.

Handle cache entry (one 64-bit word in the way's memory, set = ``handle[7:0]``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Reciprocal
   * - 47:32
     - Stride
   * - 55:48
     - Root row
   * - 63:56
     - Tag (``handle[15:8]``)

The entry memory of a level holds ``disp`` in bits 15:0, the child row in
bits 23:16 and the leaf flag in bit 31 of each 32-bit slot. The sums memory
holds the node beat's lower half as read.

Payload path
------------

The ingress sends each accepted beat over two payload stations to the payload
buffer, which puts beat ``n`` in bank ``n mod 2`` at row ``n / 2``. A read has
priority over a write to the same bank, and the write then waits one cycle in
a holding register. The scatter reads beats in order into a window of two
beats, each beat exactly once, so reads alternate between the banks while
both sides stream, and the delayed write finds the other bank free.

The scatter aligns a piece's bytes to their host line in a 64-byte rotator in
two stages, with the rotate amount replicated for each lane group, and sets
``wstrb`` for exactly the piece's bytes.
