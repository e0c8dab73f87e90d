=================
txs specification
=================

``txs`` is the transmit packet scheduler of a four-port USB 3.2 Gen 2 host
controller. The DMA engine writes packet payloads into it and the protocol
engine gives it headers and link commands. For each of the four root ports it
decides what to send next, frames it into scrambled 128b/132b blocks, keeps
each sent header until the far end acknowledges it, and replays headers when
asked. Four PIPE transmit lanes carry the blocks out as 32-bit words. The block
is built in ASAP7 as one flat level of about 97,000 cells (before scan) and 10
SRAM macros, with a 900 MHz core clock.

Each port must keep up with its 10 Gb/s line rate with all four running at
once. A 132-bit block lasts 13.2 ns on the line, which is 11.88 cycles of the
1.111 ns core clock, so each port's builder produces one block every 11.88
core cycles on average. Most sizes below follow from that figure.

What is seen at the ports and registers, including the block format, is
defined in the interface document. This document explains how the block works
and derives its sizes and margins.


Function
========

The traffic of one port is easiest to follow with an example. Take a 64-byte
bulk packet for endpoint 5 on port 2.

1. The DMA engine writes the payload as 4 beats tagged port 2, class 0, while
   ``dma_wr_room[4]`` is high. ``txs_dma_in`` puts them in a free page of the
   asynchronous payload buffer of port 2, an SRAM of 32 pages of 8 beats.
2. The protocol engine sends the data packet header (kind 2, endpoint 5,
   class 0, length 64). ``txs_req_in`` computes its CRC-16, writes it into
   port 2's header queue, and starts an endpoint-state operation that counts
   the packet. ``txs_dma_in`` pairs the header with the next payload of the
   buffer, and the header takes that payload's first page.
3. Once all 4 beats are in the SRAM and the endpoint operation has returned,
   the header is eligible. Port 2's scheduler picks it by weighted round robin
   among the asynchronous endpoints and loads it into the port's pending slot.
   At the same moment the hold queue gives it the next sequence number and
   takes one credit.
4. The builder frames a HEADER block, sends it at the next block boundary, and
   then reads the 4 beats from the SRAM one by one and sends them as data
   blocks, followed by an END block carrying their CRC-32. Each block is
   scrambled and written into the lane's FIFO. A link command or a header-only
   packet may be slipped in between any two of these blocks.
5. The gearbox takes each block into the ``pipe_clk`` domain and sends it as
   four 32-bit words.
6. The far end acknowledges the sequence number. The hold queue retires the
   header and tells ``txs_dma_in`` to free the payload's page, which raises the
   room bit again once enough pages are free.

Headers of one port are sent in the order the scheduler picks them, and link
commands go ahead of everything else. A bad acknowledgement makes the port send
a RETRY block and replay all held headers from the oldest, each data packet
header with its full payload again. A lost window of acknowledgements ends in a
timeout, a retraining of the link and a replay from where the far end stopped.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Unit
     - Instances
     - Clock
     - Job
   * - ``txs_req_in``
     - 1
     - core
     - Request input register, decode by kind, CRC-16 of each header, routing
       to the port's link-command queue or header queue (8 each), start of the
       endpoint-state operation, room bits of the queues.
   * - ``txs_dma_in``
     - 1
     - core
     - Write input register, the eight payload SRAMs with their page tables
       and two-entry write buffers, pairing of headers with payloads,
       payload room bits, the one-in-eight ready drop.
   * - ``txs_sched``
     - 1
     - core
     - One decision unit per port. Link commands first, then periodic traffic
       by earliest deadline, then asynchronous traffic by weighted round robin.
       Loads each port's pending slot.
   * - ``txs_ep_state``
     - 1
     - core
     - Read-modify-write pipeline over the two endpoint-state SRAMs.
   * - ``txs_builder``
     - 4
     - core
     - Payload reads, CRC-32, framing of control blocks, header insertion,
       replay sequencing, scrambling, block register, FIFO pacing.
   * - ``txs_hold_queue``
     - 4
     - core
     - Port link state, sequence numbers, ``HOLD_DEPTH`` held headers,
       acknowledgements, credits, timeout, replay control, release of payload
       beats.
   * - ``txs_cdc_fifo``
     - 4
     - core to pipe
     - 132-bit blocks, 4 entries, Gray-coded pointers.
   * - ``txs_gearbox``
     - 4
     - pipe
     - Blocks to 32-bit words in the 33-cycle pattern, lane output registers on
       the falling edge, forwarded clock gate, local idle LFSR, underrun toggle,
       PHY status register.
   * - ``txs_ahb_bridge``
     - 1
     - hclk to core
     - AHB-Lite slave and a request and acknowledge handshake into the core.
   * - ``txs_regs``
     - 1
     - core
     - Registers, 4-bit weights of the 128 endpoints, error counters, schedule
       time.

From release 1.1 the bridge also refuses a transfer to an address that the
register map does not list, with the ERROR that a transfer of the wrong size
gets, and ID reads 0x7458_0101 instead of 0x7458_0100 (interface document,
sections Registers, Listed addresses and AHB behaviour). A combinational
decode of ``haddr[11:2]``, ``address_listed``, is ANDed into the size check at
the address phase. The refusal is therefore decided in the ``hclk`` domain,
nothing new crosses into the core and no register is added. In release 1.0 such a transfer reaches
``txs_regs``, where it selects no register and reads 0.

All library cells sit behind wrappers: ``txs_sram_256x128``
(fakeram_256x128), ``txs_sram_128x64`` (fakeram7_128x64), ``txs_clock_gate``
(an ICG), ``txs_sync`` (two flops, no reset) and ``txs_reset_sync``. Storage
written one entry at a time (header-queue, hold-queue, write-buffer and FIFO
entries, and the weight words) is clocked through a ``txs_clock_gate`` per
entry, with its test enable on ``scan_en``.

Interfaces between units
------------------------

Each port has the same set of signals between the shared units and its builder
and hold queue. All are registered unless noted.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal
     - From, to
     - Meaning
   * - ``slot_load``
     - sched to builder and hold queue
     - Pulse, the pending slot takes the fields below.
   * - ``slot_kind[1:0]``
     - sched
     - 0 link command, 1 header-only packet, 2 data packet header.
   * - ``slot_body[111:0]``
     - sched
     - Header and its CRC-16, or the link command word in [15:0].
   * - ``slot_class``, ``slot_beats[6:0]``, ``slot_start[7:0]``
     - sched
     - Payload buffer, beat count and first beat of the payload of a data
       packet header. The first beat is that of the payload's first page.
   * - ``slot_free``, ``dph_ok``
     - builder to sched
     - The slot is empty. A data packet header may enter the slot (no payload
       in progress, or its last beat has been read).
   * - ``alloc_ok``
     - hold queue to sched
     - A header may be committed (free entry, a credit, port UP, no replay due
       or running).
   * - ``port_up``
     - hold queue to builder and ``txs_regs``
     - The port is in UP.
   * - ``header_waiting``
     - ``txs_req_in`` to hold queue
     - A header is held back only by the missing credit. It is valid, its
       endpoint operation has returned, its payload is committed, and it is the
       oldest of its endpoint.
   * - ``rd_req``, ``rd_addr[7:0]``
     - builder to dma_in, per class
     - Payload read request, held until granted.
   * - ``rd_next_page[4:0]``
     - dma_in to builder, per class
     - The page that follows the one of ``rd_addr`` in its payload. Not
       registered.
   * - ``rd_grant``, ``rd_valid``, ``rd_data[127:0]``
     - dma_in to builder, per class
     - Pulse when the SRAM is accessed, pulse with the read data.
   * - ``release_valid``, ``release_class``, ``release_page[4:0]``
     - hold queue to dma_in
     - A retiring data packet header frees the pages of its payload, named by
       the first page.
   * - ``wr_en``, ``wr_block[131:0]``
     - builder to FIFO
     - One block, {sync header, payload}.
   * - ``wr_level[2:0]``
     - FIFO to builder
     - Write pointer minus the synchronized read pointer.

The scheduler takes no ``port_up``. ``alloc_ok`` already includes it, and the
builder holds a link command in the slot until the port can send it. The hold
queue allocates on ``slot_load`` of kind 1 or 2 and returns nothing to the
scheduler. The builder takes the sequence number from the hold queue. The
``rx_`` inputs are decoded by port into four register sets at the north edge
and reach each hold queue as ``ack_valid``, ``ack_good``, ``ack_seq[3:0]`` and
``credit_valid``. ``link_up`` is registered per port at the west edge. Both
therefore reach the hold queues one cycle after the pins, and the link
handshake timings in the interface document include that cycle. Event pulses
for the counters go to ``txs_regs``.


Queues and room
===============

The west interfaces use per-destination room bits instead of back-pressure on
``ready``. With a single ``ready``, one port whose far end withholds credits
would fill its queue and stall the requests of the other three, and the two
interfaces could even deadlock on each other. The rule and its proof are in the
interface document, section Room bits. Here we derive the numbers.

Threshold. An engine sees the room bit one edge after the block drives it, and
may already have committed a transfer or two on the strength of the old value.
We allow it 4 transfers after it finds the bit low, enough for an engine with
two register stages of its own between the room input and its valid output.
The bit is computed at every edge from the state after that edge, and at most
one transfer is made per edge. So if the bit is high after edge t (free at
least 5), at most one transfer at edge t+1 can follow, and at least 4 places
remain when the bit falls. The threshold is therefore 4 + 1 = 5.

In-flight count. The free count must include all transfers that are already
inside the block but not yet in the queue. For a request, that is the one in
the ``txs_req_in`` input register, which reaches its queue one edge later.
For a payload beat, the page it needs is taken when it enters the input
register, and one accepted at the edge is counted besides, so beats in the
input register, the column register and the write buffer are all covered. A rule that counted only the entries already in the
queue would let an engine that uses its 4 extra transfers overflow by the one
in the input register.

Queue depth. With a capacity of 8 and a threshold of 5, the bit is high while
up to 3 requests are held or in flight. A port therefore keeps up to 3 headers
waiting for its scheduler, plus the one that may come at the edge after the bit
was last high, plus the 4 that may follow once the engine finds it low, 8 in
all. Three waiting headers are enough, because a port takes at most one header
every block (11.88 cycles) while the engine can send one per cycle. The
link-command queue has the same size for the same reason.


Payload buffers
===============

Each (port, class) has a payload buffer in its own fakeram_256x128, taken as
32 pages of 8 beats. A payload takes whole pages, as many as its beats need,
and its pages are freed as soon as the hold queue releases it, whatever the
order of its release. The scheduler may send the packets of one (port, class)
out of their arrival order (see Scheduler), so a buffer that freed its space
only in arrival order would keep the space of packets already sent behind an
older one that waits.

Writing. Payloads arrive one after another on a (port, class), and a payload
ends with the beat that has ``dma_wr_last`` set. When a beat enters the input
register and starts a payload, or its payload has filled its page, it takes the
lowest free page. Otherwise it goes to the next beat of its payload's page.
A page records the first page of its payload, which names the payload while
its pages are in use, and the page that follows it in the payload, which is
written when the payload takes its next page. ``txs_dma_in`` counts free pages.
It picks the lowest free page a cycle ahead, both for the case that the next
beat takes a page and for the case that it does not, so that the beat only
selects. A release is registered and clears its payload's pages at the next
edge. They are counted as free, and can be picked, an edge after that.

Pairing. The n-th data packet header of a (port, class) owns the n-th payload
of that buffer, so the serial of its payload is the count of data packet
headers paired before it. A header takes that serial when it is enqueued.
``txs_dma_in`` counts the payloads whose last beat has been written into the
SRAM. A header's payload is committed, that is all its beats are in the SRAM,
once the 6-bit difference ``committed - serial - 1`` is zero or positive. The
difference lies between -9 and +31. A header can be at most 8 payloads ahead of the count (its place in
the header queue and the input register), and up to 32 behind it, because
complete payloads whose headers have not arrived take a page each at least. The
committed flag is kept per header-queue entry. In the cycle an entry is written
the compare still sees the previous entry's serial, so the write masks that
result, and a payload that is already in is found a cycle later.

First page. A header-queue entry also keeps its payload's first page. Each
buffer keeps the first pages of the payloads that have started and are not yet
paired, 32 places indexed by the serial's low 5 bits, and a register with the
place of the next header to pair. A header paired after its payload started
takes the page from there as it is written. A header paired earlier takes it
from the payload's start event a cycle after the payload's first beat enters
the input register. That is no later than the edge that writes the payload's
last beat, a cycle before the header can be found committed. A place is never overwritten while it is waiting, since 32 payloads
waiting for their headers already hold every page. After pairing, a payload is
known only by its first page, which no other payload can have while its pages
are in use, so a header may wait behind any number of newer packets.

Reading. When a data packet header enters the pending slot, its first page
goes with it, and ``slot_start`` is that page's first beat. The builder and the
hold queue take it from there, for the payload and for its replays, and the
hold queue's release names the payload by it. The builder steps through a
page beat by beat. At the end of a page it goes on at the page that follows,
which it has fetched a cycle ahead from the page table.

Serials. The serial only pairs a header with its payload and tells when the
payload is complete. Serials that are compared lie less than 33 apart, so 6
bits are enough. A header that waits long relies on its committed flag and its
first page, not on its serial.

Room. A room bit must guarantee space for 5 more beats (see Queues and room),
and each of them can start a payload of one beat. So the bit of a payload
buffer is high while at least 5 pages are free, or 4 while a payload in
progress still has room in its page. A beat accepted at the same edge counts
for one more page. After a flush, four 64-beat payloads without their headers
therefore take exactly 217 beats before the bit first falls: after 216 beats
the 27 full pages leave 5 free, and the beat at the edge may need a sixth.
Releases 1.0 to 1.2 keep each buffer as a circular buffer of 256 beats with a
free pointer that advances in allocation order, and their bit is high while
at least 5 beats are free.

Buffer size. Take one class of one port sending 1024-byte packets (64 beats, 8
pages, 66 blocks, 871 ns each) back to back. While packet n is on the lane,
packet n+1 must already be complete in the SRAM, so that its header can follow
packet n's END directly, and the DMA engine is writing packet n+2. Packet n-1
was freed when the builder read its last beat, since its acknowledgement
returned about 250 ns after its header was sent. That is three packets, 24
pages (192 beats), within the 217 beats that the engine can deliver before the
room bit first falls, so it can take 25 beats of packet n+3 before packet n is
freed, and up to 36 with the 4 extra transfers. When the scheduler sends later packets of one endpoint ahead of an older
one of another endpoint, as in a weighted round-robin turn, their pages are
freed all the same, and the older packet keeps only its own 8. With shorter
payloads a buffer holds fewer beats, since a payload of k beats takes k/8 pages
rounded up. Ahead of their headers it takes about 28 divided by that many
payloads, 28 of up to 8 beats and 14 of 9 to 16 beats. Line rate needs far
less: the payloads of the ``HOLD_DEPTH`` packets awaiting acknowledgement, the
one on the lane and the next one or two, which for 64-byte packets is about 8
pages. 256 beats is also exactly one fakeram_256x128.

Write buffer and SRAM arbitration
---------------------------------

Each payload SRAM is single-port and has a two-entry write buffer beside it.
In every cycle, for each SRAM:

* if a builder read is requested and the write buffer is not full, the read
  goes and an arriving write enters the buffer,
* if a read is requested and the buffer is full, the oldest buffered write goes
  and the arriving write enters the buffer, and the read waits,
* with no read, the oldest buffered write goes, or the arriving write goes
  directly when the buffer is empty.

``dma_wr_ready`` is low in one cycle of every eight, from a free-running 3-bit
counter. Because the write pipeline has a fixed latency, every window of eight
cycles at an SRAM then has at least one cycle with no arriving write. The bound
on a read's wait follows. Without reads, the buffer never grows, since one
write goes per cycle. It grows by one only in a cycle in which a read goes and
a write arrives. A read that finds the buffer full waits while writes keep
arriving, because each cycle one write leaves and one enters. In the first
cycle with no arriving write the buffer drops to one entry, and the read goes
in the next cycle. So a read waits at most 8 cycles.

The SRAM has enough cycles for both. Writes take at most 7/8 of its cycles,
even if all beats go to the same SRAM, and reads take at most one per block,
1/11.88. Together that is 0.875 + 0.084 = 0.96 of its cycles. In normal traffic
the buffer empties between two reads, and the second entry covers two reads
close together, as at the start of a replay.

The two never meet on one address. A payload becomes readable only when its
last beat has left the write buffer, and a write goes only to a page that was
free when the beat took it.

The idle cycle is what makes the buffer work. Without it, a DMA burst to one
SRAM would either starve the builder's reads (write priority) or overflow the
buffer (read priority), and ``dma_wr_ready`` cannot fall in the same cycle
across 200 um of block from a column to the west pins.

Read timing. The SRAM is accessed at the grant edge. Its output is captured in
a register beside the macro, within 10 um of its read-data pins, at the next
edge, and presented to the builder with ``rd_valid``. The builder reads one
beat ahead. It requests beat k+1 as soon as beat k is staged, so the worst read,
8 cycles of wait and 3 of access and transport, about 12 ns, is covered by the
two blocks queued in the lane's FIFO (26.4 ns).


Header room
===========

A port's header room bit follows its header queue alone (see Queues and room).
Nothing else holds data packet headers in arrival order. A header keeps its
place only while it is in the queue, the pending slot or the hold queue, and
its payload's pages are freed by its first page once it is released. So a
packet that the scheduler sends after many newer ones of its class, such as a
periodic packet due in the next service interval behind the packets of the
current one, holds back nothing but its own pages.

Releases 1.0 to 1.2 keep a descriptor ring of 32 entries per (port, class),
from a header's enqueue until its release and every older one's, and lower the
header room bit while either ring has fewer than 6 free entries. There, 26 or
more packets of one class sent ahead of an older one stop the port's headers
until the older one has been acknowledged.


Scheduler
=========

``txs_sched`` has one decision unit per port. Together they own the decision
register of edge 3 and load the slots at edge 4 (see Header path). The
builder's ``slot_free`` register falls only in the cycle after ``slot_load``,
so the queue and slot state that a unit sees are stale for two cycles after a
decision, and each port decides at most every third cycle. A port needs a new
slot entry at most once per block, so this is ample.

When its slot is free, a port's decision unit takes, in order of preference:

1. the head of its link-command queue,
2. if ``alloc_ok``, the eligible periodic entry with the earliest deadline,
3. if ``alloc_ok``, the eligible asynchronous entry chosen by weighted round
   robin.

Deadlines are compared as ``deadline - SCHEDULE_TIME`` taken as a signed
16-bit value, the smallest first, with ties going to the older queue entry.
Header-only packets (kind 1) count as periodic with a deadline of now. They are
transaction packets, and this puts them ahead of bulk data and in arrival order
among themselves.

Weighted round robin serves the current asynchronous endpoint for up to
weight + 1 consecutive packets, with the weight from its WEIGHT register, and
then moves to the next endpoint in round-robin order of queue position. The
places are internal, so the order of turns between endpoints is free, but an
endpoint whose oldest entry is eligible gets its turn within eight turns of
others. Only asynchronous packets count toward weight + 1. A periodic or
header-only packet sent in between, or a time with nothing eligible, does not
end the turn. It ends after weight + 1 packets, or when the endpoint has no
eligible entry and another is picked. Only the oldest queued entry of each
endpoint is a candidate, periodic or not, so the packets of one endpoint keep
their order.

A data packet header is eligible when all its beats are committed, its
endpoint-state operation has returned, and the builder reports ``dph_ok``. A
header-only packet is eligible at once. Both kinds also need ``alloc_ok``. A
link command needs neither ``alloc_ok`` nor a credit. It is loaded whenever the
slot is free and goes out while the port is in UP or REPLAY_WAIT. A request for
a disabled port never reaches a queue.


Endpoint state
==============

Two fakeram7_128x64 hold the state of the 128 endpoints, ``ep_progress_ram``
and ``ep_schedule_ram``. Their word layouts are in the interface document,
section Endpoint state. The kit's model of this macro is an empty stub, so we
use our own behavioural model.

Operations
----------

An enqueue operation is started by ``txs_req_in`` for each data packet header,
tagged with its port and queue entry. It updates the progress word (packets
plus one, bytes plus beats times 16, data sequence plus one) and checks the
endpoint. If the endpoint is configured and its port or class differs from the
request's, a protocol error of the request's port is counted and the packet is
still sent. For a periodic header it also updates the schedule word. The
deadline returned is the current next deadline, the count of packets in the
interval goes up by one, and when it reaches the burst (0 means 1) it returns
to 0 and the next deadline advances by the service interval. The deadline is
returned to the header's queue entry. An asynchronous header gets 0, which is
not used.

An AHB read copies both words of one endpoint to the EP data registers, and an
AHB write stores both.

Pipeline
--------

Each SRAM is single-port, so one cycle cannot hold both the read of one
operation and the write-back of another. ``txs_ep_state`` alternates a read slot
and a write slot and takes a new operation every second cycle. Stage 1 reads
both SRAMs in a read slot, stage 2 computes, and stage 3 writes both in a write
slot. An operation on the same endpoint may read before the one ahead of it has
written, so stage 2 compares its endpoint with the operation in stage 3 and
with a pending write, and takes the newer value from either. Enqueue
operations have priority, but an AHB operation that is waiting goes at least
every fourth slot. Enqueue operations waiting for a slot are kept in arrival
order, at most one per header-queue entry, so at most 32.

Demand
------

The pipeline offers 0.5 operations per cycle. Only data packet headers need
one, and a port sends at most one data packet per three blocks (HEADER, one
beat, END).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Traffic on all four ports at line rate
     - Operations per core cycle
   * - 64-byte data packets (6 blocks)
     - 4 / (6 x 11.88) = 0.056
   * - 16-byte data packets (3 blocks), the worst case
     - 4 / (3 x 11.88) = 0.11
   * - Every block a header, an upper bound
     - 4 / 11.88 = 0.34

Even the last line leaves a third of the slots for AHB operations. A burst of
requests at one per cycle can outrun the pipeline for a while, and the headers
then wait in their queues, but no more than 32 can be waiting.


Header path
===========

From the request input register to the block register a header takes six core
cycles when nothing else competes, plus the wait for the next block boundary.
Sequence numbers are allocated at the pending slot, at edge 4, so they follow
the transmit order exactly.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Unit
     - Register loaded
   * - 1
     - ``txs_req_in``
     - Input register, at the edge that transfers the request.
   * - 2
     - ``txs_req_in``
     - CRC-16 over header[95:0] and the port decode are computed in one cycle,
       and the entry is written into the port's header queue (or link-command
       queue).
   * - 3
     - ``txs_sched``
     - The port's decision unit compares the eligible entries and registers
       the winner.
   * - 4
     - ``txs_sched``, ``txs_hold_queue``
     - The pending slot is loaded, and the hold queue allocates the sequence
       number and an entry and takes a credit.
   * - 5
     - ``txs_builder``
     - The header staging register holds the framed block, a control word with
       the sequence number and its CRC-5 and the 112-bit body.
   * - 6
     - ``txs_builder``
     - Block register, at the next block boundary.

The block register is the tightest point. At each boundary it takes either the
header staging register or the data staging register, and the 128 payload bits
are XORed with the keystream. The choice is computed a cycle ahead from
registered state and held in 9 replicated select flops, one per 16 bits. The
keystream for the next block is also computed a cycle ahead, and is zero for a
SYNC block. So the input of the block register is one 2:1 mux and one XOR deep.

A data packet header also needs its endpoint-state operation and its payload
before it is eligible, so the six cycles hold for it only once both are done.


Builder
=======

Block order
-----------

A block boundary is every edge at which the builder writes its block register
into the FIFO and takes the next block. At each boundary it picks the first of
these that applies:

1. SYNC, when START or RESYNC is due and no payload is in progress.
2. The link command in the slot.
3. The header-only packet in the slot.
4. The payload in progress, that is its next beat, or its END block after the
   last beat.
5. RETRY, when a replay is due.
6. The next replayed header. If it is a data packet header, its payload becomes
   the payload in progress.
7. The data packet header in the slot. Its payload becomes the payload in
   progress.
8. A logical idle block.

If a payload is in progress and its next beat has not arrived, the builder
sends nothing at that boundary rather than an idle block, unless item 2 or 3
applies. A port that leaves UP ends its payload in progress with an END
block with abort set (item 4) before its SYNC, also when it passes through
RECOVER to RESYNC within one block time. Releases 1.0 to 1.2 send the SYNC first
and never end that payload. A data packet header enters the slot only when ``dph_ok`` is high
(no payload in progress, or its last beat has been read), and never while a
replay is due or running. Its own payload therefore follows it directly, and
the sequence numbers on the lane rise in the order the HEADER blocks are sent,
header-only packets inserted into a payload included. The data staging register
holds beats, END, RETRY, SYNC and idle blocks, and the header staging register
holds framed link commands and headers, new or replayed.

Pacing the FIFO
---------------

The builder keeps at most two blocks in its lane's FIFO. Its view of the
occupancy is ``wr_level``, its own write count minus the synchronized read
pointer. The read pointer can only be late, so the view can only overstate the
occupancy. The builder writes its block register into the FIFO whenever the
view is below 2. Two queued blocks keep header latency down (each block in the
queue adds 13.2 ns) and still cover a payload read and the pointer crossings,
as Lane and gearbox shows.

CRC-32 is computed over the beats as they pass into the data staging register,
one beat per cycle, and goes into the END block. For an aborted payload it
covers the beats sent, and is inverted.


Hold queue and replay
=====================

Each port's ``txs_hold_queue`` keeps ``HOLD_DEPTH`` entries of
{header[95:0], crc16[15:0], is_data, class, start[7:0], beats[6:0]}. Sequence numbers are 4 bits, and the sequence number of an
entry is the oldest held number plus its position.

Allocation
----------

When the scheduler loads the slot with a header (kind 1 or 2), the hold queue
allocates the next sequence number and an entry and takes one credit. The
scheduler loads a header only while ``alloc_ok`` is high, meaning a free entry,
a credit count above zero, the port in UP, and no replay due or running. Link
commands take no sequence number, entry or credit.

Acknowledgements
----------------

Acknowledgements are applied one per cycle, before an allocation in the same
cycle. Let O be the oldest sequence number allocated and not yet acknowledged
(the next one to allocate if there is none) and n the number of entries
allocated and not yet acknowledged.

* A good acknowledgement with sequence number s gives d = (s - O) mod 16. If
  d < n, entries O to s are acknowledged. Otherwise, if (O - s) mod 16 is 1 to
  8, it is a duplicate of an earlier acknowledgement and is ignored. Anything
  else is counted as a protocol error and ignored.
* A bad acknowledgement is counted and starts a replay.

These rules hold in UP and, for the first acknowledgement, in REPLAY_WAIT (see
Port link states). In RECOVER a good acknowledgement is applied as in UP,
because it reports a real receipt that was on its way when the link went down,
while a bad acknowledgement and a credit are ignored, since the recovery replay
and the credits advertised after SYNC cover them. In DOWN, TRAIN, START and
RESYNC acknowledgements and credits are ignored. The receive side drops those
of a link that goes down, so none should arrive there.

Acknowledged entries retire from the oldest end, one per cycle. A retiring data
packet header sends ``release(class, start[7:3])`` to ``txs_dma_in``, the
first page of its payload. An
acknowledged data packet header whose payload the builder is still reading
waits until the builder has read its last beat, and the entries behind it wait
with it. Retirement also waits while the builder has a data packet header
staged and has not yet read its first beat, since an acknowledgement can
overtake a replayed header there. Without these waits, its beats could be freed
and overwritten by the DMA engine while they were still being sent, because the
far end may acknowledge a header before its payload has arrived.

Replay
------

On a bad acknowledgement the header in the pending slot and a header framed in
the builder's header staging register but not yet sent are dropped. Both are
already held, so the replay sends them. A link command in the slot is kept and
sent. Allocation stops. The payload in progress on the lane ends normally with
its remaining beats and END block. The builder then sends a RETRY block and
all held headers from the oldest. Each replayed data packet header is followed
directly by its whole payload, read again from the SRAM, and its END block.
Link commands may still be inserted anywhere. Allocation resumes when the
replay has sent the newest held entry. A bad acknowledgement with nothing held
still produces the RETRY block, because the far end discards headers until it
sees one.

Acknowledgements that arrive during a replay are applied as usual, and an entry
acknowledged before it is replayed is skipped. A bad acknowledgement during a
replay starts it again, with a new RETRY block after the payload in progress
ends. Replayed headers take no credits. Their beats are freed only on
acknowledgement, like any others.

Timeout
-------

A timer counts core cycles in three cases:

* in UP while entries are held, restarting at every acknowledgement and when
  the oldest held entry is sent (first or replayed),
* in UP while the credit count is zero or below and a header is held back
  only by the missing credit (``header_waiting``), restarting at every
  acknowledgement and, while no entry is held, at every credit,
* in REPLAY_WAIT, held entries or not, counted from the SYNC block.

When it reaches ACK_TIMEOUT (3000 cycles, 3.3 us, at reset), the timeout is
counted and the port goes to RECOVER. The second and third cases keep a lost
credit advertisement or a lost SYNC block from hanging the port, since the far
end advertises its buffers again after the retraining. The testbench measures
at the pins, where the oldest header's first word appears up to 14 ``pipe_clk``
cycles (44.8 ns) after the builder's block register took it: the block being
sent, two queued blocks and the gearbox's output stage. It therefore accepts a
timeout up to that time early, whatever the core period.

Credits
-------

Each port has a signed 4-bit credit count, from -``HOLD_DEPTH`` to 7. It is 0
at START and at RESYNC, goes up by one for each ``rx_credit_valid``
(saturating at 7), and goes down by one for each new header allocated.
``alloc_ok`` needs it above zero. Headers replayed after a bad acknowledgement
take no credit, because the far end discarded them and their buffers stay
reserved. After a recovery it is different. The far end advertises all free
buffers after SYNC, including those that the unaccepted held headers had
reserved, so when the first acknowledgement after RESYNC is applied, the count
goes down by the number of entries left to replay. The replay itself never
waits for credits.

Depth against round trip
------------------------

The round trip RT is the time from a header's last word at the lane pins to its
acknowledgement at the ``rx_`` pins, nominally 200 ns. A held entry lives about
RT + 50 ns. The 50 ns is the way from the slot to the pins. Framing and the
wait for a block boundary take about 9 ns on average, the blocks ahead of the
header in the FIFO up to 26.4 ns (the write pointer crosses meanwhile), and the
HEADER block's own four words 12.8 ns. A 64-byte data packet takes 6 blocks
(HEADER, 4 beats, END), 79.2 ns, so a depth D sustains line rate while
D x 79.2 ns >= RT + 50 ns.
Beyond that a port sends D packets per RT + 50 ns, and nothing is lost or
reordered.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 20 20

   * - ``HOLD_DEPTH``
     - D x 79.2 ns
     - Longest RT at line rate
     - Cycles per block at RT 600 ns
     - Share of line rate at RT 600 ns
   * - 4
     - 316.8 ns
     - 267 ns
     - 24.38
     - 49%
   * - 5
     - 396.0 ns
     - 346 ns
     - 19.50
     - 61%
   * - 6
     - 475.2 ns
     - 425 ns
     - 16.25
     - 73%
   * - 7
     - 554.4 ns
     - 504 ns
     - 13.93
     - 85%
   * - 8
     - 633.6 ns
     - 584 ns
     - 12.19
     - 97%

At 600 ns an entry lives 650 ns, in which a port sends 6D non-idle blocks, so
the cycles per block are 650 / (6D x 1.111). All depths from 4 to 8 keep line
rate at the nominal 200 ns, so the depth is chosen by cell count (see
Floorplan).

The table assumes that credits do not limit the port. The far end has 4
receive header buffers, so a far end that returns each credit only after the
same round trip as its acknowledgement holds all depths to the row for 4. At
the nominal 200 ns that costs nothing, since 4 x 79.2 ns covers 250 ns. A run
that slows the acknowledgements must therefore keep returning credits after
the nominal round trip, or it measures the credits instead of the depth.

Far end
-------

The far end that the testbench models acknowledges good headers cumulatively
after the round trip. It discards a header whose sequence number it has already
received, together with its payload. After it sends a bad acknowledgement it
discards headers, and it leaves that state only at a RETRY block, also across a
retraining. It treats a header whose number is
ahead of the one it expects (one before it was lost) like a corrupted one. It
returns one credit for each header it receives, after the credit round trip
(200 ns unless a run sets it otherwise). After each SYNC block it resets its
descrambler. After the first SYNC block of a link training it also advertises
its last received sequence number as a good acknowledgement and returns one
credit for each free receive buffer (4). A later SYNC block does not advertise
again, or a repeated SYNC block would hand out the buffers twice.


Port link states
================

The link state of each port is kept in its hold queue. The handshake with the
link state machine is in the interface document, section Link handshake.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - State
     - ``link_recover_req``
     - Lane sends
     - Leaves when
   * - DOWN
     - 0
     - idle
     - enable set, to TRAIN
   * - TRAIN
     - 1
     - idle
     - ``link_up`` seen low and then high, to START
   * - START
     - 0
     - one SYNC block. Sequence number 0, credits 0, hold queue empty.
     - SYNC sent, to UP
   * - UP
     - 0
     - traffic
     - timeout, fall of ``link_up`` or pipe reset, to RECOVER
   * - RECOVER
     - 1
     - idle. Allocation stopped, hold queue kept.
     - ``link_up`` seen low and then high, to RESYNC
   * - RESYNC
     - 0
     - the END block with abort of a payload cut in UP, if it is still to be
       sent, then one SYNC block. Credits 0.
     - SYNC sent, to REPLAY_WAIT
   * - REPLAY_WAIT
     - 0
     - idle and link commands. No allocation.
     - first acknowledgement, to UP with a replay running, or timeout, fall of
       ``link_up`` or pipe reset, to RECOVER

The first acknowledgement in REPLAY_WAIT is taken as the last sequence number
that the far end received, even if it is a duplicate. A good one with number s
acknowledges the held entries up to s and replays the rest. If s is neither in
the held window nor a duplicate, a protocol error is counted and all held
entries are replayed. A bad one replays all held entries, after a RETRY block
even if nothing is held. A good one that leaves entries to replay also starts
the replay with a RETRY block. A far end that sent a bad acknowledgement just
before the link went down keeps discarding after the retraining until it sees
one, and without it the port would retrain forever. If a good one leaves
nothing to replay, the port goes to UP without a RETRY block. Sequence numbers
carry on across RECOVER and restart at 0 only in START.

A fall of ``link_up`` or a pipe reset also sends a port in START or RESYNC to
RECOVER. Entering RECOVER drops the header in the pending slot and a framed
header not yet sent, and cancels a replay that is due or running, since the
replay after the recovery sends them again. A payload in progress is ended by
an END block with abort set, since the link is about to be retrained. The
replay sends it whole again only if the far end had not received its header.
Otherwise the payload is not sent again. After a pipe reset the payload is lost
with the lane's blocks and no END block follows.

A cleared enable sends the port to DOWN from any state and flushes it (see the
interface document, section Disabled ports). A core reset leaves all ports in
DOWN with its enable cleared.

We needed RECOVER, RESYNC and REPLAY_WAIT for two cases. If a whole window of
headers is lost, the far end never acknowledges them and a plain replay would
send numbers it may already hold. After a core reset under a connected far end,
the block would restart its scrambler and sequence numbers while the far end
kept its own. Both now go through a retraining and a SYNC block, and a replay
starts only from the number the far end says it has.


Lane and gearbox
================

FIFO
----

Each lane's ``txs_cdc_fifo`` carries 132-bit blocks from ``core_clk`` to
``pipe_clk`` with Gray-coded 3-bit pointers through ``txs_sync`` in each
direction. It has 4 entries, and the builder keeps at most 2 of them in use.

It never overflows. The builder writes only when its view of the occupancy is
below 2, and the true occupancy is never above the view, so at most 2 blocks are
ever queued.

It never runs dry in operation. The gearbox takes a block at each block start
and then has one more queued, which it needs 4 or 5 ``pipe_clk`` cycles later.
The block after that is needed no earlier than 8 cycles, 25.6 ns, after the
first was taken. In between, the refill goes round this loop:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Worst case
   * - Read pointer through two ``core_clk`` flops
     - 3 core cycles, 3.3 ns
   * - Builder sees a view below 2 and writes its block register
     - 1 core cycle, 1.1 ns
   * - Write pointer through two ``pipe_clk`` flops
     - 3 pipe cycles, 9.6 ns
   * - Total
     - 14.0 ns

That leaves 11.6 ns of margin, as long as the block register holds a block at
that moment. It always does, with an idle block if there is nothing else, except
when the builder waits for a payload beat, and the queued blocks cover that wait
(see Payload buffers). With 2 entries the FIFO would have no slack at all. 4
entries, the next size that Gray-coded pointers allow, leave 2 spare, so a view
that misses the builder's own last write for a cycle still cannot overflow
it.

Gearbox
-------

The gearbox counts ``pipe_clk`` cycles from 0 to 32. At cycles 0, 4, ..., 28 it
takes a block from the FIFO and sends it as four words in the pattern given in
the interface document, section Lane output. Cycle 32 carries no data. Eight
blocks of 128 bits fill 32 words, and the eight 4-bit sync headers go on their
own pins, which is why one cycle in 33 is empty. A block lasts 33/8 cycles of
3.2 ns, 13.2 ns, which is the line rate.

If the FIFO is empty at a block start, the gearbox sends an idle block from its
local LFSR and flips its ``underrun_toggle``. ``txs`` passes the toggle through
a ``txs_sync`` into ``core_clk``, where ``txs_regs`` counts its edges in
UNDERRUN_COUNT. The gearbox also registers ``pipeN_phy_status``, and each bit
is synchronized into ``core_clk`` for LANE_STATUS.

Lane timing
-----------

The PHY samples the lane on the rising edge of ``pipeN_tx_clk`` and needs 1.35
ns of setup and 1.35 ns of hold at the pins. The lane output registers run on
the falling edge of ``pipe_clk``, and ``pipeN_tx_clk`` is ``pipe_clk`` through
the lane's clock gate, so the data switches near the forwarded clock's falling
edge, half a period (1.6 ns) from each sampling edge. Let t be how far the data
lags that falling edge at the pins.

* Setup: 1.6 ns - t >= 1.35 ns + 96 ps of setup uncertainty, so t <= +154 ps.
* Hold: 1.6 ns + t >= 1.35 ns + 10 ps of hold uncertainty, so t >= -240 ps.

The window is +154/-240 ps, not the 250 ps either way that a quick reading of
the 1.35 ns figures suggests. Its middle is t = -43 ps.

A flop's clock-to-output is slower than the clock gate. At SS the lane's
launch flop lags the gate by about 93 ps, so unmatched the data would sit at
t = +93 ps, 61 ps from the setup edge. We add a delay of about 135 ps to the
forwarded clock after its gate, which puts the data about 40 ps ahead of the
falling edge at SS. At FF both paths shrink and the data stays inside the
window. The launch flops of a lane, its clock gate and the delay form one
cluster beside the lane's pins, on one leaf of the ``pipe_clk`` tree. The
per-lane pin window report checks each lane at SS and FF, and trims the delay.

Lane 3's pins sit west of the keep-out, away from builder 3. Its cluster is
placed with its pins, and the path from builder 3 to its FIFO gets a pipeline
register if placement shows it long.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 46

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 1.111 ns
     - SoC clock controller
     - ``txs_req_in``, ``txs_dma_in``, ``txs_sched``, ``txs_ep_state``,
       builders, hold queues, ``txs_regs``, FIFO write sides, the bridge's
       core side
   * - ``pipe_clk``
     - 3.2 ns
     - PHY quad's common PLL
     - FIFO read sides, gearboxes, lane outputs
   * - ``hclk``
     - 2.0 ns
     - SoC fabric
     - AHB-Lite slave
   * - ``txclk0`` to ``txclk3``
     - 3.2 ns
     - ``pipe_clk`` through each lane's clock gate
     - forwarded on ``pipeN_tx_clk``

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
each period (33.3, 96 and 60 ps) and hold uncertainty is 10 ps.

Resets
------

Each domain has one ``txs_reset_sync``, which asserts asynchronously and
releases through two flops. Its output is replaced by its reset input while
``scan_mode`` is 1. Scan flops in ASAP7 have no asynchronous reset, so all
functional registers reset synchronously from their domain's synchronized reset,
and the reset synchronizers stay out of the scan chains. Storage that needs no
reset (queue payload fields, FIFO words, write-buffer data) has none.

The core's synchronized reset can be shorter than one ``pipe_clk`` or ``hclk``
cycle, so it reaches the ``hclk`` domain and each lane's read side through a
``txs_reset_sync`` of their own, which it asserts asynchronously, and then
through a ``txs_sync``. The second synchronizer is there because many flops of
the bridge, of the FIFO's read side and of the gearbox decide on that reset in
the same cycle, and a reset that arrives at any moment could reach some of them
before an edge and others after it. These domains therefore see the core reset
two or three of their edges after it is asserted, and four or five after the
core's release. The pipe and ``hclk`` resets reach the core through a
``txs_sync``, since each lasts at least one of their own periods, longer than a
core cycle. Releases 1.0 to 1.2 take the core reset into the other domains
through a ``txs_sync`` as well, and miss a core reset that falls between two of
their edges. The AHB side then completes a transfer with OKAY and stale or
reset data, and the lane's read side keeps its FIFO pointer and sends old
blocks.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Seen in
     - Effect
   * - core
     - pipe
     - Each lane's read side holds its FIFO read pointer at zero, so the FIFO
       looks empty, and sends idle blocks from its local LFSR. The underrun
       toggle is held.
   * - core
     - hclk
     - The bridge answers new transfers with ERROR. A transfer already handed
       to the core side gets ERROR from the core side's answer (see below).
   * - pipe
     - core
     - Each FIFO's write pointer is held at zero. Each builder drops the block
       in its register and any payload in progress, with no END block. Ports in START, UP, RESYNC or REPLAY_WAIT go to
       RECOVER and count as down to the scheduler. The underrun edge detector
       is held.
   * - hclk
     - core
     - The bridge's core side completes or drops a transfer in flight, discards
       its result, and realigns its handshake.

The AHB side sees the core reset up to three ``hclk`` edges late, and may hand a
request to the core side in that time. After a short core reset that request
could arrive once the core's reset had ended, and be made, while the AHB side
answers ERROR. So the bridge's core side stays in its reset for 11 core cycles
after the core's release. In its reset it acknowledges every request that
arrives, and marks the acknowledge as an error, which the AHB side turns into
ERROR. The mark changes only together with the acknowledge toggle, so the AHB
side reads it, as it reads the read data, only once the synchronized toggle
has changed. An access is therefore made by the core exactly when it gets
OKAY, unless the core reset clears its effect afterwards. The 11 cycles cover a
request handed over three ``hclk`` edges (6 ns) after the reset is asserted
and arriving three core edges later, at 1.0 and 1.111 ns. They also end before
a request that the AHB side starts 8 ``hclk`` cycles after the release can
arrive, so transfers from then on get OKAY as before.

The bridge's synchronized reset ends two or three ``hclk`` edges after
``hresetn`` rises, but a master may start its first transfer in the first
cycle after the rise. So the bridge keeps the address phases of the last three
reset edges, holds ``ahb_hreadyout`` low for them, and starts the transfer once
its reset has ended. A master keeps HTRANS at IDLE while ``hresetn`` is low, so
nothing else is taken. The size check of the kept address phase, from release
1.1 together with its address check, is stored with it, so the transfer gets
the response it would have got after the reset.

A FIFO restarts only when both sides are out of reset, each side's pointer
being held at zero while the other side's synchronized reset is active. The
write side then waits 20 core cycles (15 in releases 1.0 to 1.2) and the read
side 3 ``pipe_clk`` cycles,
so that the other side's pointer has settled at zero. The read side sees a core
reset up to three ``pipe_clk`` edges late, and its zeroed pointer takes up to
three more core edges to cross, 15.8 ns in all at 1.0 ns, which the write
side's 20 cycles after a release at least one core cycle after the assertion
cover. A core
reset clears all port enables, so software must enable the ports again, and
each link is retrained (see Port link states). What the ports show during and
after each reset is in the interface document, section Resets.

Modes
-----

The block has two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In
``shift``, both are 1, all clock roots run at 100 MHz, and the forwarded
clocks are held low.

An ASAP7 ICG passes the clock whenever its test enable is high. All clock gates
take ``scan_en`` on their test enable, except the four lane gates. Those tie
their test enable low and take ``lane_enable & ~scan_mode`` on their enable, so
the forwarded clocks stop in shift. ``lane_enable`` is the lane's bit of
LANE_CLOCK_ENABLE (reset value 1), carried into the pipe domain by a
``txs_sync`` without reset, so a lane's clock runs through a core reset. The
shift constraints define no forwarded clock.

There are 16 scan chains, split by domain so that no chain mixes clocks, and
balanced to within 10% of the others of their domain.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Clock
     - Chains
     - Flops per chain (runs route-3 and scan-1)
   * - ``core_clk``
     - 13
     - 1,877 or 1,878
   * - ``pipe_clk``
     - 2
     - 439
   * - ``hclk``
     - 1
     - 102

The chains are first stitched after global placement. Each domain's flops are
cut into stripes from west to east, one stripe a chain, and each stripe is run
as a U, north along its west half and south along its east half. After the
clock tree the chains are taken apart and stitched again over the same stripes,
now leaf by leaf. The flops on one leaf net follow each other, and the leaves
are taken as a U by their centres. A link between two flops of one leaf sees
almost no skew, so only the one link between two leaves can need a delay cell
for hold. Stitched by location alone, most links joined different leaves, and
the tree's skew between gated and free branches (about 75 ps at FF) took 10,115
delay cells on scan inputs out of 12,732 hold cells after the tree (run ct-2).
Stitched leaf by leaf, the whole hold repair after the tree took 3,929 (run
scan-1).

The falling-edge lane flops come first in their chains. The reset synchronizers
stay out of the chains, and no chain ends on a synchronizer's first stage. A
scan hop longer than 25 um gets a buffer beside the flop that drives it, so that
the long wire has a strong driver.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 8 16 30

   * - Instance
     - Macro
     - Count
     - Size
     - Use
   * - ``port{0..3}_async_ram``
     - fakeram_256x128
     - 4
     - 16.72 x 84.0 um
     - asynchronous payloads, 4 KB per port
   * - ``port{0..3}_periodic_ram``
     - fakeram_256x128
     - 4
     - 16.72 x 84.0 um
     - periodic payloads, 4 KB per port
   * - ``ep_progress_ram``
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6 um
     - transfer progress of 128 endpoints
   * - ``ep_schedule_ram``
     - fakeram7_128x64
     - 1
     - 16.72 x 21.6 um
     - periodic schedule of 128 endpoints

The payload SRAMs are instantiated in ``txs_dma_in``, so their paths are
``u_dma_in.port0_async_ram.u_ram`` and so on. By their LEFs the macros take
8 x 1,404.5 + 2 x 361.2 = 11,958 um2. Both macros have typical timing only, so
they take a 10% derate, and all figures that rest on their timing, such as
the 218 ps access, are estimates.


Floorplan
=========

Data flows north to south, and the floorplan follows it. Each port owns a
column. Its two payload SRAMs stand at the top, flush with the north edge,
with their pins facing each other across a 20 um channel that holds the read
capture and write-buffer registers. Below them are its builder and hold queue,
and at the south edge its FIFO and gearbox above its lane's pins. A west strip
holds the request and DMA input stages, the scheduler, the register block, the
bridge and the two endpoint SRAMs.

Outline
-------

The outline is computed from the synthesized netlist. Its standard-cell area,
with each flop counted at the size of the scan flop that will replace it, and
the macros' 11,958 um2 are divided by the 53% starting utilization (standard
cells and macros over the core area, the keep-out included). The core is a
rectangle of 1.6 to 1, long side south, so its width is the square root of 1.6
times the area and its height the area over the width. The width is rounded to
a multiple of 0.432 um (sites and M5 tracks) and the height to a multiple of
2.16 um (rows and M4 tracks), so that macros flush with the north edge land on
track. The die adds a 2.16 um margin on each side, which keeps the outer rails
and their vias inside it. A column is two macros and a channel wide,
2 x 16.72 + 20 = 53.44 um. The west strip is at least 40 um wide and takes the
rest of the width, until the rest would leave gaps of 14 um or more between
the columns, which then take it instead.

The figures below come from the first synthesis and placement runs (runs
synth-1 and place-5), beside the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 34 16 20

   * - Figure
     - Method
     - First estimate
     - First synthesis and placement
   * - Cell count
     - synthesis at ``HOLD_DEPTH`` 6, before scan
     - about 50,000
     - 99,648
   * - Flops
     - the same
     - 18,000
     - 26,469
   * - ``HOLD_DEPTH``
     - 4 to 8, nearest 50,000 cells
     - 6
     - 4
   * - Standard-cell area
     - synthesis, flops at scan-flop size
     - 9,500 um2 (without scan)
     - 17,192 um2 (depth 6)
   * - Core area
     - (cells + 11,958 um2) / 0.53
     - 40,487 um2
     - 55,000 um2 (55,130 um2 after rounding)
   * - Core width
     - sqrt(1.6 x area), to a multiple of 0.432 um
     - 254.448 um
     - 296.78 um
   * - Core height
     - area / width, to a multiple of 2.16 um
     - 159.84 um
     - 185.76 um (1.60 to 1)
   * - Die
     - core + 2 x 2.16 um each way
     - none
     - 301.10 x 190.08 um
   * - Utilization
     - (cells + macros) / core area
     - 53%
     - 52.9%
   * - West strip width
     - at least 40 um
     - 40.7 um
     - 40 um
   * - Gap between columns
     - (width - strip - 4 x 53.44 um) / 3
     - none
     - 14.3 um
   * - Rows below the payload SRAMs
     - height - 84.0 um
     - 75.8 um
     - 101.76 um

The first count, on the RTL as first integrated, is the one in the table. The
later RTL was synthesized at three depths (yosys area of standard cells and
macros, before scan). About 7,900 of the cells in each row are synthesis
buffers that placement removes.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``HOLD_DEPTH``
     - Cells
     - Flops
     - Area
   * - 4
     - 97,195
     - 25,317
     - 26,464 um2
   * - 6
     - 99,182
     - 26,543
     - 26,935 um2
   * - 8
     - 101,504
     - 27,695
     - 27,418 um2

``HOLD_DEPTH`` is 4, the depth nearest the planned 50,000 cells. Every depth
from 4 to 8 keeps line rate at the nominal round trip (see Depth against round
trip). The count is about twice the plan, and the hold queues are not the
cause, since each two entries of depth move it by only about 2,200 cells. The
flops sit in the header queues of ``txs_req_in`` (about 7,000), in the write
buffers, read capture registers and descriptor rings of ``txs_dma_in`` (about
6,400 in release 1.0), and in the builders and FIFOs.

The outline was computed from the depth-6 netlist and placed at that depth.
At depth 4 the cells are about 470 um2 smaller before scan, so the same outline
holds them at about 52% utilization.

Macros
------

The fakeram pins are on M4 along one side edge, the west edge in the R0
orientation. Macros stay upright. In each column the asynchronous SRAM, on the
west, is mirrored (MY) so that its pins face east into the channel, and the
periodic SRAM is placed in R0 with its pins facing west. Port 0's column is the
westmost. Neighbouring columns stand back to back, so their macros meet back to
back with 14.3 um between them. Each macro carries a 2 um halo. The two
endpoint SRAMs are stacked in the south-west corner of the west strip, mirrored
so that their pins face the strip's logic rather than the west edge. They stand
4 um (two halos) apart. The upper SRAM's lowest read-data pin lies 48 nm above
its bottom edge, and when the two abutted, the wire leaving that pin broke the
M4 spacing rule against the lower SRAM's obstruction (runs route-1 and
route-2).

Keep-out
--------

A 35 x 35 um keep-out in the south-east corner is reserved for the PHY's PLL
and supply filter. It takes no cells, pins or routes, so it carries a hard
placement blockage and obstructions on M1 to M9, which keep out signal routes
and the supply mesh with its pins. It takes about a third of column 3's rows
below the macros, so column 3 runs at about 60% density against about 50% in
the others. To give column 3 what room there is, the macros stand flush with
the north edge, so no nearly empty band is left above them, and the ``rx_`` and
``ahb_`` registers sit at the channel mouths and in the west strip.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Pins
     - Place
   * - West
     - ``dma_wr_*``, ``pe_req_*``, ``link_up``, ``link_recover_req``
     - from the north end down to the endpoint SRAMs, beside the input stages
   * - North
     - ``hclk``, ``hresetn``, ``ahb_*``
     - the clock at the north-west corner, the AHB pins along the west strip
   * - North
     - ``rx_*``
     - split in four groups, one over each channel mouth, with the input
       registers just inside
   * - North
     - ``core_clk``, ``core_rst_n``
     - in the channel mouth nearest the middle of the edge
   * - South
     - ``pipeN_*``
     - below column N, the forwarded clock among its data, lane 3 west of the
       keep-out
   * - South
     - ``pipe_clk``, ``pipe_rst_n``
     - between lanes 1 and 2
   * - South
     - ``scan_*``
     - along the west strip, east of the endpoint SRAMs

Paths from the north pins into the columns hop over the macros on M5 to M7,
which the macros leave free.

Routing and power
-----------------

Signals route on M1 to M7. The grid has M1 and M2 rails on the rows, straps on
M5 to M7, and a mesh on M8 and M9 that carries the block's supply pins. The M5
straps cross the SRAMs, whose obstructions end at M4, and meet the macros' M4
supply rails. Static IR drop must stay under 3% of the supply on each rail at
SS, counting 5 mW for each fakeram_256x128 and 2 mW for each fakeram7_128x64.


Clock trees
===========

The ``core_clk`` and ``pipe_clk`` trees are built for at most 350 ps of
insertion delay and 80 ps of skew, measured by our own script over all sinks,
macro clock pins included, after the tree and after routing.

``core_clk`` drives 24,417 sinks: 7,439 free registers, 16,968 registers behind
436 clock gates, and the 10 SRAM clock pins. The tree builder, given these,
built one tree to the gates and another to the free registers, both binary
and up to 13 levels deep, and then padded the free registers with delay
buffers to match the slowest gated branch. That gave 550 to 640 ps of
insertion delay and 140 to 185 ps of skew (runs ct-1 and ct-2). We therefore
build ``core_clk``'s tree ourselves (``flow/core_clock_tree.tcl``), before the
tree builder runs, so that every register sits the same number of stages from
the port:

.. list-table::
   :header-rows: 1

   * - Registers
     - Path from the root buffer
   * - Free
     - upper levels, tap, leaf buffer (up to 32 registers within 30 um)
   * - Behind a gate with up to 16 registers
     - upper levels, tap, the gate itself
   * - Behind a larger gate
     - upper levels but the last, the gate, middle buffer, leaf buffer

Each level groups its loads by location, splitting at the median of the longer
side, with at most 12 loads within 50 um for a tap and 8 for the levels above,
and places one driver at the centre of each group, moved out of the macros and
the keep-out. The root buffer stands beside the port. The port is on the north
edge, about 100 um from the middle of the logic, and each stage costs 35 to
45 ps at SS, so the seven stages need fast cells. The drivers are
BUFx24_ASAP7_75t_SL and BUFx16f_ASAP7_75t_SL (leaves), and the gates are
resized to ICGx4_ASAP7_75t_SL and ICGx5_ASAP7_75t_SL. A large gate with a single
middle buffer beside it takes ICGx5_ASAP7_75t_R instead, because in SLVT its
registers arrived about 66 ps before those of a gate that drives six middle
buffers over 100 um, which set route-4's skew (run skew-1). The same tree in LVT
came to 380 ps (run ct-2). Its 2,200 SLVT cells are about 2% of the cells.

``pipe_clk`` and ``hclk`` are left to the tree builder, with LVT clock buffers of
x12 or stronger (BUFx12_ASAP7_75t_L, BUFx12f_ASAP7_75t_L, BUFx16f_ASAP7_75t_L,
BUFx24_ASAP7_75t_L) named in an explicit list. Clock wires are estimated on M5.

The SRAM clock pins are detached before the tree, because the tree builder
would otherwise give them a macro tree of their own. Joined to a leaf
afterwards, a pin 65 um from the leaf built among its capture registers would
arrive about 55 ps late with about 84 ps of slew, over the 60 ps limit. So after
the tree each SRAM hangs on the first ungated net above the leaf of its capture
registers, through as many buffers as those registers have stages below that
net, the last one beside its clock pin. The SRAM is then clocked together with
its capture registers and never through their clock gate.

The lane clusters (see Lane timing) each sit on one ``pipe_clk`` leaf. The
``hclk`` tree is small and has no target of its own beyond timing.


Threshold voltages
==================

Registers are RVT and logic RVT and LVT. The ``core_clk`` tree and its clock
gates are SLVT (see Clock trees), and the other trees LVT. Beyond that tree,
SLVT cells are used only by timing repair. All SLVT cells together are capped
at 28% of all cells, and our own script measures the share after each stage.


Verification plan
=================

The specification, the interface document and a reference model
(``tb/txs_ref_model.sv``) come before the RTL. The self-checking top-level
testbench (``tb/txs_tb.sv``) is written from the two documents. It checks each
lane's block stream against the reference model and checks all register and
port rules. It has eleven runs, selected by plusargs, which must take under
40 s together with Verilator (about 18 s at present). Each run ends with
``BENCH PASS`` or ``BENCH FAIL``. Every run passes at any core period from
1.111 ns down to 1.0 ns. A bound that comes from a time, such as the line rate
of one block every 13.2 ns or the lane's delay in ``pipe_clk`` cycles, is
stated in time, and a bound that counts core cycles, register values or
sequence numbers stays a count. Release 1.1's testbench adds a twelfth run,
``+test=unlisted``. Wherever it reads ID it expects 1.1's value, and in every
run a monitor checks that each transfer to an unlisted address ends in ERROR.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it does
   * - ``+test=workload``
     - All four ports saturated with 64-byte data packets mixed with link
       commands and with periodic and asynchronous traffic, at the nominal
       200 ns round trip and all clocks at their signed-off periods. Prints
       ``FIGURE cycles_per_block N``, the core cycles per non-idle block on the
       slowest port, over a window that starts once all ports are saturated.
       The goal is at most 11.9, and 13.22 for the 1 GHz speed grade. It
       also records the activity for power.
   * - ``+test=slow_ack``
     - Acknowledgements at a 600 ns round trip, credits at 200 ns. The rate
       must follow the table in Depth against round trip for the chosen depth,
       with nothing lost or reordered.
   * - ``+test=reset +domain=core``
     - A core reset in mid-traffic under connected far ends, AHB transfers
       during it, the first transfer after it, and the enable and retraining
       of all ports. Before that, core resets shorter than a cycle of the
       other clocks: between two ``pipe_clk`` edges with the lanes idle, each
       lane's blocks checked after it, and across AHB reads and writes of
       ACK_TIMEOUT at several phases, where ERROR must leave the register
       untouched by the access and OKAY must show it made.
   * - ``+test=reset +domain=pipe``
     - A pipe reset in mid-traffic, the lanes' first block after it, and the
       recovery of all ports.
   * - ``+test=reset +domain=hclk``
     - An AHB reset with transfers in flight, and a transfer in the first
       cycle after ``hresetn`` rises.
   * - ``+test=registers``
     - Reset values, access types, word-only accesses and ERROR responses,
       unlisted addresses (read as 0 in release 1.0, ERROR from release 1.1)
       and unaligned addresses, counter saturation and clearing, endpoint
       commands, and discards of every kind counted on the port they name.
   * - ``+test=unlisted`` (release 1.1)
     - Every word of the 4 KB window read and written, with the address phase
       started in each of four ways: during the previous data phase, in an
       ERROR's second cycle, after the previous transfer, or withdrawn in an
       ERROR's second cycle and presented again. Also IDLE and BUSY at both
       ends of every gap, unlisted and listed transfers back to back,
       unlisted transfers in the first cycles after ``hresetn`` rises,
       transfers while the core domain is in reset and at each ``hclk`` edge
       around its release (case unlisted_core_release), and ``hresetn``
       asserted during an unlisted transfer's ERROR (case
       unlisted_error_hclk_reset). Each unlisted transfer
       must end in the two-cycle ERROR, and each listed one must read or write
       as the register map says.
   * - ``+test=format``
     - Block format, CRCs and scrambler, header-only packets and link commands
       inside 1024-byte payloads, END with abort, a full header queue with
       header-only packets at both ends inserted oldest first into a payload,
       and the 217 beats of 64-beat payloads without headers that an idle
       payload buffer takes after a flush before its room bit first falls
       (252 in releases 1.0 to 1.2).
   * - ``+test=schedule``
     - Deadline and weighted round-robin order (weights 0 to 3, each first
       turn exactly weight plus one packets), order within an endpoint,
       endpoint-state updates, and two rounds of a full queue of periodic
       headers whose deadlines rise and then fall with arrival. In release 1.3
       also line rate with no idle block while a port sends 1024-byte packets
       of two endpoints at weights 3 and 0 out of their arrival order, with
       acknowledgements 20 ns after each HEADER (case out_of_order_reclaim).
   * - ``+test=link``
     - All port link states, timeouts, recovery and replay after
       REPLAY_WAIT, link commands during replays, and two-cycle falls of
       ``link_up`` during data packets, which must end them with abort before
       the SYNC block.
   * - ``+test=review``
     - One case for each row of the design review that names it.
   * - ``+test=murphi``
     - The counterexamples of the message model, one case each.

The names of the cases that cover each review finding are kept in the design
review.

Model checking
--------------

The replay rules of the hold queue and the endpoint-state pipeline are
model-checked in Murphi (``make model``, outside CI) before their RTL is
written. The message model has one port at the smallest size at which requests
collide, with channels that lose, duplicate and corrupt blocks and
acknowledgements, timeouts and retraining. A message that a state does not
expect is an error. It checks that the far end accepts each header exactly once
and in order, that nothing is freed before the far end has accepted it, and
that the port can always drain and allocate again. The pipeline model follows
``txs_ep_state`` cycle by cycle with its read and write slots and exactly the
two bypasses above, and checks each operation against a sequential reference.
The document Protocol models gives their sizes, what they leave out and their
results. The rules that had to be decided to write them are in Hold queue and
replay and Port link states above: acknowledgements in RECOVER, the timer in
REPLAY_WAIT and without credits, the credit count after a recovery, and the far
end's single advertisement per training. Each counterexample is also a
testbench case.

Other checks
------------

The flow and our own scripts check what the testbench cannot see.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - What it does
   * - ``scripts/scan_shift_sim``
     - Scan shift simulation through all 16 chains, on the routed netlist in
       ``make signoff``. It also checks that each ``pipeN_tx_clk`` stays low in
       shift.
   * - ``scripts/xcheck``
     - Four-state simulation (Icarus) of the RTL and of the synthesized
       netlist, in which no control output is unknown after reset.
   * - ``scripts/utilization.tcl``
     - Utilization at the floorplan, standard cells and macros over the core,
       the keep-out included.
   * - ``scripts/vt_share.tcl``
     - SLVT share of the standard cells after each stage.
   * - ``scripts/clock_tree_report.tcl``
     - Insertion delay and skew of ``core_clk`` and ``pipe_clk`` over all clock
       pins, macros included, after the tree and after routing.
   * - ``scripts/lane_window.tcl``
     - Each lane's data against its forwarded clock's falling edge at the
       pins, at SS and FF.
   * - ``flow/check_floorplan.tcl``
     - Utilization, outline, keep-out, macro placement and orientation, pin
       sides, routing layers and scan chains on the floorplan and placed
       databases (``make check-floorplan``).

The ``signoff`` command, configured in ``signoff/``, checks everything else.
The block is one flat level with no hierarchy, so timing across a hierarchy
does not apply.


1 GHz speed grade
=================

Release 1.2 is the block for SoCs that run the USB subsystem at 1 GHz. Its
function is that of release 1.1 (ID 0x7458_0101, ``HOLD_DEPTH`` 4), and it is
laid out again from the same RTL with ``core_clk`` at 1.0 ns. It must take
release 1.0's place in a chip with no change to the chip's floorplan, routing
or clock tree. The RTL and the testbench are frozen for this work, so the grade
is reached by synthesis, placement, sizing and threshold voltage alone. A path
that cannot close without a pipeline change is reported with its cause and
left to a later release. The grade is a flow variant of its own (``grade/``,
built in ``build/grade``), and its sign-off configuration is
``signoff/txs_1ghz.toml``.

Clocks and budgets
------------------

Only the core clock changes. Every figure in the functional constraints that
follows from the core period is computed from it, so the grade's constraints
differ from release 1.0's in exactly these figures and nowhere else.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Rule
     - 1.111 ns
     - 1.0 ns
   * - ``core_clk`` setup uncertainty
     - 3% of the period
     - 33.3 ps
     - 30 ps
   * - West edge (``dma_wr_``, ``pe_req_``), in and out
     - 45%, rounded up to 5 ps
     - 500 ps
     - 450 ps
   * - North edge (``rx_``), in
     - 40%, rounded up to 5 ps
     - 445 ps
     - 400 ps
   * - ``link_up``, ``link_recover_req``
     - 50%
     - 555.5 ps
     - 500 ps
   * - ``scan_in`` and ``scan_out`` of chains 0 to 12 in ``func``
     - 50%
     - 555.5 ps
     - 500 ps
   * - Crossings between ``core_clk`` and ``pipe_clk`` or ``hclk``
     - the faster period
     - 1.111 ns
     - 1.0 ns
   * - ``core_rst_n`` to its synchronizer
     - one period
     - 1.111 ns
     - 1.0 ns

Hold uncertainty stays at 10 ps. ``pipe_clk``, the forwarded clocks and
``hclk`` keep their periods and everything that follows from them: the AHB
budgets of 1.0 ns, the PHY status inputs' 1.6 ns, the scan chains of
``pipe_clk`` and ``hclk``, the lane outputs' 1.35 ns of setup and hold at the
pins, and the shift mode, whose constraints do not depend on the core period.

Times at 1.0 ns
---------------

The block counts time in core cycles, so every time that is a number of core
cycles is 10% shorter in the grade. The ID does not change, so software must
take the core clock's frequency from the chip and convert these times with
it. The interface document gives the register times at both periods (section
Registers, Core clock and times). The derivations above use these figures:

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Figure
     - Core cycles
     - 1.111 ns
     - 1.0 ns
   * - Line rate, one 132-bit block every 13.2 ns
     - 
     - 11.88 cycles
     - 13.2 cycles
   * - ``bench_cycles_per_block`` goal
     - 
     - at most 11.9
     - at most 13.22
   * - Schedule tick
     - 64
     - 71.1 ns
     - 64.0 ns
   * - ACK_TIMEOUT at reset
     - 3000
     - 3.33 us
     - 3.00 us
   * - Header path, input register to block register, without contention
     - 6
     - 6.7 ns
     - 6.0 ns
   * - Lane FIFO refill loop (3 core, 1 core and 3 pipe cycles)
     - 
     - 14.0 ns
     - 13.6 ns
   * - Its margin to the 25.6 ns the gearbox allows
     - 
     - 11.6 ns
     - 12.0 ns
   * - Endpoint command, longest
     - 16
     - 17.8 ns
     - 16.0 ns
   * - Cycles per block at a 600 ns round trip, ``HOLD_DEPTH`` 4
     - 650 / (24 x period)
     - 24.38
     - 27.08

Times that are set outside the core clock do not change: the line rate, the
200 ns nominal round trip, the hold queue's depth rule (D x 79.2 ns against
RT + 50 ns, so the share of line rate in Depth against round trip is the same),
and the lane window at the pins. A port at line rate gives 13.2 core cycles per
block at 1.0 ns, which the grade's goal allows with the same 0.17% as 11.9
allows 11.88.

Outline, pins and supply
------------------------

The grade keeps release 1.0's die (298.08 x 187.92 um) and core (293.76 x
183.60 um), its pins in the same places and order, and its M8 and M9 straps
with the same supply points. The outline is no longer computed from the
netlist, since that could move it: the flow gives the floorplan release 1.0's
core size. Sign-off holds the die's and the core's widths and heights to
release 1.0's within 10 nm, and compares the ports, pins, pin order, outline
and the M8 and M9 wiring with release 1.0's final database.

Clock trees
-----------

A chip balances its own clock tree to the block's insertion delay. A tree of
343 ps would pass the 350 ps limit, yet it would shift every register 40 ps
against the neighbours and take that much of their hold and of their 450 ps
budget. The grade's ``core_clk`` and ``pipe_clk`` insertion delays must
therefore lie within 15 ps of release 1.0's, at SS and at FF, besides the
350 ps and 80 ps limits. Release 1.0's figures, from ``scripts/
clock_tree_report.tcl`` on route-9's final database:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``core_clk``
     - 303.4 ps
     - 215.5 ps
   * - ``pipe_clk``
     - 250.2 ps
     - 158.8 ps

The grade's ``core_clk`` tree is built by release 1.0's own step and meets
this on the grade's placement (310.9 and 214.3 ps in run grade-3). The tree
builder's ``pipe_clk`` tree did not: on the grade's placement it strung 22 of
lane 1's flops along the pins on one leaf fed by a long wire, and it puts each
driver of leaves at a branch point of its own rather than among its leaves
(271.4 and 178.2 ps, run grade-1). The grade therefore rebuilds part of that
tree after the tree builder (``grade/lane_tree.tcl``):

- each lane's 36 launch flops get two leaves of 18, each driver at the middle
  of its flops beside the lane's pins, so that every lane has the same short
  last stage; release 1.0's lane leaves hold 10 to 29 loads;
- a driver of more than 14 leaves, release 1.0's largest, is split in two by
  position, both parts driven from the same net;
- every driver of ``pipe_clk`` leaves stands at the middle of the box of what
  it drives, which puts the drivers of the lane leaves 22 to 25 um above the
  south edge.

With it the grade's ``pipe_clk`` tree reads 256.0 ps at SS and 163.8 ps at FF,
5.8 and 5.0 ps over release 1.0's (run grade-3). A tree is judged before it is
routed at global routing, where the grade's ``pipe_clk`` figure read 38.9 to
43.0 ps over the routed one at SS and 24.5 to 26.9 ps at FF in runs grade-1 to
grade-3 (``make grade-tree-estimate``).

Power
-----

The SRAMs' power scales with the clock: 5.6 mW for each 256x128 macro and
2.3 mW for each 128x64 macro, from 5.0 and 2.0 mW and rounded up. Static IR
drop stays at most 3% per rail.

The grade's grid is release 1.0's except for the vias between the M1 and M2
rails. pdngen fills each rail overlap with a cut every 36 nm, 4.0 million cuts
in all, and the detailed router copies every cut near a route box into that
box's DRC engine, which it keeps until its batch of boxes ends. That is why
release 1.0's router needs about 45 GB. The grade sets ``TXS_RAIL_VIA_PITCH``
to 1.08 um, which spaces the cuts along the rails and leaves 134,120. Between
two cuts the M1 rail (70 ohm/um) carries a cell's current alone. A spread load
of 9.4 uA/um, the 99th percentile of release 1.0's rails, then loses 0.1 mV,
and the worst point load, two abutting BUFx24 clock buffers drawing 100 uA,
loses 1.9 mV. On release 1.0's layout with the grade's SRAM figures the worst
drop went from 2.10% to 2.24% of the supply, and the router's growth per route
box fell from 38.0 to 22.5 MB. On 14 threads its whole first pass peaked at
31.0 GB, against 42.4 GB with release 1.0's grid, with as many violations left
after the pass (run grid-1). The M2 rails stay, so no M2 track is freed. On
the grade's own layout the router peaked at 33.2 GB over its whole run, and
sign-off read 2.47% on VDD and 2.24% on VSS (run grade-1; 33.4 GB and 2.47% in
run grade-3).


Release 1.3
===========

Release 1.3 is the grade's function with four faults repaired: the SYNC block
waits for the END block of a payload in progress (section Block order), a core
reset of any length reaches the pipe and ``hclk`` domains (section Resets),
each payload buffer frees a payload's pages as soon as it is released (section
Payload buffers), and the header room bit follows the header queue alone
(section Header room). It runs ``core_clk`` at 1.0 ns with the grade's constraints
and takes release 1.0's place in a chip in the same way as the grade.

Its netlist is larger: 106,738 cells, 27,792 flops and 28,018.6 um2 by
yosys's count (run repair-4), against the grade's 96,679 cells. The page
tables, their registered picks, the first pages kept per payload and per
header and the lanes' own reset synchronizers make the difference. In release
1.0's outline that is 56.2% utilization at the floorplan, above the 53% that
the outline was sized for.

Its flow is the grade's with three steps of its own. The ``core_clk`` tree
step splits a driver of the two levels above the taps whose loads span more
than 120 um, since one such driver left the tree 25 ps late (run repair-2). It
then moves each driver of levels 3 and up halfway from the centre of its loads
towards the driver that feeds it. A group at those levels spans a quarter of
the die, and at the centre of its loads a level-4 driver in the north-east
clocked the entry gates of port 2's header queue, which lie near the middle of
the die, from 106 um away and back. Release 1.3's tree read 398.7 ps at SS
after global routing that way and 341.7 ps with the drivers moved (runs
repair-4 and repair-5). The trunk repeaters, which release 1.0's step places
every 120 um towards the top driver's first place, are then spaced again for
its new place. A BUFx2_ASAP7_75t_SL right after the ``pipe_clk`` port adds
about 11 ps at SS and 7 ps at FF to every ``pipe_clk`` sink. The lane windows
do not move, because each lane's data and forwarded clock are both behind it.
The routed trees of run repair-5, with three such buffers and the old trunk,
are still over design review row G2 (section 1 GHz speed grade above):
``core_clk`` by 20.1 ps at SS and 20.7 ps at FF with 90.4 ps of skew, and
``pipe_clk`` by 26.3 ps at SS. They came out only about 18 ps under their
figures after global routing, against about 40 ps for the grade's trees, whose
long clock wires global routing's estimate overstates more. Before global
placement each lane's FIFO and gearbox cells are put in rows at 70% fill in a
block 36 um wide above the lane's data pins, from 20 um up (lane 3's above the
keep-out), and held there while the rest is placed. Detailed placement may
then move them. The FIFO is written 132 bits wide from its builder, and the
placer once drew lane 0's up beside the builder, 80 um from its pins, where
its ``pipe_clk`` branch put the tree 81 ps late (run repair-3). Placement
regions kept the lanes at their pins too, but the placer kept every other cell
out of each region, and the wire grew by 27% (run repair-4).
