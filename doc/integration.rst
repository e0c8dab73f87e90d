=======================
txs integration notes
=======================

``txs`` sits in the USB subsystem between the DMA engine and protocol engine on
its west side, the receive side and the AHB fabric on its north side, and the
PHY quad of four Gen 2 x1 lanes on its south side. It is delivered as one hard
block. These notes list what the chip must provide and what it gets. The ports,
registers and rules are defined in the interface document.


Outline and pins
================

The block is 298.08 x 187.92 um, with its core inset 2.16 um on each side
(293.76 x 183.60 um). Its origin is the south-west corner of the outline. The
signal pins are on M4 on the west edge and on M5 on the north and south edges,
none on the east edge, and they are placed by the flow from a fixed script, so
each run puts them at the same place. Coordinates below are pin centres in um.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 42

   * - Edge
     - Pins
     - Layer
     - Place
   * - West
     - ``dma_wr_*`` (143)
     - M4
     - y 123.4 to 185.9, ``dma_wr_data`` from 129.2 upwards
   * - West
     - ``pe_req_*`` (150)
     - M4
     - y 56.9 to 123.0
   * - West
     - ``link_up``, ``link_recover_req`` (8)
     - M4
     - y 53.4 to 56.5
   * - North
     - ``hclk``, ``hresetn``
     - M5
     - x 0.5 and 1.5
   * - North
     - ``ahb_*`` (87)
     - M5
     - x 3.0 to 80.2
   * - North
     - ``rx_*`` (11)
     - M5
     - x 102.9 to 275.2, at the four channel mouths
   * - North
     - ``core_clk``, ``core_rst_n``
     - M5
     - x 162.3 and 163.3
   * - South
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5
     - x 21.9 to 81.2
   * - South
     - lane 0, ``pipe0_*`` (43)
     - M5
     - x 101.8 to 115.9, ``pipe0_tx_clk`` at 108.2
   * - South
     - lane 1, ``pipe1_*`` (43)
     - M5
     - x 155.2 to 169.4, ``pipe1_tx_clk`` at 161.6
   * - South
     - ``pipe_clk``, ``pipe_rst_n``
     - M5
     - x 188.6 and 189.5
   * - South
     - lane 2, ``pipe2_*`` (43)
     - M5
     - x 208.7 to 222.8, ``pipe2_tx_clk`` at 215.1
   * - South
     - lane 3, ``pipe3_*`` (43)
     - M5
     - x 245.2 to 259.4, ``pipe3_tx_clk`` at 251.6

The 35 x 35 um keep-out fills the south-east corner, from x 263.08 and up to
y 35.0. It has no cells, pins or routes of the block on any layer, the supply
mesh included, so the chip may place the PHY's PLL and supply filter there and
route to them from the east and south. The LEF carries it as obstructions.

The block routes its signals on M1 to M7, and the LEF obstructs M1 to M7 over
the whole outline. M8 and M9 carry only its supply mesh, whose straps are the
supply pins (see Power).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 14 28 42

   * - Clock
     - Period
     - Source
     - Pin
   * - ``core_clk``
     - 1.111 ns (1.0 ns in release 1.2)
     - SoC clock controller
     - north edge, in the channel mouth nearest its middle
   * - ``pipe_clk``
     - 3.2 ns
     - PHY quad's common PLL
     - middle of the south edge, between lanes 1 and 2
   * - ``hclk``
     - 2.0 ns
     - SoC fabric
     - north-west corner

The three are asynchronous to each other, and all crossings inside the block
are synchronized. The block forwards ``pipe_clk`` to each lane on
``pipeN_tx_clk`` (clock ``txclkN``). A lane's forwarded clock can be stopped
through LANE_CLOCK_ENABLE, and keeps running through a core or pipe reset.

In scan shift all clock roots run at 100 MHz.


Resets
======

``core_rst_n``, ``pipe_rst_n`` and ``hresetn`` are active low and may be
asserted asynchronously, released at any time, and used alone. Each is
synchronized inside the block. While ``scan_mode`` is 1 the reset pins drive the
domains' flops directly, so the tester must hold them high in shift.

A core reset clears all port enables. The engines and software must then
follow the enable rule below, and each link is retrained when its port is
enabled again. A pipe reset retrains all connected links. An AHB reset leaves
the core running and its registers unchanged. The AHB master must keep HTRANS
at IDLE while ``hresetn`` is low, and may start a transfer in the first cycle
after it rises. ``hresetn`` must be held low across at least five rising edges
of a running ``hclk``. The interface document, section
Resets, gives what the ports show during and after each reset. The first
transfers after each release are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Release of
     - First transfer accepted
   * - ``core_rst_n``
     - ``dma_wr_ready``, ``pe_req_ready`` and the room bits rise at the third
       rising edge of ``core_clk`` after the release (the fourth if the release
       falls in the first edge's setup window), so the first request or beat
       is taken at the next edge. AHB transfers get OKAY from 8 ``hclk``
       cycles after the release. Earlier ones may get ERROR, with no effect.
   * - ``pipe_rst_n``
     - Each lane raises ``pipeN_tx_start_block`` within 5 ``pipe_clk`` cycles
       and sends idle blocks until blocks from the core reach it.
       ``pipeN_phy_status`` is read again from the release.
   * - ``hresetn``
     - The first AHB transfer is served, also with its address phase in the
       first ``hclk`` cycle after the release. It may take extra wait states.


Obligations of the engines
==========================

The DMA engine and the protocol engine must:

* raise ``valid`` for a destination only while they find its room bit high,
  and make at most 4 more transfers there once they find it low (interface
  document, section Room bits),
* deliver the payloads of each (port, class) in the order of their data packet
  headers, with exactly ``header[31:16] / 16`` beats each, a length that is a
  multiple of 16 from 16 to 1024 bytes, and ``dma_wr_last`` on exactly the
  last beat (from release 1.3 it ends the payload in its buffer),
* before a port's enable is set, and after each core reset, abandon all
  partly delivered packets for that port, so that each header and payload
  after the enable is delivered new.

Neither ``ready`` falls because a destination is full. Requests and beats for a
disabled port are accepted, discarded and counted.


Link state machine
==================

The block never trains a link itself. The link state machine drives
``link_up`` high while the link is trained and in U0, and must answer each rise
of ``link_recover_req`` with one retraining, taking ``link_up`` low for at least
one core cycle and high again. After each retraining the block sends a SYNC
block. Once the far end has received it, it must advertise its last received
sequence number and return its credits.

The receive side must deliver each credit exactly once on ``rx_credit_valid``
and drop the acknowledgements and credits of a link that goes down.

A retraining for a newly enabled port must restart the far end's sequence
numbers, which ``link_recover_req`` cannot signal. Software therefore resets
the link through the link state machine before it sets a port's enable. The
interface document, section Link handshake, has the details.


Lane timing at the pins
=======================

The PHY samples each lane on the rising edge of its ``pipeN_tx_clk``. The block
meets 1.35 ns of setup and 1.35 ns of hold at its own pins, with the data
switching near the forwarded clock's falling edge and 10 fF on each output. The
routes from the pins to the PHY must keep the data and its forwarded clock
matched, since the block's budget ends at its pins. ``pipeN_phy_status`` is
sampled on ``pipe_clk`` with 1.6 ns of input delay.

The pin window report (``txs_lane_window.txt``, built by ``make views``) gives,
for each lane, how far the data pins lag the falling edge of its forwarded
clock at the pins (t, negative where they lead). The setup margin is 154 ps
less the latest t and the hold margin is the earliest t plus 240 ps, from half
the 3.2 ns period, the PHY's 1.35 ns of setup and of hold, and 96 and 10 ps of
uncertainty. On the routed database of run route-8:

.. list-table::
   :header-rows: 1
   :widths: 6 6 12 10 22 10 22 6 6

   * - Lane
     - Corner
     - Clock latency (ps)
     - Earliest t
     - Earliest pin
     - Latest t
     - Latest pin
     - Setup margin
     - Hold margin
   * - 0
     - SS
     - 386.5 to 407.3
     - -66.0
     - ``pipe0_tx_data[10]``
     - 2.2
     - ``pipe0_tx_data[27]``
     - 151.8
     - 174.0
   * - 1
     - SS
     - 373.6 to 391.8
     - -54.4
     - ``pipe1_tx_data[31]``
     - 11.5
     - ``pipe1_tx_sync_header[3]``
     - 142.5
     - 185.6
   * - 2
     - SS
     - 384.1 to 402.7
     - -74.3
     - ``pipe2_tx_data[25]``
     - -7.2
     - ``pipe2_tx_data[0]``
     - 161.2
     - 165.7
   * - 3
     - SS
     - 394.0 to 411.9
     - -80.7
     - ``pipe3_tx_data[1]``
     - -17.0
     - ``pipe3_tx_sync_header[0]``
     - 171.0
     - 159.3
   * - 0
     - FF
     - 223.0 to 236.5
     - -36.4
     - ``pipe0_tx_start_block``
     - 2.8
     - ``pipe0_tx_data[22]``
     - 151.2
     - 203.6
   * - 1
     - FF
     - 211.3 to 222.9
     - -28.1
     - ``pipe1_tx_data[31]``
     - 5.3
     - ``pipe1_tx_sync_header[3]``
     - 148.7
     - 211.9
   * - 2
     - FF
     - 215.7 to 227.3
     - -42.5
     - ``pipe2_tx_data[25]``
     - -2.0
     - ``pipe2_tx_data[0]``
     - 156.0
     - 197.5
   * - 3
     - FF
     - 216.9 to 228.2
     - -39.9
     - ``pipe3_tx_data[1]``
     - -5.4
     - ``pipe3_tx_data[10]``
     - 159.4
     - 200.1

The worst pin of each lane is the one with the smaller margin. That is the
latest pin everywhere but lane 3 at SS, where it is ``pipe3_tx_data[1]`` (hold
margin 159.3 ps). Lane 3, west of the keep-out, has its forwarded clock 5 to
10 ps later than lanes 0 and 2 at SS and holds its window like the others. The
table is generated by ``scripts/lane_table.py`` from the report.


Power
=====

The block's supply pins are on its M8 and M9 mesh. Its M9 straps are 2.0 um
wide and run north to south, a VDD and a VSS strap every 14.4 um with one more
pair in every second gap. Its own static IR drop is held under 3% per rail at
SS, counting 5 mW for each payload SRAM and 2 mW for each endpoint SRAM. The
figure assumes that the chip feeds each rail on its M9 straps at points about
45 um apart, every 43.2 um across the block and at 40, 85, 130 and 175 um from
the south edge. That is 28 points a rail, with each VSS column 19.6 um east of
a VDD column. The sign-off configuration lists these points. A sparser feed
raises the drop. The drop in the chip's grid adds to the block's, so the chip's
budget must leave room for it.


Hand-off views
==============

``make views`` builds the views from the final routed database into
``build/views`` once ``make final`` has run, and checks each against that
database before it passes. ``make views-only VIEWS_ODB=... VIEWS_GDS=...`` does
the same for any routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``txs.gds``
     - The layout, fill included.
   * - ``txs.lef``
     - Outline, every pin with its layer and edge, obstructions over the whole
       block on M1 to M7, the keep-out, and the supply pins on M8 and M9.
   * - ``txs.v``, ``txs_scan_chains.txt``
     - The scan-inserted netlist, and each chain's flops in shift order.
   * - ``txs_SS.spef``, ``txs_TT.spef``, ``txs_FF.spef``
     - Parasitics of the routed block. The kit has one extraction corner, so
       the three files hold the same extraction.
   * - ``txs_MODE_CORNER.lib`` and ``txs_MODE_CORNER_min.lib``
     - Timing models for ``func`` and ``shift`` at SS, TT and FF, the first for
       setup (``read_liberty -max``) and the second for hold (``-min``). Each
       is written in a session with only its own corner loaded, without the
       SDC's driving cells and derates, so the parent applies its own. Their
       output tables hold the latest and the earliest arrivals of the flat
       design at each load point.
   * - ``txs_func.sdc``, ``txs_shift.sdc``
     - The block's constraints for each mode, with every port delay's
       reference register written out as chosen at SS on the routed layout.
   * - ``txs_lane_window.txt``
     - The per-lane pin window report (see Lane timing at the pins).

The checks compare every port slack of each model pair with the flat netlist's
at the same corner and mode within 3 ps, the LEF's pins, obstructions and
keep-out with the database exactly, and the netlist's instances, connections
and traced scan chains with the database exactly. Each check was seen to fail
on a deliberately broken input.

The forwarded clocks must be defined again on the ``pipeN_tx_clk`` pins at the
chip level. The SRAM macros have typical timing only, so every timing figure
that rests on them is an estimate.


Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, split
by clock domain so that no chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 12
     - ``core_clk``
     - 1,877 (chains 3, 6, 9 and 12 have 1,878)
   * - 13 and 14
     - ``pipe_clk``
     - 439, the falling-edge lane flops first
   * - 15
     - ``hclk``
     - 102

That is 25,385 scan flops. The chains are stitched again by clock leaf after the
clock tree, so their order follows the tree and not the RTL. The order of each
chain is in ``txs_scan_chains.txt``. The scan flops (SDFH, and SDFL for the
falling-edge lane flops) have only an inverted output, so every flop inverts
the data, and a chain of odd length delivers it
inverted at its scan output. The shift-mode
simulation of the routed netlist (``make scan-shift-sim``) passes a pattern
through all 16 chains, each arriving after exactly its chain's length.

In shift, ``scan_en`` and ``scan_mode`` are 1, all clock roots run at
100 MHz, and the forwarded clocks are held low. The reset synchronizers are
bypassed and stay out of the chains. Scan ports have 30% of the shift period as
their budget. In the functional mode ``scan_en`` and ``scan_mode`` must be tied
or driven to 0.


Release 1.1
===========

Release 1.1 changes only the register port. A word transfer to an address that
the register map does not list (0x01C, 0x070 to 0x07C, 0x098 to 0x0FC and 0x140
to 0xFFC) gets the two-cycle ERROR response and has no effect, where release 1.0
answered OKAY, returning 0 on a read and ignoring a write. IDLE and BUSY still
get a zero-wait OKAY at any address, and listed addresses behave as in 1.0. ID
reads 0x7458_0101 in place of 0x7458_0100, so software can tell the releases
apart. The interface document, sections Listed addresses and AHB behaviour,
gives every outcome.

The change was made as an ECO on release 1.0's routed database. Its 16 new
cells sit in former filler sites next to the bridge's address logic and in the
register block, and no other cell moved. The pins and their order, the outline,
the keep-out, the power grid, the clock trees, the scan chains and both modes'
constraints are those of 1.0, and release 1.1's sign-off compares pins, pin
order, outline, placement and clock tree with 1.0's database. The hand-off views
of 1.1 are built by ``make eco-views`` into ``build/eco/views`` and checked as
for 1.0.

The one figure at the ports that moved is the AHB address path. The worst
``hclk`` setup path now runs from ``ahb_haddr`` through the new decode into the
bridge's state, with +328.1 ps at SS against +535.3 ps for release 1.0, within
the same 1.0 ns input budget (run route-9). Every other timing figure, the lane
window, the trees, the IR drop and the power are as in 1.0. Release 1.1 is not
signed off: its equivalence check leaves 119 registers undecided, which the
project's own BDD check decides (see the README).


Release 1.2, 1 GHz
==================

Release 1.2 is a speed grade for chips that run the USB subsystem at 1 GHz. It
has release 1.1's function and ID, with ``core_clk`` at 1.0 ns, and is meant to
drop into release 1.0's place: the same die and core, the same pins in the same
places and order, the same M8 and M9 straps with the same supply points, and
the same ``pipe_clk`` and ``hclk`` timing. The chip must give the block 450 ps
on the west edge and 400 ps on ``rx_``, where release 1.0 asks for 500 and
445 ps, since these budgets are fractions of the core period. Its
``core_clk`` and ``pipe_clk`` insertion delays are to lie within 15 ps of
release 1.0's at SS and FF (303.4 and 250.2 ps at SS, 215.5 and 158.8 ps at
FF), so that a tree balanced to release 1.0 stays balanced. The SRAMs draw
5.6 and 2.3 mW at 1 GHz instead of 5 and 2 mW.

The block cannot report its core frequency, and both 1.1 and 1.2 read ID
0x7458_0101. Software must take the frequency from the chip and convert the
registers that count core cycles (ACK_TIMEOUT, SCHEDULE_TIME and the service
intervals and deadlines in schedule ticks) with it. The interface document,
section Core clock and times, lists them at both periods.

The table gives what a chip sees change when release 1.2 takes release 1.0's
place. The figures are from the grade's final database in run route-11, one
whole ``make signoff`` of a clean checkout of commit 4f7a31e, at the grade's
core period. Runs grade-3 and grade-4 gave the same figures to within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.2
   * - ``core_clk`` period
     - 1.111 ns
     - 1.0 ns
   * - West and ``rx_`` budgets outside the block
     - 500 and 445 ps
     - 450 and 400 ps
   * - ``core_clk`` insertion delay and skew, SS
     - 303.4 and 68.3 ps
     - 310.9 and 70.0 ps
   * - ``core_clk`` insertion delay and skew, FF
     - 215.5 ps
     - 214.3 and 44.0 ps
   * - ``pipe_clk`` insertion delay and skew, SS
     - 250.2 and 53.1 ps
     - 255.9 and 53.9 ps
   * - ``pipe_clk`` insertion delay and skew, FF
     - 158.8 ps
     - 163.8 and 43.6 ps
   * - Lane window at the pins, SS (t, ps)
     - -80.7 to +11.5
     - -111.9 to -20.9
   * - Lane window at the pins, FF (t, ps)
     - -42.5 to +5.3
     - -57.5 to -8.3
   * - Power at SS, of it the SRAMs' stated figures
     - 88.6 mW, 69.5 mW
     - 98.3 mW, 77.6 mW
   * - SRAM power for IR, 256x128 and 128x64
     - 5 and 2 mW
     - 5.6 and 2.3 mW
   * - Static IR drop, worst rail
     - 1.98%
     - 2.47%
   * - ACK_TIMEOUT reset, schedule tick
     - 3.3 us, 71.1 ns
     - 3.0 us, 64 ns

Everything else is as in release 1.0: the ports, the pin shapes, places and
order, the die and core outline, the keep-out, the M8 and M9 straps with their
supply points, the ``hclk`` and ``pipe_clk`` periods and budgets, the 16 scan
chains by domain and the lane rules above. The insertion delays lie within
15 ps of release 1.0's at both corners, so a chip tree balanced to release 1.0
stays balanced within that. The lane window is judged against each lane's
forwarded clock, which leaves its lane's leaf with the data, so the grade's
lanes keep the same margins rule. ``make grade-views`` builds the grade's views
into ``build/grade/views`` and checks them as ``make views`` does for release
1.0, with the constraints at 1.0 ns.


Release 1.3
===========

Release 1.3 is release 1.2 with four faults repaired. It is laid out by the
grade's flow at 1.0 ns into the same outline, pins, pin order and M8 and M9
straps, so that it takes release 1.0's or 1.2's place in the same way. Its
present RTL has not yet been routed (run repair-4), so these notes give no
figures for it. Run repair-2 routed the RTL before the payload pages with its
trees within 15 ps of release 1.0's (``core_clk`` 313.4 ps at SS and 219.0 ps
at FF, ``pipe_clk`` 249.3 and 156.7 ps), and a chip's tree is to be balanced to
the figures of the routed release 1.3 once they exist. Releases 1.0, 1.1 and
1.2 carry all four faults.

* A port that leaves UP and passes through RECOVER to RESYNC within one block
  time, as after a fall of ``link_up`` of two core cycles, sent its SYNC block
  before the END block with abort of a data packet in progress, so the far end
  saw a packet without its end. The SYNC block now waits for that END block.
* A core reset shorter than one ``pipe_clk`` or ``hclk`` cycle could be missed
  by those domains. An AHB read in flight could then end with OKAY and the
  reset value or the previous read's data, and a lane could send blocks from
  before the reset after the new stream had begun. The core reset is now caught
  in the pipe and AHB domains by a synchronizer that it asserts asynchronously,
  and retimed there by a plain one, so each domain sees it two or three of its
  edges after it is asserted and four or five after the core's release.
* A payload buffer freed its space only in the packets' arrival order, so when
  the scheduler sent later packets of one endpoint ahead of an older one of
  another endpoint of the same class, the port could lose line rate (24 idle
  blocks in 32 us with 1024-byte payloads at weights 3 and 0). Each buffer is
  now 32 pages of 8 beats, each payload takes whole pages, and its pages are
  freed as soon as it is released, in any order.
* The header room bit also stayed low while a descriptor ring of 32 headers
  per class, retired only in arrival order, had fewer than 6 free entries. A
  packet that waited behind 26 or more newer ones of its class, as a periodic
  packet due in the next service interval does behind the packets of the
  current one, stopped the port's headers until it had been acknowledged (31
  idle blocks in two rounds of one such packet and 40 short ones, 12.64 core
  cycles per block at 900 MHz). The rings are gone. A header keeps its payload's first page, and the header room bit
  follows the header queue alone.

The bridge's core side stays in reset 11 core cycles longer than the core, and
answers a request that reaches it in that time with an error, so that an AHB
transfer gets OKAY exactly when the core made it. A transfer in flight when the
core reset is asserted, or whose address phase falls in the first three
``hclk`` cycles of that reset, can take wait states before its ERROR, though
never more than the same transfer without the reset. ``core_clk`` must keep
running while ``core_rst_n`` is low, as the synchronous resets already need.
After both resets a lane FIFO's write side waits 20 core cycles instead of 15.

The DMA engine must set ``dma_wr_last`` on exactly the last beat of each
payload, as the interface already asked, since the payload's pages now end
there. A payload buffer holds 32 pages, and a payload of k beats takes k/8 of
them rounded up. An engine that delivers payloads well ahead of their headers
therefore finds the room bit low after about 28 pages: 28 payloads of up to 8
beats, or three 1024-byte payloads and 25 beats of a fourth, where releases
1.0 to 1.2 took about 250 beats of any length.

ID still reads 0x7458_0101, no register or port changes, and transfers that
start 8 ``hclk`` cycles or more after ``core_rst_n`` rises still get OKAY, so
software needs no change. The chip's DMA engine must be checked for the flag
on exactly the last beat, and for not holding back headers behind more
payloads than the pages take. The 16 scan chains keep their domains.
The asynchronous-reset flops of the new synchronizers stay outside the chains,
and the flops that retime the core reset in the pipe and ``hclk`` domains are
in them.

What the figures rest on
========================

The figures in these notes come from run route-8, one whole ``make signoff`` of
a clean checkout of commit c2552c0, taken to GDS and signed off (SIGNOFF PASS,
with nothing pending). Run route-9 rebuilt release 1.0 at commit 99d61be with
the same netlist, DEF and figures, and built release 1.1 beside it, whose figures
are those of 1.0 except where the section Release 1.1 says otherwise. Its static IR drop was 1.98% of the supply on the worst
rail with the feed points above, so the chip has about 1% of the 3% budget left
for its own grid. The SRAMs have typical timing views only, so every path
through them is an estimate, and their power is the 5 and 2 mW stated for them.
The Liberty abstracts were checked against flat timing of the routed netlist
at each corner in each mode, within 3 ps at every port.
