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

At ``LEVELS`` = 3 the block synthesizes to about 135,000 cells (132,000 to
137,000 in the runs so far, with about 37,600 flops, most of them in the
block sequencer) and 16 SRAM macros. The first estimate of 50,000 cells was
corrected to this figure after the first synthesis, since every value of
``LEVELS`` came out at about twice its estimate.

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

The queue release and the freed result entries are known late in the cycle,
so ``req_ready`` is not worked out from the next counts. Each bound is formed
from the count plus the push for every possible release (``0`` or ``1`` walk
queue entries, ``0`` to ``3`` result entries), and the release selects among
the results.
- The scatter takes a piece only when the write master has room for its beat.

Walk pipeline
-------------

A new request, a re-walk or a recirculation enters at the walk front. The
front gives priority to recirculation, then to re-walks, then to new requests
from the walk queue, and issues at most one per cycle. Re-walks and
recirculation carry their own remainder, root row, stride and extent, so they
pass the cache and the divider without a lookup and never miss. A
recirculation also carries the element address of its new request.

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
   * - Block sequencer (prepare, entry read, segment build)
     - 3
   * - Walk-result bus station
     - 1
   * - Payload buffer read, bank select and write-data station
     - 2
   * - Merge, rotator (two stages) and output register
     - 3
   * - Margin
     - 2
   * - Total
     - 28

The root row is read from the level-0 sums memory while the multiply runs and
is held for the level-0 compare, so each request makes exactly one access to
each level's memories. A request whose leaf is found above the last level
passes the remaining levels without a read. A request that reaches a child
entry at the last level recirculates with the child row as its level-0 row,
its displacement so far and its remainder within the child.

Each level compares the remainder with the node's first three sums, and the
first sum above the remainder gives the slot. The compares are written as
trees of bit comparisons, since a carry chain of 16 bits does not leave room
for the slot select in the same cycle. Levels 1 and 2 make their compares a
cycle early, on the sums at the memory output and the remainder one stage
before the compare, and register the three results. The compare stage then
starts from those registers with the slot select. Level 0 compares in its
compare stage, on the held root row. The displacement of each slot (the path
displacement plus the slot's entry) is also added in a prefix tree whose
levels are kept through synthesis, because a ripple of 16 carry cells behind
the wire from the walk register takes most of the cycle. The leaf fields of a level's output
are read only where its done bit is set, and its remainder only where that
bit is clear. A level therefore takes the leaf fields from every node that it
walks, whether the slot is a leaf or a child, and passes them on unchanged
once the walk is done. A walk that is not yet done replaces them at a later
level, and a recirculation starts without them.

Every stage register of the walker is loaded in every cycle and qualified by
a valid bit. A re-walk or recirculation takes the slot that a new request
would have used, and the front issues no new request in that cycle. The
cache and divider stages pass such a walk through unchanged. Its level-0 row
is the root row for a re-walk and the child row for a recirculation. A
re-walk carries no host address. It carries a flag that is set when it steps
into the next element, and the flag comes back with its result.

An invalidation of one handle takes a lookup slot of its own at the front.
Both ways are read, and the matching valid bit is cleared at the compare
stage, so a lookup ahead of it hits and every lookup behind it misses. An
``INVAL.ALL`` clears every valid bit at once. The handle entry of a fill is
written only while no lookup is between its read and its compare, because
such a lookup would pair an old tag with a new valid bit.

The valid bits of a lookup's set are read one stage before its compare. An
invalidation at the compare or a flush in that cycle clears the bit on its
way. The way of a handle entry is chosen in the cycle of the grant, the entry is
written in the next, and the front takes no lookup in either cycle.

The element address of a new request is its base plus the divider's
estimate times the stride, plus the stride when the correction steps the
index. The product starts from the estimate, three cycles before the
correction, so the address is ready two cycles after it. In the first of
these two cycles the base, the product and the stride are added in
carry-save form, and only the low 32 bits are propagated. The high half is
added in the second cycle with the registered carry out of the low half,
which can be 2. The low half of the base is therefore taken one stage
earlier than the high half.

Both multiplies keep their partial products in carry-save form across stage
boundaries, so each of their stages holds at most one carry-propagate add. The
divider reduces the 32 rows of offset times reciprocal to four rows in its
first stage, and its second stage reduces them to two and adds them. The
address unit reduces the 16 rows of estimate times stride to four rows and
then to two, and adds them in its third stage.

A new request is taken as the continuation of the one before it when the
earlier request was not a last beat and both have the same handle and base at
offsets 64 bytes apart. The offset 64 bytes on from the earlier request is
registered with it, so the test is a plain comparison. A packet cut short by
a ``tkeep`` error therefore ends at its last good beat as soon as any later
request arrives, and also at once when no further request is waiting.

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
2. Otherwise, if the leaf node is the whole element (it starts at element
   remainder 0, its last sum is the extent and all four slots are leaf
   blocks), the same node continues the beat in the next element at
   remainder 0. The sequencer forms this repeat run itself, with the element
   address plus the stride, and issues no walk.
3. Otherwise the sequencer issues a re-walk at the end offset (at an element
   end, as the next element with remainder 0), and waits for it.

A re-walk or repeat is decided as early as possible: when the next beat's
result arrives and rule 1 fails, or when a last beat's result arrives and it
runs past its leaf. A last beat, or a beat whose successor was dropped by a
miss, never waits for a next beat. This removes the wait in which a beat
holds the sequencer for a result that only a fill can bring, which would
deadlock with the fill's wait for an empty walker.

The sequencer keeps one decision for each beat, made in beat order as soon
as the beat's result is present:

- The beat is terminal when it is a last beat, when the next request is not
  its continuation or was dropped by a miss, or when no next request has
  been pushed and none is waiting. Otherwise it waits until the next request
  has hit at its tag compare, and, where its own leaf ends inside the beat,
  until the next result is present.
- A beat that runs past its leaf continues with the next result when that
  result's run of leaf slots starts exactly at the end (rule 1), repeats its
  leaf node when that node is the whole element (rule 2), and issues an
  early re-walk otherwise (rule 3). Only one early re-walk is issued for each
  beat. A terminal beat with more than 32 bytes after its own run gets a
  second re-walk as well, at the same decision where its rest looks like two
  further runs, and otherwise as soon as the first result shows that its run
  ends inside the beat (see the pairs below). Should a re-walk's leaf end
  inside the beat again, which leaf nodes under 32 bytes can cause, a
  further re-walk is issued when the prepare stage reaches it, and the
  pieces wait for it.

A beat's entry is freed only after its decision is made. This also holds for
a beat that a piece of the beat before it covers completely, so that piece
waits until the later beat is decided. Without this rule the decider could
fall behind a freed entry and take the next beat pushed into it for the old
one.

The flags of an entry are cleared only when a beat is pushed into it, so
with every entry in use, the slot after the newest beat is the head, whose
flags still belong to an older beat. The prepare stage therefore keeps a
count of the entries pushed and not yet passed, with a zero flag registered
beside it, and takes the entry at its pointer only while the count is
nonzero. The decider needs no such count, because every entry is decided
before it is freed and its decided flag is cleared at the push. The piece
loop reads the flags of the next beat only once its own beat is decided as
not terminal, which needs the next beat pushed.

A piece never runs into a beat whose request has not hit, so every byte of
a beat that is later discarded stays unwritten. A piece that would cross the
end of a terminal beat is cut there. A beat taken as terminal because no
request was waiting can therefore give two write beats for one block in one
host line, once for each payload beat.

Re-walk results are kept in a buffer of ``2 * LEVELS + 8`` entries (14 at
three levels), allocated by the decider and taken in beat order. The
sequencer keeps the element address of the beat that it prepares, and a
re-walk result whose step flag is set adds the stride to it. A chain of
re-walks that crosses several elements therefore adds one stride per step.
The decision stalls while fewer than two entries are free, which leaves the
sequencer time to consume older entries, so it never waits for an entry
that only it can free. Shorter leaf nodes need a chain of re-walks, and
each further link costs a round trip of the walker.

A terminal beat with more than 32 bytes after its own run takes two entries
in a row, a pair. Where a run as long as its own one (the bytes before and
after its walk point) would not reach the end of the beat, in an element of
64 bytes or more, both re-walks are requested at the decision: the first
from the end of the beat's own run, into the first entry, and the second at
the beat's last byte, into the second. The second needs no result of the
first, so both walks run side by side. The prepare stage takes the first
entry of a pair once both results are present. Where the first run reaches
the end of the beat, it drops the second entry with the first. Where the
second run starts where the first ends (the first run's reach and the second
entry's bytes before its walk point add up to the bytes left less one), it
takes the second entry from the start of its run in the next cycle, which
ends the beat. Otherwise it chains a re-walk into the first entry, as for
any re-walk, and compares again with its result. The walk at the last byte
lies at most one element on, because the element holds 64 bytes or more, so
its request is at the last byte less the extent where it passes the element
end, and its step flag counts from the beat's own element. Its run therefore
takes the next element only where no run of the beat before it has. A beat
that is not terminal never needs a pair where leaf nodes cover 32 bytes or
more: a re-walk run that ends inside the beat leaves less than 32 bytes of
it, so the next leaf node also holds the start of the next beat, whose run
then joins (rule 1).

Otherwise the pair is checked. The first result is compared with the bytes
left after the beat's own run, kept beside the first entry, as it leaves the
walker, and where its run ends inside the beat, the second re-walk, from the
end of that run, is requested at once into the second entry; its end is the
result's element remainder less its remainder in the node plus the sum at
the run's last slot, all registers of the walker's last stage. The prepare
stage then takes the second entry after the first as a re-walk of its own.
Where the request register for it is still held, the prepare stage requests
the second re-walk itself when it takes the first entry, into the second.

The choice between the two kinds of pair is a guess that the next run is as
long as the beat's own. It holds for elements whose leaf runs are all of
one length. Where the next run is longer, a requested second walk may not be
needed and takes a slot of the walk front for nothing. Where the next run is
shorter than the bytes left and those are no more than the beat's own run,
the pair is checked, and the pieces wait for the second walk, which starts
one walk after the decision; the write channel then falls short of a beat
per cycle, also in trees whose runs all cover 32 bytes or more (design
review, RR-5).

Four request registers feed the walk front: the prepare stage's chained
request first, then a checked pair's second request, then the second
request of a pair requested at the decision, then the decider's early
request. A decision waits while a pair's second request is held, and the
early request register is loaded again in the cycle in which the front
takes it, so a re-walk can be decided in every cycle where no pair is held.

Elements of one node never need the walker after the beat's own walk. A
beat repeats the node in as many further elements as it reaches, one repeat
run per cycle, and then ends or joins the next beat's run as after a
re-walk. Once the beat is decided, the prepare stage prepares one of its
runs in every cycle, also where the beat's own run came with the beat
before it (a continuation). Every run gives at least one piece, so the
write channel stays busy. Where an advance leaves the next beat's run
prepared already (a continuation, or a run that reaches into the next beat)
and that beat needs nothing after its run and ends with it (it is terminal
or its run ends at its last byte), the advance passes that beat as well, so
it costs no cycle without a run: a packet whose short last beat ends inside
the block that the beat before it ran into takes one cycle for each run. The
prepare stage reads the next entry's flags for this only where its count of
entries pushed and not yet passed is two or more, a flag registered beside
the count. With one block per element and packets that
start inside a block, a beat gives one piece for each run (one 32-byte
block per element at a stride of 64 bytes, packets 16 bytes into a block:
two pieces in two cycles).

In an element of several nodes with leaf nodes of 32 bytes or more, a beat
that the next beat of its packet follows needs at most one re-walk, and a
last beat at most two. A re-walk holds its buffer entry from its decision
until the prepare stage takes its run. That is at least one walk,
``3 * LEVELS + 9`` cycles, and as long as the decider runs ahead of the
prepare stage, up to the depth of the result queue, and a pair holds two
entries for one walk. Where every beat needs one re-walk and gives two write
beats, as with two leaf nodes of 32 bytes in each element and packets at
element starts, a re-walk is decided in every other cycle; the walker then
takes one new request and one re-walk per payload beat, its own bound.
Where one-beat packets start inside such elements, each takes a pair for
three write beats, two entries every three cycles for about one walk and a
few cycles more, about ``2 * (3 * LEVELS + 13) / 3`` entries; the buffer's
``2 * LEVELS + 8`` entries keep the write channel busy there at ``LEVELS``
2 to 4, where ``2 * LEVELS + 6`` leave it idle in some cycles. The last beat of a packet whose bytes run into a further leaf
node is decided only when its own result arrives, and its re-walk run
reaches the piece loop about one walk later; the beats queued ahead of it
keep the write channel busy in that time (see the size of the result queue
below).

The sequencer decides the next run of leaf slots in one cycle, reads the
entry of that run in the next, and builds its segment (block addresses,
lengths and the first piece) in the third. The read takes the result queue
and the re-walk buffer through a single one-hot port, which serves the
beat's own run, a repeat run, the continuation from its successor and a
re-walk run, so these never meet in one cycle. The select of this port is
held in eight identical copies, each of which reads its own share of the
entry bits,
because a single select bit would drive some 270 bits and its buffer tree
alone would take half the cycle. The fields that the build needs are
registered at the end of the read. The build then starts from registers, so
the line room and the first piece's length (the smaller of the block bytes
and the line room) fit in its cycle. The slot lengths and block
displacements are formed from the walker's result on its way into the
queue, beside the run bounds, and the entries hold them in that form. The
read is then a plain select, because an adder behind the 54-way select does
not fit in its cycle.

These sums are made in the cycle in which the walker's last level hands
over its result, and their results still fan out to every entry. We form
every difference that a run bound can pick (each sum less the remainder,
and the remainder less each slot start) and let the bounds select among
the results, so the slot and run decode runs beside the subtracts and not
ahead of them. Each sum is split into two halves with a carry select, and
the halves are kept through synthesis, because one ripple of carry cells
takes most of that cycle.

A re-walk run passes the read stage like every other run, so the prepare
stage takes a beat's own run and its re-walk run in consecutive cycles. A
continuation into a beat that is already decided as needing a re-walk goes
to that re-walk in the next cycle as well, so the last beat of a packet
costs the prepare stage no idle cycle where the next beat's run prepares
one piece per cycle. An assertion checks that a read of the re-walk buffer
selects no entry of the result queue.

The segment queue has four entries, because its space check also counts the
segments in the read and build stages, and a run of one piece can then be
prepared in every cycle. Entry 0 holds the run of the piece loop, and the
entries move down when that run ends.

The sequencer's idle and empty outputs feed the engine's empty status and the
fill unit's wait, a wide AND across the engine. The counts of the segment
queue, the piece queue and the re-walk buffer therefore each keep a zero flag,
registered beside the count, and the status reads the flags, not the count
bits that also drive the queues' own logic. An assertion checks that each
flag matches its count.
The four re-walk request flags drive the walk front's selects, so the idle
and empty outputs read copies of them, loaded by the same logic.

The decider's tests do not read the 16-bit fields of its beat. As a result
enters the queue, it is compared with the byte count that was pushed into
its entry long before: whether its run ends inside the beat (its reach is
below the byte count), whether it ends at the beat's last byte, whether more
than 32 bytes follow it and whether they look like two further runs, and
64 less its reach is kept. Each is one bit or a short field of the entry.
Beside every entry, the test whether the next entry's run starts where
this one ends compares that difference with the next entry's bytes before
its walk point. The bytes before and after the walk point are kept as 8
bits, any count of 128 or more as one value, because every test that reads
them compares them with a beat's bytes, and a re-walk's end adds the reach
only where the run ends inside the beat. Whether the leaf node is
the whole element is found as the result enters the queue, from three
compares of registered fields beside the subtracts, and is kept as one bit
of the entry. The decider selects one bit of each, so its decision and the
update of the beat's flags fit in one cycle. The decider keeps one flag for
a beat that needs a re-walk or a repeat, and the prepare stage tells the
two apart by the whole-element bit. A repeat decision therefore waits for a
free request register and buffer entry as a re-walk does, although it takes
neither, and the whole-element bit stays off the path of the decision.

A re-walk starts at the element remainder where the run ends, the sum of
the entry's element remainder and its reach. The decider adds them behind
its one-hot read, and a chained request behind the read of the re-walk
buffer. The decider also adds the beat's byte count less one to its
element remainder, for a pair's second request. The three adds are
prefix trees whose levels are kept through
synthesis, because a ripple of carry cells behind the select does not fit
in the cycle.

The registers of the early, the pair and the chained request are loaded in
every cycle in which that request is not held or is taken, so each holds the
values of the cycle that set it. The early and the pair request are set by
the same decision. A chained request is issued only while none is held,
which an assertion checks, so its 60 registers take no enable from the
prepare stage's decision to issue it.

The remaining and gap byte counts of a re-walk or repeat run are read only
in the re-walk and repeat states of the prepare stage, which are entered
from the state that prepares a beat's own run and the state that waits for
the beat after an entry, and the re-walk state also from a continuation
into a beat decided as needing a re-walk. They are loaded in every cycle of
those two states and at every re-walk or repeat run, and so is the entry's
extent, held to 128 bytes; an advance to the next beat loads that beat's
counts instead. A re-walk
run takes its bytes off both counts. Repeat runs leave them as loaded and
add the extent to a third count, the bytes of the repeat runs up to and
including the next one, which the repeat state compares with them. That
count starts at one extent in the state that prepares the beat's own run
and at two in the waiting state, because the waiting state enters the
repeat state only after it has prepared the first repeat run. The repeat
state's tests therefore read registers only. The element of a stepped
re-walk (the element plus one in its upper 48 bits) is formed for each of
its three sources ahead of the source select.

A repeat run reads the beat's own entry from the start of its run. Where
the beat was decided before its own run was prepared, the repeat state
follows the own run at once, so a beat of two elements takes two cycles.
Otherwise the waiting state prepares the first repeat run itself. It then
moves on to the next beat where this run reaches the end of the beat, to
the next beat's run where that one starts at the end of this run, and to
the repeat state otherwise. Both tests (the extent and the reach add up
to at least the beat's byte count, and the reach, the extent and the next
entry's bytes before its walk point add up to 64) are made beside every
entry, like the decider's tests, and registered, so the prepare stage
selects one bit of a register for each. They are read only once the entry
is decided, and a beat is decided as needing more than its run only with
the next result present, so both were written a cycle or more before. The
repeat state prepares one run per cycle until the beat ends or the next
beat's run starts where the last run ends.

The piece loop keeps the place of its next piece in registers: the slot,
the address relative to the element, the block bytes left, the bytes to the
line end and the smaller of the two. A run goes on only after a piece of
that smaller length, which ends at the block end or at the line end, so the
next place follows from these registers and not from the piece length.

- The byte counts of the beat at the loop and of the next beat are kept one
  cycle ahead. A count read in the cycle after its beat's push is never
  used, because a beat reaches the loop long after its push.
- The element of a re-walk that steps into the next element (the beat's
  element plus the stride) is summed when the segment before it is built,
  and is kept beside that segment's element. It is therefore ready for a
  re-walk segment built in the next cycle. A repeat run always takes this
  element, so each run of a chain of repeats adds one stride.

Result queue entries are taken at the walk request and freed as the
scatter accepts the pieces that release them. The queue has
``6 * LEVELS + 24`` entries (42 at three levels). A last beat's result
arrives about one walk after its push, and where the beat runs into a
further leaf node, its re-walk run reaches the piece loop about one walk
after that. With the queue full, the beats ahead of such a beat must keep
the write channel busy for both walks, about ``6 * LEVELS + 20`` cycles,
and the queue holds four entries more. Two entries fewer leave an idle write
cycle at the end of some packets of two 64-byte leaf nodes per element at
unaligned offsets. The entry index is six bits wide.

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

The fill starts only when no walk is in the walker, no re-walk is owed and
the oldest beat in the result queue is the one that missed. The header is
then read, and the resident-list table is looked up in the next cycle by
the registered list identifier. The header address is added in two stages
after the miss, low bits first, from one sample of ``DESC_BASE`` taken in the
first stage, while the fill waits for the engine.

Each node beat is checked in two stages. In the cycle after the beat, the
map is read for its children, and a child that is in the check station is
taken from there, since the map is written in that cycle. In the next cycle
the checks end and the node is written. The map entry of a checked node is
written whether or not the node is, because a node that is not written ends
the fill or starts it again.
The map is read through a one-hot select of its 63 entries, decoded from
each child number. Child 63 does not exist and fails the index check. It
reads entry 0 through that entry's own select, so the test for 63 does not
delay the read.
In addition to the rules of the descriptor format, we take a descriptor as
malformed when a child's total (its ``sum[3]``) differs from the length of
the slot that points to it, since a walk through such a child could find no
slot. Slots with ``sum[k]`` equal to ``sum[k-1]`` are never selected, and
their entries are not checked.

After a read error or a malformed node, the rest of the burst is received
and dropped, and no further node is written. The fill then ends as failed,
the beat that missed and the rest of its packet become discards, and a
later packet of that handle fetches the descriptor again. A fill that is
cancelled by an invalidation also receives its whole burst, but writes no
further node, no resident list and no handle entry. The beats waiting for
it are replayed and miss again.

A node whose level has no free row stops the node writes. Once the burst has
ended, the cache is flushed (valid bits, resident lists and row pointers) and
the descriptor is fetched again from its header. The nodes after the first
one without a row are not checked, because the map lacks the nodes that were
not written. The fetch after the flush checks every node, and a descriptor
of at most 63 nodes always fits the empty rows. The install picks the way
that already holds the handle's tag, else an invalid way, else the least
recently used way of the set.
The valid and replacement bits of the set are read through a row decode of
``handle[7:4]`` and a column decode of ``handle[3:0]``, so that no handle bit
drives the select of all 768 bits.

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
priority over a write to the same bank, and the write then waits in a holding
register. The scatter reads beats in order into a window of two beats, each
beat exactly once, so reads alternate between the banks while both sides
stream, and the delayed write finds the other bank free.

The scatter aligns a piece's bytes to their host line in a 64-byte rotator in
two stages, with the rotate amount replicated for each lane group, and sets
``wstrb`` for exactly the piece's bytes.

Ingress
~~~~~~~

Every ``s_axis`` input is registered in a capture register, and
``s_axis_tready`` comes straight from a flop. The captured beat is the head
of the ingress while the two-entry skid buffer is empty, and enters the skid
buffer otherwise. The head beat leaves in the cycle in which the walk engine
takes its request, and the same cycle loads the first payload station, so the
request and the payload leave together. The select of the head data is held
in four copies, one for each 128-bit lane group, so that no flop drives all
512 mux bits.

The ``tkeep`` check is begun on the inputs, in eight groups of eight bits
whose results are captured with the beat, and is finished on the capture
register with an AND of the groups. This keeps the check short ahead of the
request handshake. The byte count is worked out on the capture register. A
valid last beat has a single falling edge in ``tkeep``, and its
byte count is the position of that edge. A beat that fails the check, and
every later beat of its packet, leaves the head without a request and without
a payload write, and pulses a discard event. Dropped beats take no payload
beat number, so ``req_beat`` and the payload buffer count the same beats. The
offset of the next beat is prepared before the head select, so that the
packet state needs no adder behind it.

The ingress also tells whether a request continues the request before it
(same handle and base, offset 64 bytes on). It keeps the previous request and
compares it with the capture register, with each skid entry and with the
packet state, and the head select then picks one compare result. The 112-bit
compare is therefore not behind the select.

``s_axis_tready`` is set for the next cycle when all of the following hold:

- ``ENABLE`` is set in the ``clk`` domain.
- The walk engine shows ``req_ready``.
- The skid buffer holds at most one beat after this cycle, counting one more
  while ``s_axis_tready`` is high, since that beat may still arrive.
- At least two payload credits are free.

Payload credits start at 512. A credit is taken for each accepted beat and
given back when the scatter releases the beat or the ingress drops it. Two
must be free, because the ready decision is made one cycle ahead of the
acceptance it allows, and the beat accepted in the current cycle is not yet
counted. Releases reach the credit count two cycles after the scatter takes
the releasing piece.

Payload buffer
~~~~~~~~~~~~~~

Each bank is four 256x128 macros, one for each lane group. Writes come from
the second payload station. When the scatter reads the bank of a write in the
same cycle, the write moves to the holding register and is written in the
next cycle in which its bank is not read. The held write and the station
write are always consecutive beats, so they never share a bank, and one
holding register is enough. The write data select follows from the holding
register alone, so only the enables and addresses of the macros depend on the
read in the same cycle.

Read data is taken from the macro outputs through a bank select that is
registered once for each lane group. Assertions check that the buffer never
holds more than 512 beats, that no beat is read before it was written or
while its write is held, and that no macro is read and written in one cycle.

Scatter
~~~~~~~

A piece is registered in the walk-result station and is then taken at once
or put in a piece queue of four entries, whose entry 0 is the head. The
``piece_ready`` flop is set when the queue holds at most two pieces after the
cycle, since two more can still arrive. With the piece, the station
registers three values that keep the head logic short: whether the piece
reaches into the next beat, its rotate amount, and whether it goes to the
host line after that of the previous write piece.

Payload beats are read in order, at most one in each cycle. Pieces come in
beat order, and every beat below the head piece's beat has been released, so
the read pointer is always zero, one or two beats past the head beat, and an
assertion checks this. A piece that needs two unread beats waits one cycle at
the head. Beats that are released without being read, by pieces with
``len`` = 0, are skipped. The release count of a piece goes to the payload
buffer and to the ingress credits in the cycle after the piece is taken.

The window holds beat ``n`` in slot ``n mod 2``. A read lands in its slot two
cycles after it is issued, which is the cycle in which the piece taken with
it reaches the rotator, so every piece taken earlier still finds the beats it
needs.

With the rotate amount ``a = (64 * (beat mod 2) + src - dst) mod 128``, output
byte ``j`` is window byte ``(j + a) mod 128``, taking slot 0 as window bytes 0
to 63. The first stage shifts by ``a[6:3]`` in steps of eight bytes and keeps
71 bytes, and the second shifts by ``a[2:0]`` in single bytes. Each stage has
its own copy of its control for each lane group, registered as a one-hot
select, so that every byte is an AND-OR of its candidates and no select
decoder sits in the data path. The strobes are carried as ``dst`` and
``len`` and are decoded at the W port register.

The scatter takes a piece with ``len`` > 0 only when the write master shows
room for it, and a piece with ``len`` = 0 at any time.

The payload read goes straight to the banks' address select. It is formed
for the queue head and for the station, and the queue's non-empty flag picks
one of the two, so the flag's fanout is not ahead of the beat compares.

Write master
~~~~~~~~~~~~

A write beat extends the open burst when it goes to the line after the
previous write beat and the burst is not full. A burst is full at 16 beats, or
when its last line is the last of a 4 KiB page. The open burst is closed, and
its address queued, in the cycle of a write beat that does not extend it, in
the cycle after it became full, or after two cycles without a write beat.
The last flag of every beat is therefore settled within three cycles of the
beat, two cycles before the beat can reach the W channel.

The write master shows room when it has a credit and, for a beat that starts
a burst, when fewer than 16 bursts are outstanding and fewer than six
addresses are pending. A burst counts as outstanding from its first beat to
its response, and an address as pending from the first beat until its AW
transfer has been seen. Credits cover the beats from the scatter to the W
channel:

- Seven credits cover the seven cycles from the piece to the return of its
  credit, so the W channel can carry a beat in every cycle.
- Every beat is written into a W queue of six entries. While the queue is
  empty, the W port register takes the arriving beat in the same cycle.
- Six pending addresses cover the five cycles from the start of a burst to
  the return of its AW transfer, so one-beat bursts can follow each other in
  every cycle.

``awready``, ``wready`` and ``bvalid`` go into flops and into the enables of
the clock gates of the AW and W port registers, and nowhere else.

The W queue's read pointer is a one-hot ring held in four copies, one for each
quarter of the 525-bit entry, so that no pointer bit drives the select of the
whole entry.

Latency from a piece at the walk engine to its W beat:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - Walk-result station
     - 1
   * - Payload read, macro output
     - 1
   * - Bank select into the window (write-data station)
     - 1
   * - Rotator, first stage
     - 1
   * - Rotator, second stage
     - 1
   * - W port register
     - 1
   * - Total
     - 6

Register file and crossings
---------------------------

The register file runs on ``pclk``. The counters and the ``clk`` half of
every crossing are in ``csr`` too, on ``clk``. Each crossing is a toggle
through ``sync_bit`` with its data held in registers of the sending domain,
and the receiver reads the held data only in the cycle in which it takes the
toggle.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Held data
     - Acknowledge
   * - Configuration
     - ``pclk`` to ``clk``
     - ``ENABLE`` and ``DESC_BASE`` (54 bits)
     - When the ``clk`` registers are loaded
   * - Invalidation
     - ``pclk`` to ``clk``
     - Handle and ``ALL`` (17 bits)
     - On ``inval_done``
   * - Counter snapshot
     - ``pclk`` to ``clk``
     - Eight counters, held in the ``clk`` domain (256 bits)
     - In the copy cycle
   * - Errors
     - ``clk`` to ``pclk``
     - Four error bits
     - When ``ERR_STATUS`` is set
   * - ``IDLE``
     - ``clk`` to ``pclk``
     - Level
     - None
   * - Reset state
     - Both ways
     - Synchronized reset of the other domain
     - None

A receiver takes a toggle one cycle after its synchronizer shows the change,
and only while it sees the sending domain out of reset. A reset clears the
sender's toggle in the first edge after the reset falls, and the reset
itself reaches the receiver at most one cycle after the cleared toggle, even
when the two synchronizers resolve a near edge differently. A toggle cleared
by reset is therefore never taken as a transfer. An RTL simulation has no
metastability, so this ordering is not visible in the testbench.

While a domain sees the other in reset, it holds its own half of every
crossing cleared: toggles, the received invalidation and ``ENABLE``, and the
invalidation and snapshot busy flags are 0, and errors pending in the ``clk``
domain are dropped. The received ``DESC_BASE`` is cleared by ``rst_n`` alone.
The register file's ``DESC_BASE`` registers are cleared only by ``presetn``
while the ``pclk`` domain sees the ``clk`` domain in reset, so after either
reset alone both domains hold the same base, and a reset of both clears both.
The configuration sender marks the configuration as changed during a reset of
the ``clk`` domain, so a transfer follows the end of that reset. Its reset
value leaves it unmarked, so after ``presetn`` alone nothing is sent until
software writes ``CTRL`` or a ``DESC_BASE`` register. ``CONFIG_BUSY`` shows that mark, so it reads
1 while the ``pclk`` domain sees the ``clk`` domain in reset, from the
``pclk`` edge after the reset reaches it.

``u_reset_clk`` synchronizes ``rst_n`` for the units, and its output is
registered once more in one copy for each unit (ingress, walk engine, payload
buffer, scatter, write master and the ``clk`` half of ``csr``). Each copy is
placed among its own loads, so no reset net has to cross the die in one
cycle. The copies are marked to be kept, because synthesis would otherwise
merge them into one flop. They all have the same delay, so every unit enters
and leaves reset in the same cycle, one cycle later than the synchronizer.
The minimum length of ``rst_n`` leaves ample room for this.

Each AXI interface has its own synchronizer beside its pins
(``u_reset_ingress``, ``u_reset_read`` and ``u_reset_write``). Its output
clears with ``rst_n`` and gates the handshake outputs of that interface, so
they are low from the moment ``rst_n`` falls, before the units take the
reset. These synchronizers have the same inputs as ``u_reset_clk``, so they
keep their own hierarchy through synthesis, which would otherwise merge them
into one. ``m_axi_wr_bready`` is high outside reset. It comes from a copy of
its own, gated in the same way, so it rises in the cycle in which the write
master leaves reset.

A port synchronizer and ``u_reset_clk`` can resolve a release one cycle
apart. No transfer is lost by this, because every other handshake output
comes from a register of its unit that is cleared in reset and stays low for
many cycles after it. ``s_axis_tready`` waits for ``ENABLE`` from the
register file, the valid outputs wait for traffic and ``m_axi_rd_rready``
waits for a read address.

Configuration
  A transfer carries ``CTRL`` and both ``DESC_BASE`` registers as they stood
  in the cycle in which it started. A write to any of them marks the
  configuration as changed, and a further transfer starts when the current
  one has been acknowledged. ``CONFIG_BUSY`` is set while the configuration
  is marked or a transfer is in flight.

Errors
  Error pulses collect in a pending word in the ``clk`` domain. When no
  transfer is in flight, the word moves to the held register and is sent with
  one toggle, so every error reaches ``ERR_STATUS`` however close together
  the pulses are.

Invalidation and snapshot
  A write to ``INVAL`` or ``SNAP`` is ignored while its busy bit is set or
  while ``CLK_RESET`` is set. The ``clk`` domain registers the handle before
  it pulses ``inval_valid``. On a snapshot request all eight counters,
  including an event of the copy cycle, are copied in one cycle into the held
  registers. ``COUNT_0`` to ``COUNT_7`` read 0 until the first snapshot has
  completed and while ``SNAP_BUSY`` is set. The held values stay readable
  through a reset of the ``clk`` domain alone, and ``presetn`` makes them read
  0 until the next snapshot.

Counters
  The event pulses are registered once beside the counters, so a count
  follows its event by one cycle. ``DISCARDS`` counts the beats dropped by
  the ingress and the beats discarded by the walk engine, up to two in one
  cycle.

APB
  Read data is registered in every cycle in which ``apb_psel`` is high, also
  during reset, so a read returns the register as it stood at the end of the
  cycle before the access completes, and an access that waits for the end of
  ``presetn`` returns reset values. ``apb_pslverr`` is registered from the
  address decode in the same cycles and cleared while ``apb_psel`` is low, so
  no APB output has a path from an input. ``INVAL`` and ``SNAP`` read 0.
  ``irq`` is registered, one ``pclk`` cycle after ``ERR_STATUS`` and
  ``IRQ_ENABLE``.

Status
  ``IDLE`` is registered in the ``clk`` domain from ``ENABLE`` clear, an
  empty walk engine, an empty ingress (capture register, skid buffer and
  stations), an empty payload buffer, an empty scatter, and a write master
  with all credits back, no open burst, no address pending and no burst
  outstanding. It reads 0 while the ``clk`` domain is in reset.
