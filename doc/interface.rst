=============
txs interface
=============

``txs`` is the transmit packet scheduler of a four-port USB 3.2 Gen 2 host
controller. On its west edge it takes payload beats from the DMA engine and
headers and link commands from the protocol engine. On its north edge it takes
acknowledgements and credits from the receive side, and software reaches its
registers through an AHB-Lite slave. On its south edge it sends scrambled
128b/132b blocks to four PIPE transmit lanes, one per root port. This document
gives everything that is seen at the ports and registers. How the block does it
is in the specification.

The block has one parameter, ``HOLD_DEPTH``, the number of headers each port
keeps until they are acknowledged (4 in this block, legal 4 to 8). It changes
nothing at the ports except how many headers a port can have in flight.


Ports
=====

Budgets are the delays outside the block, given against the port's clock. Each
input is driven by a BUFx2_ASAP7_75t_R. Each output drives 5 fF, and the lane
outputs drive 10 fF. The budgets on ``core_clk`` are given at 1.111 ns. In the
1 GHz speed grade and release 1.3 they follow the period: 450 ps on the west
edge (45%), 400 ps on ``rx_`` (40%), and 500 ps on ``link_up``,
``link_recover_req`` and the ``core_clk`` scan ports (50%).

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.111 ns (900 MHz), or 1.0 ns (1 GHz) in releases 1.2 and 1.3.
   * - ``pipe_clk``
     - in
     - 1
     -
     -
     - Lane clock from the PHY's PLL, 3.2 ns (312.5 MHz).
   * - ``hclk``
     - in
     - 1
     -
     -
     - AHB clock, 2.0 ns (500 MHz).
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the core domain, active low, asserted asynchronously.
   * - ``pipe_rst_n``
     - in
     - 1
     - async
     -
     - Reset of the pipe domain, active low, asserted asynchronously.
   * - ``hresetn``
     - in
     - 1
     - async
     -
     - Reset of the AHB domain, active low, asserted asynchronously.
   * - ``scan_en``
     - in
     - 1
     - shift
     - 30% of the shift period
     - Scan enable. 0 in the functional mode, 1 in shift.
   * - ``scan_mode``
     - in
     - 1
     - shift
     - 30% of the shift period
     - Scan mode. 0 in the functional mode, 1 in shift.
   * - ``scan_in``
     - in
     - 16
     - shift
     - 30% of the shift period
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - shift
     - 30% of the shift period
     - Scan chain outputs, one per chain. In the functional mode each follows
       the last flop of its chain and has no meaning.

The three clocks are asynchronous to each other. Any reset may be asserted and
released at any time, alone or with the others.

DMA write (west)
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``dma_wr_valid``
     - in
     - 1
     - core
     - 500 ps
     - Beat valid.
   * - ``dma_wr_ready``
     - out
     - 1
     - core
     - 500 ps
     - Registered. Low while the core domain is in reset, and low one cycle in
       every eight.
   * - ``dma_wr_data``
     - in
     - 128
     - core
     - 500 ps
     - Payload beat, 16 bytes.
   * - ``dma_wr_port``
     - in
     - 2
     - core
     - 500 ps
     - Destination port.
   * - ``dma_wr_class``
     - in
     - 1
     - core
     - 500 ps
     - 0 asynchronous (bulk and control), 1 periodic (isochronous and
       interrupt).
   * - ``dma_wr_last``
     - in
     - 1
     - core
     - 500 ps
     - Last beat of a packet's payload. It ends the payload in its buffer
       (release 1.3), and DISCARD_COUNT counts it for a disabled port.
   * - ``dma_wr_room``
     - out
     - 8
     - core
     - 500 ps
     - Registered. One bit per payload buffer, bit ``port*2 + class``.

Protocol requests (west)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``pe_req_valid``
     - in
     - 1
     - core
     - 500 ps
     - Request valid.
   * - ``pe_req_ready``
     - out
     - 1
     - core
     - 500 ps
     - Registered. Low only while the core domain is in reset.
   * - ``pe_req_data``
     - in
     - 128
     - core
     - 500 ps
     - Link command word in [15:0] (kind 0), or header in [95:0] (kinds 1 and
       2). Other bits are ignored.
   * - ``pe_req_port``
     - in
     - 2
     - core
     - 500 ps
     - Destination port.
   * - ``pe_req_kind``
     - in
     - 2
     - core
     - 500 ps
     - 0 link command, 1 header-only packet, 2 data packet header, 3 reserved
       (accepted, discarded and counted as a protocol error).
   * - ``pe_req_endpoint``
     - in
     - 7
     - core
     - 500 ps
     - Endpoint of a data packet header.
   * - ``pe_req_class``
     - in
     - 1
     - core
     - 500 ps
     - Class of a data packet header, which selects its payload buffer.
   * - ``pe_req_header_room``
     - out
     - 4
     - core
     - 500 ps
     - Registered. One bit per port, room in its header queue.
   * - ``pe_req_command_room``
     - out
     - 4
     - core
     - 500 ps
     - Registered. One bit per port, room in its link-command queue.

Receive side and link state machine (north)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rx_ack_valid``
     - in
     - 1
     - core
     - 445 ps
     - One acknowledgement in this cycle.
   * - ``rx_ack_port``
     - in
     - 2
     - core
     - 445 ps
     - Port the acknowledgement is for.
   * - ``rx_ack_good``
     - in
     - 1
     - core
     - 445 ps
     - 1 for a good acknowledgement (LGOOD_n), 0 for a bad one (LBAD).
   * - ``rx_ack_seq``
     - in
     - 4
     - core
     - 445 ps
     - Sequence number of a good acknowledgement. Ignored for a bad one.
   * - ``rx_credit_valid``
     - in
     - 1
     - core
     - 445 ps
     - One credit returned in this cycle.
   * - ``rx_credit_port``
     - in
     - 2
     - core
     - 445 ps
     - Port the credit is for.
   * - ``link_up``
     - in
     - 4
     - core
     - 50% of the period
     - One bit per port, from the link state machine outside the block. High
       while the link is trained and in U0.
   * - ``link_recover_req``
     - out
     - 4
     - core
     - 50% of the period
     - Registered. One bit per port, asks the link state machine to retrain
       the link.

AHB-Lite slave (north)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - 1.0 ns
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - 1.0 ns
     - Byte address. Bits [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - 1.0 ns
     - Transfer type. NONSEQ and SEQ are transfers, IDLE and BUSY are not.
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1.0 ns
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - 1.0 ns
     - Transfer size. Only 2 (word) is accepted.
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - 1.0 ns
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - 1.0 ns
     - Bus ready, qualifies the address phase.
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - 1.0 ns
     - Read data.
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 1.0 ns
     - Low during wait states.
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1.0 ns
     - 0 OKAY, 1 ERROR.

PIPE transmit lanes (south), N = 0 to 3
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 16 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``pipeN_tx_data``
     - out
     - 32
     - txclkN
     - 1.35 ns setup and hold
     - One word of a block's payload.
   * - ``pipeN_tx_sync_header``
     - out
     - 4
     - txclkN
     - 1.35 ns setup and hold
     - Sync header, meaningful with the first word of a block.
   * - ``pipeN_tx_data_valid``
     - out
     - 1
     - txclkN
     - 1.35 ns setup and hold
     - Low one cycle in 33.
   * - ``pipeN_tx_start_block``
     - out
     - 1
     - txclkN
     - 1.35 ns setup and hold
     - High with the first word of a block.
   * - ``pipeN_tx_clk``
     - out
     - 1
     -
     -
     - Forwarded clock (``txclkN``), ``pipe_clk`` through the lane's clock
       gate.
   * - ``pipeN_phy_status``
     - in
     - 4
     - pipe
     - 1.6 ns
     - PHY status, readable in LANE_STATUS.

The lane outputs are launched on the falling edge of ``pipe_clk``, so they
switch near the falling edge of ``pipeN_tx_clk``. The PHY samples them on the
rising edge of ``pipeN_tx_clk``, and the budget is the setup and hold time that
the PHY needs at the pins. The specification, section Lane timing, derives the
window that this leaves for the block.


Transfers on the west edge
==========================

Valid and ready
---------------

A beat or request is transferred at a rising edge of ``core_clk`` at which its
valid and ready are both high. Data and tags are taken only with a transfer.
Valid may rise or fall at any edge, and the block places no other condition on
it.

``pe_req_ready`` is low only while the core domain is in reset.
``dma_wr_ready`` is also low in exactly one cycle of every eight consecutive
cycles, from a free-running counter, so that the payload SRAMs' write buffers
can drain (see the specification, section Payload buffers). Neither ready ever
falls because a queue or buffer is full. Flow control is per destination and
uses the room bits.

Room bits
---------

Each queue and payload buffer has a registered room bit.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Destination
     - Room bit
     - Capacity
     - Taken by
   * - Link-command queue of port p
     - ``pe_req_command_room[p]``
     - 8 requests
     - kind 0
   * - Header queue of port p
     - ``pe_req_header_room[p]``
     - 8 requests
     - kinds 1 and 2
   * - Payload buffer of port p, class c
     - ``dma_wr_room[p*2+c]``
     - 32 pages of 8 beats
     - beats

A room bit is computed at every edge as::

   room <= (free >= 5)
   free  = capacity - (held + in_flight)

where *held* counts the entries in the queue, and *in_flight* the requests for
it in the block's input stages after the edge, including one accepted at that
edge.

A payload buffer keeps each payload in whole pages, since it frees each payload
by itself, in whatever order the packets leave. A payload of k beats takes k/8
pages rounded up. Its bit is computed at every edge as::

   room <= (free >= need + accepted)
   need  = 4 while the payload in progress has room in its page, else 5

where *free* counts the pages not in use after the edge, the page of each beat
accepted before the edge included, and *accepted* is 1 when a beat was accepted
at that edge. Each of 5 more beats may then start a payload of its own and
still find a page. A payload's pages are freed only after its data packet
header has been acknowledged and its payload has been sent in full. For
example, after four 64-beat payloads start on an empty buffer, without their
headers, the bit first falls after 217 beats. In releases 1.0 to 1.2 the
capacity is 256 beats, *held* counts the beats accepted and not yet freed, a
packet's beats are freed only after those of every older packet of its
(port, class), and the same example gives 252 beats.

The header room bit follows the header queue alone, whatever the order in which
the port's packets are sent and acknowledged. In releases 1.0 to 1.2 it also
guards two descriptor rings of 32 data packet headers per class, held from
their arrival until they have been released with every older one of their
class, and is low while either ring had fewer than 6 free places at the
previous edge.

The engine may transfer to a destination at any edge at which it finds its room
bit high. Once it finds the bit low at an edge, it may make at most 4 more
transfers there, counting one made at that same edge, until it finds the bit
high again. "Finds" means the value driven by the block in the cycle before the
edge. The bit can only fall at an edge after which at least 4 places remain,
because it was high at the edge before and at most one transfer is made per
edge. The 4 extra transfers therefore always fit. Kind 3 requests need no room.

For example, an engine sends a burst of headers to port 1 while port 1 waits
for credits, so nothing leaves the queue. The room bit was high, and after the
transfer at edge 4 the queue and input stages hold 4 requests, so the bit is
low after edge 4 (free = 4). The engine finds it low at edge 5 and makes its 4
extra transfers at edges 5 to 8. The queue then holds 8 and the engine waits.

An engine that breaks this rule overflows the queue or buffer. The block does
not detect it.

Pairing payloads with headers
-----------------------------

A data packet header (kind 2) is paired with its payload by arrival order
within its (port, class). The n-th data packet header of a (port, class) owns
the next ``header[31:16] / 16`` beats delivered for that (port, class), after
the beats owned by the headers before it. ``pe_req_class`` gives the header's
class and ``dma_wr_class`` the beat's class. A payload may be delivered before
its header, after it, or around it, and beats of different destinations may be
interleaved. The block ends a payload's pages at the beat with ``dma_wr_last``
set, so the engine must set it on exactly the last beat of each payload. A
flag that is missing or early is not detected: the payloads that follow take
the wrong pages, and a header whose payload never ends stays in its queue. In
releases 1.0 to 1.2 the flag plays no part in the pairing.

The engine must give each data packet header a length ``header[31:16]`` that
is a multiple of 16 from 16 to 1024 bytes (1 to 64 beats), and deliver exactly
that many beats. The block does not check the length.

Disabled ports
--------------

A request of any kind for a port whose PORT_ENABLE bit is 0 is accepted,
discarded and counted once in that port's DISCARD_COUNT. A beat for such a port
is accepted and discarded, and DISCARD_COUNT counts one for each such beat with
``dma_wr_last`` high. The room bits of a disabled port stay high, so the engines
can drain into it.

When software clears a port's enable, the port is flushed. Its link-command
queue, header queue, pending slot, hold queue and payload buffer pages are
emptied. A payload in progress on the lane is ended at the
next block boundary by an END block with abort set, and from then on the lane
sends only idle blocks. Setting the enable again starts the link handshake (see
Link handshake) and is subject to the rule in Enabling a port.


Lane output
===========

Each lane sends one 132-bit block every 33/8 cycles of ``pipe_clk`` (13.2 ns).
The lane counts ``pipe_clk`` cycles from 0 to 32 and repeats. Block j (0 to 7)
takes cycles 4j to 4j+3 and cycle 32 is empty.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 32

   * - Cycle
     - ``tx_data``
     - ``tx_start_block``
     - ``tx_data_valid``
     - ``tx_sync_header``
   * - 4j
     - payload[31:0]
     - 1
     - 1
     - block j's sync header
   * - 4j+1
     - payload[63:32]
     - 0
     - 1
     - no meaning
   * - 4j+2
     - payload[95:64]
     - 0
     - 1
     - no meaning
   * - 4j+3
     - payload[127:96]
     - 0
     - 1
     - no meaning
   * - 32
     - no meaning
     - 0
     - 0
     - no meaning

The payload here is the block's payload after scrambling, with bit 0 of each
word on ``tx_data[0]``. The outputs change at the falling edge of ``pipe_clk``.
The count starts at 0 in the first cycle after the pipe domain leaves reset
(see Resets).

The lane never runs dry in operation. If its FIFO is ever empty at the start of
a block, the lane sends an idle data block scrambled by a local LFSR of its own
instead, and UNDERRUN_COUNT may count it (see Counters). The local LFSR follows
the scrambler definition below, starts from the seed when the pipe domain leaves
reset, and advances 128 steps for every block it fills. Its blocks are not in
step with the far end's descrambler. They are sent only around a reset, when the
port is retrained before it carries traffic again.


Block format
============

A block is a 4-bit sync header and a 128-bit payload.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Sync header
     - Block
     - Payload
   * - 4'b0011
     - data block
     - a payload beat, or all zeros for a logical idle block, then scrambled
   * - 4'b1100
     - control block
     - a control word and a body, then scrambled (except SYNC)

Control blocks
--------------

Bits [127:112] of a control block's payload are its control word, before
scrambling, and bits [111:0] its body.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Payload bits
     - Control word bits
     - Content
   * - [127:123]
     - CW[15:11]
     - CRC-5 over CW[10:0]
   * - [122:120]
     - CW[10:8]
     - block type
   * - [119:112]
     - CW[7:0]
     - field

.. list-table::
   :header-rows: 1
   :widths: 8 16 18 58

   * - Type
     - Name
     - Field
     - Body [111:0]
   * - 1
     - HEADER
     - {4'b0, seq[3:0]}
     - [95:0] header, [111:96] CRC-16 of the header
   * - 2
     - LINK_COMMAND
     - 8'h00
     - [15:0] link command word, [31:16] the same word again, [111:32] zero
   * - 3
     - END
     - {7'b0, abort}
     - [31:0] CRC-32 of the payload, bit-inverted if abort is set, [111:32]
       zero
   * - 4
     - RETRY
     - 8'h00
     - zero
   * - 5
     - SYNC
     - 8'h00
     - {14{8'hA5}}

Types 0, 6 and 7 are never sent. Header-only packets and data packet headers
are both sent as HEADER blocks. The CRC-32 of an aborted payload covers the
beats sent before the END block.

Packets on the lane
-------------------

A header-only packet is one HEADER block. A link command is one LINK_COMMAND
block. A data packet is its HEADER block, then its payload beats as data blocks
in order, then its END block. Header-only packets and link commands may be
inserted between any two blocks of a data packet, including between the HEADER
block and the first beat. Nothing else is ever inserted into a data packet.
Idle blocks are sent only outside data packets, except after a pipe reset (see
Resets), so the lane waits for a late beat rather than fill the gap.

CRCs
----

Each CRC is defined bit-serially. The data bits enter one at a time, bit 0 of
the data first, into a shift register that shifts towards its most significant
bit. For a CRC of width w with polynomial P and initial value I, starting with
crc = I, every data bit d does::

   crc <= {crc[w-2:0], 1'b0} ^ ((crc[w-1] ^ d) ? P : 0)

and the result is ~crc after the last bit.

.. list-table::
   :header-rows: 1
   :widths: 14 34 18 16 18

   * - CRC
     - Data, first bit first
     - Polynomial
     - Initial value
     - Where
   * - CRC-16
     - header[0] to header[95]
     - 16'h8005
     - 16'hFFFF
     - HEADER body [111:96]
   * - CRC-32
     - beat 0 bits 0 to 127, then beat 1, and so on
     - 32'h04C11DB7
     - 32'hFFFFFFFF
     - END body [31:0]
   * - CRC-5
     - CW[0] to CW[10]
     - 5'h05
     - 5'h1F
     - CW[15:11]

Scrambler
---------

Each port has a scrambler, a 23-bit LFSR s[22:0] with the seed 23'h1DBFBC. One
keystream bit is k = s[22], after which::

   s <= {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}

Each block is scrambled by XORing its 128 payload bits with the next 128
keystream bits, payload bit 0 with the first, and advances the LFSR by 128
steps. The one exception is SYNC. A SYNC block is sent unscrambled, does not
advance the LFSR, and resets it to the seed for the block after it. Sync
headers are never scrambled. The scrambler starts from the seed when the core
domain leaves reset.

Examples
--------

These values follow from the definitions above and can check a model.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Value
   * - SYNC block payload, as sent
     - 128'hCD00_A5A5_A5A5_A5A5_A5A5_A5A5_A5A5_A5A5
   * - Control words (CW[15:0]) of HEADER with seq 0 and 3
     - 16'hE100, 16'hF103
   * - Control words of LINK_COMMAND, RETRY and SYNC
     - 16'h1200, 16'h6C00, 16'hCD00
   * - Control words of END, abort clear and set
     - 16'hB300, 16'h4B01
   * - CRC-16 of an all-zero header
     - 16'hD9BF
   * - CRC-16 of a header that is zero except for header[31:16] = 64
     - 16'h9994
   * - CRC-32 of one all-zero beat
     - 32'hAAD2DD37
   * - Idle block right after a SYNC, words in the order sent
     - 32'h2E1EFEDC, 32'h7518AC71, 32'h1D85EED5, 32'hED4E71E5
   * - Keystream for the second block after a SYNC, payload[127:0]
     - 128'h5944D40A_86BDED6D_8D768306_6954E777

So a HEADER block with seq 3 and the 64-byte header above has the payload
128'hF103_9994_0000_0000_0000_0000_0040_0000 before scrambling.


Acknowledgements and credits
============================

The receive side reports at most one acknowledgement and one credit per core
cycle, each for the port it names. The ``rx_`` inputs are registered per port
at the block's edge, so each takes effect one core cycle after the pins. A good
acknowledgement carries the sequence number of a header that the far end
received, and acknowledges that header and all before it. A bad acknowledgement
asks for a replay. A credit tells the port that the far end has freed one
receive header buffer. The specification, section Hold queue and replay, gives
how acknowledgements and credits are applied in each port state, what is
replayed, and the timeout. A payload ended by an END block with abort after the
far end received its header is not sent again. As in USB 3.2, the protocol
layer retries the transaction.

The hold queue cannot tell a repeated credit from a new one, so the receive
side must deliver each credit exactly once. It must also drop the
acknowledgements and credits of a link that goes down, so that none of them
reaches the block after ``link_up`` rises again.


Link handshake
==============

The block does not train links. It asks the link state machine outside the
block to retrain a link with ``link_recover_req`` and watches ``link_up``. The
port states and what the lane sends in each are in the specification, section
Port link states.

``link_up`` is registered at the block's edge, so a port sees it one core cycle
after the pin, and the times below include that cycle.
``link_recover_req[p]`` rises when port p enters TRAIN (its enable has been set)
or RECOVER (a timeout, a fall of ``link_up`` or a pipe domain reset). It stays
high until ``link_up[p]`` has been low for at least one core cycle and has risen
again, and falls within 2 core cycles after that rise. A low of ``link_up``
that sent the port to RECOVER counts, even if it ended before the request rose.
The retraining that answers that rise then takes the port through RECOVER once
more. The link state machine
must answer each rise of ``link_recover_req`` with one retraining, taking
``link_up`` low for at least one core cycle and high again once the link is back
in U0. If ``link_up`` is already low when the request rises, the retraining
under way answers it.

After each retraining the port sends a SYNC block, so both scramblers restart
from the seed. Once the far end has received the first SYNC block of a training,
it must advertise the sequence number of the last header it received as a good
acknowledgement and return one credit for each free receive header buffer, once
per training. The port ignores both until its SYNC block has been sent. After a
link reset the far end has received nothing, and its last number is 15.

A far end that has sent a bad acknowledgement discards headers until it
receives a RETRY block, also across a retraining. So when the first
acknowledgement after the SYNC block leaves headers to replay, the port sends a
RETRY block before the replay, whether the acknowledgement is good or bad.

After a retraining asked for in TRAIN, the far end must expect sequence number
0, as after a link reset. After one asked for in RECOVER, it must keep its
sequence numbers. ``link_recover_req`` does not tell the two apart, so software
resets the link through the link state machine before it sets a port's enable,
and the retraining in TRAIN then finds the far end already starting from 0
(see Enabling a port).


Registers
=========

All registers are in the core domain and are reached through the AHB-Lite
slave. Addresses are byte offsets in the 4 KB window.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 12 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7458_0101 from release 1.1, 0x7458_0100 in release 1.0
     - [31:0] identification
   * - 0x004
     - PORT_ENABLE
     - RW
     - 0x0
     - [3:0] port enables
   * - 0x008
     - ACK_TIMEOUT
     - RW
     - 3000
     - [15:0] acknowledgement timeout in core cycles. It must exceed the
       round trip from a header, or from the SYNC block, to its
       acknowledgement.
   * - 0x00C
     - LANE_CLOCK_ENABLE
     - RW
     - 0xF
     - [3:0] forwarded clock enables, one per lane
   * - 0x010
     - PORT_STATUS
     - RO
     - see below
     - [3:0] port in UP, [7:4] ``link_recover_req``, [11:8] replay running,
       [15:12] ``link_up``
   * - 0x014
     - LANE_STATUS
     - RO
     - see below
     - [4N+3:4N] ``pipeN_phy_status``, synchronized into the core domain
   * - 0x018
     - SCHEDULE_TIME
     - RO
     - 0x0
     - [15:0] schedule time, one tick every 64 core cycles
   * - 0x020 + 4p
     - BAD_ACK_COUNT p
     - R, write clears
     - 0x0
     - [15:0] bad acknowledgements
   * - 0x030 + 4p
     - TIMEOUT_COUNT p
     - R, write clears
     - 0x0
     - [15:0] timeouts (acknowledgement, credit or REPLAY_WAIT)
   * - 0x040 + 4p
     - PROTOCOL_ERROR_COUNT p
     - R, write clears
     - 0x0
     - [15:0] out-of-window acknowledgements, reserved kinds, endpoint
       mismatches
   * - 0x050 + 4p
     - DISCARD_COUNT p
     - R, write clears
     - 0x0
     - [15:0] requests and packets discarded for a disabled port
   * - 0x060 + 4p
     - UNDERRUN_COUNT p
     - R, write clears
     - 0x0
     - [15:0] blocks that lane p found missing in its FIFO
   * - 0x080
     - EP_SELECT
     - RW
     - 0x0
     - [6:0] endpoint for EP_COMMAND
   * - 0x084
     - EP_COMMAND
     - W, [8] RO
     - 0x0
     - [0] write 1 to read the endpoint, [1] write 1 to write it, [8] busy
   * - 0x088
     - EP_PROGRESS_LO
     - RW
     - 0x0
     - progress word [31:0], bits [15:9] read 0
   * - 0x08C
     - EP_PROGRESS_HI
     - RW
     - 0x0
     - progress word [63:32]
   * - 0x090
     - EP_SCHEDULE_LO
     - RW
     - 0x0
     - schedule word [31:0]
   * - 0x094
     - EP_SCHEDULE_HI
     - RW
     - 0x0
     - schedule word [63:32]
   * - 0x100 + 4k
     - WEIGHT k
     - RW
     - 0x0
     - weights of endpoints 8k to 8k+7, endpoint 8k+i in [4i+3:4i], k = 0 to
       15

Bits not listed read 0 and ignore writes. Writes to RO registers are ignored
with an OKAY response. PORT_STATUS and LANE_STATUS show the current state
(after a core reset, all ports are DOWN and ``link_up`` and the PHY status read
as they are at the pins). PORT_STATUS bit 8+p is high from a bad
acknowledgement, or from the first acknowledgement in REPLAY_WAIT that leaves
headers to replay, until the replay has sent the newest held header (or only
its RETRY block, if nothing is held), or until the port leaves UP.

Listed addresses
----------------

The slave decodes byte address bits [11:2], so every 32-bit word of the 4 KB
window is either listed in the table above or lies in a gap.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Word addresses
     - Listed
     - Registers
   * - 0x000 to 0x018
     - yes
     - ID to SCHEDULE_TIME
   * - 0x01C
     - no
     -
   * - 0x020 to 0x06C
     - yes
     - the five counters of ports 0 to 3
   * - 0x070 to 0x07C
     - no
     -
   * - 0x080 to 0x094
     - yes
     - EP_SELECT to EP_SCHEDULE_HI
   * - 0x098 to 0x0FC
     - no
     -
   * - 0x100 to 0x13C
     - yes
     - WEIGHT 0 to 15
   * - 0x140 to 0xFFC
     - no
     -

We call a transfer to a word in a gap unlisted. From release 1.1 an unlisted
transfer gets the ERROR response and has no effect, just as a transfer of the
wrong size does (see AHB behaviour). In release 1.0 an unlisted read returns 0
and an unlisted write is ignored, both with OKAY. Software that must run on
both releases can tell them apart by ID.

Counters
--------

The five counters of each port count events of that port, saturate at
16'hFFFF, and are cleared by a write of any value. An event in the same cycle as
the clearing write may be lost or counted. PROTOCOL_ERROR_COUNT counts a good
acknowledgement outside the window (see the specification, section Hold queue
and replay), a request of kind 3 for an enabled port, and a data packet header
whose endpoint is configured for another port or class.

UNDERRUN_COUNT counts block starts at which lane p found its FIFO empty while
both domains were out of reset, once the FIFO has delivered its first block
after the last reset. It is carried from the pipe domain through a toggle and a
synchronizer, so a reset of either domain may add at most one count. It should
read 0 in operation.

Endpoint state
--------------

The block keeps two 64-bit words for each of the 128 endpoints. Software
reaches them through EP_SELECT, EP_COMMAND and the four EP data registers. A
write of 1 to EP_COMMAND bit 0 reads both words of the endpoint in EP_SELECT
into the EP data registers. A write of 1 to bit 1 writes both EP data registers
to that endpoint. A write with both bits set, or while busy, is ignored. Busy
(bit 8) is high from the command write until the command has completed, which
takes at most 16 core cycles once the command reaches the core domain. Software
must not write EP_SELECT or the EP data registers while busy.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Word
     - Bits
     - Meaning
   * - progress
     - [1:0]
     - port of the endpoint
   * - progress
     - [2]
     - class of the endpoint
   * - progress
     - [3]
     - configured. When set, a data packet header for another port or class is
       a protocol error of the request's port (the packet is still sent).
   * - progress
     - [8:4]
     - data sequence, modulo 32, one more for each data packet header
   * - progress
     - [15:9]
     - zero
   * - progress
     - [31:16]
     - packet count, one more for each data packet header
   * - progress
     - [63:32]
     - byte count, ``header[31:16]`` more for each data packet header
   * - schedule
     - [15:0]
     - service interval in schedule ticks
   * - schedule
     - [31:16]
     - next deadline, compared with SCHEDULE_TIME
   * - schedule
     - [39:32]
     - burst, packets per interval (0 means 1)
   * - schedule
     - [47:40]
     - packets sent in the current interval
   * - schedule
     - [63:48]
     - zero

The counts wrap. The update made for each data packet header, and the use of
the deadline, are in the specification, section Endpoint state. The weights
set how many packets in a row an asynchronous endpoint may send (weight + 1),
as the specification, section Scheduler, describes.

Core clock and times
--------------------

Release 1.0 and release 1.1 run ``core_clk`` at 1.111 ns (900 MHz), and the
1 GHz speed grade, release 1.2, and release 1.3 at 1.0 ns. The grade has release
1.1's function and ID (0x7458_0101), so the block cannot tell software which
clock it runs on. Release 1.3 has the same ID. Software must take the core
clock's frequency from the chip and convert every register that counts core
cycles with it. For example, a 125 us service interval is 1,758 schedule ticks
at 900 MHz and 1,953 at 1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Time
     - Core cycles
     - 1.111 ns
     - 1.0 ns
   * - SCHEDULE_TIME tick
     - 64
     - 71.1 ns
     - 64.0 ns
   * - SCHEDULE_TIME wrap, 65,536 ticks
     - 4,194,304
     - 4.66 ms
     - 4.19 ms
   * - ACK_TIMEOUT at reset
     - 3,000
     - 3.33 us
     - 3.00 us
   * - ACK_TIMEOUT at most
     - 65,535
     - 72.8 us
     - 65.5 us
   * - EP_COMMAND busy, at most
     - 16
     - 17.8 ns
     - 16.0 ns
   * - ``link_recover_req`` falls after ``link_up`` rises, at most
     - 2
     - 2.2 ns
     - 2.0 ns
   * - ``dma_wr_ready`` low, one cycle in every
     - 8
     - 8.9 ns
     - 8.0 ns

Times set by the other clocks, the lane rate of one block every 13.2 ns and
the AHB timing, are the same in every release.


AHB behaviour
=============

The slave follows AHB-Lite. A transfer is an address phase with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. IDLE and BUSY get a
zero-wait OKAY response at any address and have no effect.

A transfer gets an ERROR response and has no effect if, at its address phase:

* ``ahb_hsize`` is other than 2, because only word transfers are accepted,
* the core domain is in reset, whatever the address,
* from release 1.1, its address is unlisted (see Listed addresses).

ERROR is the usual two-cycle response (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high). It follows the address phase with no
wait state before it. Wait states come first only for a transfer whose address
phase falls in the slave's reset (see Resets), one already in flight when the
core reset is asserted, or one whose address phase falls in the first three
``hclk`` cycles of a core reset. ``ahb_hrdata`` has no meaning during an ERROR. All
other transfers get OKAY. In release 1.0 that includes a word transfer to an
unlisted address, which reads 0 or ignores the write.

A transfer that gets ERROR never takes effect in the core. A master need not cancel its next transfer when it sees
the first cycle of an ERROR. If it leaves the transfer on the bus, the address
phase is taken in the ERROR's second cycle and the transfer is served as if it
came alone. Two ERRORs can therefore follow each other directly. A burst that
runs into a gap gets ERROR for each beat in the gap, and if the master carries
on, the beats beyond it are served as usual.

Each accepted transfer crosses into the core domain and back, so it takes
between 2 and 10 wait states when both domains run at their nominal clocks.
Software and the testbench must not rely on an exact count. A read returns the
register's value at the core-domain cycle in which the access is made. A write
takes effect in one core-domain cycle, and the next access sees it.


Resets
======

Each domain can be reset alone. While a domain is in reset, no port accepts a
transfer into the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - While in reset
     - After the reset
   * - core
     - ``dma_wr_ready``, ``pe_req_ready``, all room bits and
       ``link_recover_req`` are low. ``rx_`` and ``link_up`` are ignored. Each
       lane keeps its 33-cycle pattern, finishes the block it has begun, and
       then sends idle data blocks from its local LFSR. All AHB transfers get
       ERROR.
     - All registers hold their reset values, so all ports are DOWN with
       their enables cleared and each lane sends idle blocks. The readies and
       room bits rise at the third rising edge of ``core_clk`` after
       ``core_rst_n`` rises (the fourth if the release meets the first edge's
       setup window), so the first transfer can be made at the next edge.
       ``dma_wr_ready`` keeps its one-in-eight drop from then on. Word
       transfers to listed addresses that start 8 ``hclk`` cycles or more
       after ``core_rst_n`` rises get OKAY. Earlier ones may get ERROR, with
       no effect. From release 1.1 an unlisted transfer gets ERROR before and
       after that point.
   * - pipe
     - Within one ``pipe_clk`` cycle, ``pipeN_tx_data``,
       ``pipeN_tx_sync_header``, ``pipeN_tx_data_valid`` and
       ``pipeN_tx_start_block`` go low and stay low. ``pipeN_tx_clk`` keeps
       running if its lane clock is enabled. ``pipeN_phy_status`` is ignored.
       The west interfaces, the ``rx_`` inputs and the AHB slave carry on as
       usual. Ports in START, UP, RESYNC or REPLAY_WAIT go to RECOVER.
       Blocks in the lane's FIFO are lost, link commands among them. Held
       headers come back with the replay.
     - ``pipeN_tx_start_block`` is high for the first time within 5
       ``pipe_clk`` cycles after ``pipe_rst_n`` rises, and the 33-cycle
       pattern runs from there. The lane sends idle blocks from its local LFSR
       until blocks from the core reach it. Ports in RECOVER leave it after the
       link handshake. A data packet cut by the reset is not ended.
   * - hclk
     - The master keeps ``ahb_htrans`` at IDLE, as AHB-Lite requires.
       ``hresetn`` must be held low across at least five rising edges of a
       running ``hclk``. After the fifth ``hclk`` edge of the reset, ``ahb_hreadyout`` is high,
       ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is zero. Before that the
       outputs may still show the state from before the reset, or from
       power-up. The reset reaches the synchronizer at the first edge and the
       bridge's registers at the second. The three-edge address history that
       holds ``ahb_hreadyout`` low is known after the fourth edge, and
       ``ahb_hreadyout`` follows it at the fifth. The core domain carries on
       and all registers keep their values. A transfer in flight is
       abandoned. If it was a write, it takes effect entirely or not at
       all.
     - The first transfer after ``hresetn`` rises is served, with the usual
       response, also when its address phase is in the first cycle after the
       rise. It may take extra wait states. Its size, and from release 1.1 its
       address, are checked as usual, so an unlisted first transfer gets
       ERROR after those wait states.

A reset asserted while another domain is already in reset adds nothing to the
rows above. The lanes restart only when both the core and pipe domains are out
of reset.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free. Where the order is free, each
outcome is complete and the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A builder read and a DMA write to one payload SRAM in the same cycle
     - The read goes first and the write waits in the SRAM's two-entry write
       buffer. If that buffer is full, its oldest write goes first and the read
       waits a cycle. A read never waits more than 8 cycles. The two never meet
       on one address, because a payload can be read only once it is in the
       SRAM and a write goes only to a page that has been freed.
   * - A good acknowledgement and an allocation on one port in the same cycle
     - The acknowledgement is applied first, so an entry it frees can be
       allocated in that cycle.
   * - A credit and an allocation on one port in the same cycle
     - Both are applied. The count stays within -``HOLD_DEPTH`` to 7.
   * - An acknowledgement and the acknowledgement timeout in the same cycle
     - The acknowledgement is applied first and restarts the timer. No timeout
       is counted.
   * - New headers while a replay is due or running
     - No header is allocated from the bad acknowledgement until the replay
       has sent the newest held header. New headers wait in the header queue.
       Link commands are still sent.
   * - Two operations on one endpoint's state (data packet headers, AHB read or
       write)
     - They take effect one at a time, in the order they enter the
       endpoint-state pipeline, and each sees the newest value of both words,
       even when the one before it has not yet been written back. Between an
       AHB command and a data packet header that arrive together the order is
       free. An AHB read returns both words from one moment.
   * - An AHB transfer while the core domain is in reset
     - ERROR, with no effect, whatever its address.
   * - An AHB transfer in flight when the core reset is asserted
     - It completes with ERROR and has no effect, or with OKAY if the core had
       made the access before the reset. It takes no more wait states than it
       would without the reset. ``core_clk`` must keep running while
       ``core_rst_n`` is low.
   * - An unlisted read or write, from release 1.1
     - ERROR in the two cycles after the address phase, with no effect on any
       register. ``ahb_hrdata`` has no meaning during it. In release 1.0 the
       read returns 0 and the write is ignored, both with OKAY.
   * - IDLE or BUSY at an unlisted address
     - A zero-wait OKAY with no effect, in both releases.
   * - An unlisted transfer while the core domain is in reset
     - ERROR, with no effect, in both releases.
   * - An unlisted transfer in the first cycles after ``hresetn`` rises, while
       the slave is still in reset
     - The slave keeps the address phase, holds ``ahb_hreadyout`` low until
       its reset has ended, and then gives ERROR from release 1.1, with no
       effect. In release 1.0, with the core domain running, the transfer
       gets OKAY after the wait states, and a read returns 0. No transfer is taken while ``hresetn`` is low,
       because the master keeps HTRANS at IDLE then.
   * - An unlisted transfer in flight when ``hresetn`` is asserted
     - It is abandoned, with no effect, in both releases.
   * - An unlisted transfer followed at once by a listed one, from release 1.1
     - ERROR for the unlisted one. The listed one's address phase is taken in
       the ERROR's second cycle, or later if the master cancels it and
       presents it again, and it gets its usual response.
   * - A listed transfer followed at once by an unlisted one, from release 1.1
     - The listed transfer completes as usual. The unlisted one's address
       phase is taken in the listed one's last cycle, and its ERROR follows.
   * - A transfer that the master does not cancel after an ERROR
     - Its address phase is taken in the ERROR's second cycle, and it gets the
       response it would get alone. That is ERROR for another size, a core
       domain in reset or, from release 1.1, an unlisted address, and OKAY
       otherwise.
   * - A reset of the core, pipe or AHB domain alone
     - As in Resets.
   * - A port disabled in the middle of a packet
     - The port is flushed. A payload in progress on the lane ends at the next
       block boundary with an END block with abort set, and the lane then sends
       idle blocks. The remaining beats and requests for the port are
       discarded and counted.
   * - Requests and beats already inside the block when their port is disabled
     - Each is either flushed without being counted, or discarded and counted.
       None is sent. The order is free.
   * - A link command during a replay
     - It is sent at the next block boundary as usual, before the RETRY block,
       between replayed blocks or inside a replayed payload.
   * - A bad acknowledgement during a replay
     - The replay starts again. The payload in progress ends normally, then a
       RETRY block is sent and all held headers again from the oldest.
   * - A good acknowledgement for a header not yet replayed
     - It is applied as usual. The headers it acknowledges are skipped by the
       replay.
   * - A good acknowledgement for a data packet header whose payload is still
       being sent
     - It is applied as usual. The payload is sent to its END block, and its
       beats are freed only after that.
   * - A write of PORT_ENABLE that sets the enable of a port
     - See Enabling a port.

Enabling a port
---------------

Pairing in the block is by arrival order only, so a leftover beat or header
from before would pair with the wrong partner. Before software sets a port's
enable, both engines must have abandoned all partly delivered packets for that
port, so that after the enable each header and its payload are delivered new.
The same holds after a core reset, which clears all enables.

Software must also reset the link through the link state machine before it
sets the enable, so that the far end restarts its sequence numbers. The port
then retrains the link, sends a SYNC block and starts from sequence number 0
with no credits, in step with the far end.
