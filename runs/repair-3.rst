=====================================================================
repair-3: release 1.3's payload pages, and repair-2's whole sign-off
=====================================================================

Releases 1.0 to 1.2 free payload buffer space only in the packets' arrival order. Each (port,
class) buffer was a 256-beat circular buffer whose free pointer advanced over the oldest descriptor
ring entry once it was done. The scheduler sends the packets of one (port, class) out of that
order (a weighted round-robin turn is weight + 1 packets of one endpoint), so the space of packets
already sent and acknowledged stayed held behind an older packet still waiting, and the DMA engine
could not deliver the next payload in time. With endpoints A (weight 3) and B (weight 0) on one
port, 1024-byte payloads and the far end acknowledging each HEADER 20 ns after it, the lane sent
A1, A3, A4, A5, B2, then idle blocks.

Release 1.3 now keeps each buffer as 32 pages of 8 beats (specification, section Payload buffers).
A payload takes whole pages, the lowest free one first, and ends at ``dma_wr_last``. Each page
records its payload's 6-bit serial, whether it is the payload's first page, and the next page of the
payload. A header's payload serial is its pairing count, the slot's start address is looked up by
serial when the header enters the pending slot, and the builder follows the links. A release frees
every page of its serial at once, in any order. The descriptor ring still retires in order and
guards the header room bit. The payload room bit keeps 5 pages free (4 while the payload in
progress has room in its page), since each of the next 5 beats may start a payload of its own.

Bench
=====

A new case in the schedule run, out_of_order_reclaim, sends A1 alone on port 1 and then six rounds
of B and four A, all 1024-byte payloads, with acknowledgements 20 ns after each HEADER and credits
at once. From A1's HEADER to the last packet's it counts the blocks that carry no traffic, which
must be none, and requires 13.2 ns per block to within one ``pipe_clk`` cycle over the window. By
hand with Verilator, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.0 ns
     - 1.111 ns
   * - repair-2 (allocation order)
     - fails: 18 idle of 1998 blocks, 13.320 ns per block
     - fails: 24 idle of 2004 blocks, 13.361 ns per block
   * - repair-3 (pages)
     - passes: 0 idle of 1980 blocks, 13.199 ns per block
     - passes: 0 idle of 1980 blocks, 13.201 ns per block

::

    ERROR: port 1: 18 idle blocks between packets ready to send, expected none
    ERROR: port 1: 13.320 ns per busy block over 1998 blocks, line rate 13.200 +/- 0.0016 ns

Two cases of the bench followed the old buffer. The format run's payload_room_after_flush expected
the room bit to fall after 252 beats of four 64-beat payloads without headers; by the page rule it
first falls after 217 (27 full pages leave 5 free, and the beat at the edge may need a sixth), and
the case now expects that. The murphi run's endpoint reads queued 120 one-beat payloads and waited
for all of them to be in before sending their headers; each now takes a page, so the case sends the
headers while the payloads go in. All twelve runs pass at 1.0 and 1.111 ns (workload 13.200 and
11.881 cycles per block).

Review
======

The change was reviewed from the requirements, the specification, the interface document and the
RTL (design review, section Release 1.3 payload pages). No fault was found in the RTL; the review's
script of one buffer's page and room equations took no page in use in 300 random runs of 4,000
cycles. Two faults were in the documents and were mended: the port table still called
``dma_wr_last`` used only by the discard counter, while a wrong flag now misplaces payloads
(row P1), and three capacity figures were wrong (row P2).

repair-2's whole sign-off
=========================

Before the change, ``make repair-signoff`` ran on repair-2's final database (without ``--record``)
beside the own checks::

    FAIL  rtl          4 of 6 items passed, 2150 s
            fail outputs: 8 of 212 outputs differ from the RTL: pipe1_tx_sync_header[1], ...
            fail registers: 8343 of 25291 registers' next states differ from the RTL: ...
    SIGNOFF FAIL txs_repair (not signed off): 28 passed; failed: rtl, record

Every other check passed (setup +28.7 ps at SS and hold +7.1 ps at FF at 1.0 ns, IR drop 2.35%,
98.3 mW, DRC and LVS), and record failed only because ``runs/signoff.csv`` had no row yet. Every
own check passed: scan shift simulation, xcheck, utilization, SLVT 2.9%, both trees, the lane window
at SS and FF, and the electrical report in both modes at three corners. The rtl check's pairing
failed because synthesis had merged the four lanes' identical core reset synchronizers crosswise:
lane 0's ``stage[1]`` survived, fed by lane 3's ``stage[0]``. The check then took
``port0_core_reset_sync.stage`` for a recoded state vector, could not make that guess consistent,
and dropped its search for merged copies across the whole design, so the merges that it settled in
release 1.2 went unpaired. ``equiv`` (synthesized against final netlist) and gatesim passed on the
same netlist, so the netlist is right. ``txs_reset_sync`` now keeps its flop pair in each instance
(a keep attribute on its process), so the lanes' synchronizers and their retiming flops stay
apart.

First placement
===============

Synthesis of the paged RTL gave 104,105 cells, 26,272 flops and 27,548.7 um2 (repair-2: 97,058,
25,404 and 26,471.3). At placement, with ideal clocks at 1.0 ns (``make repair-trial``)::

    core_clk setup at SS: worst slack -233.3 ps, TNS -72124.6 ps, 746 failing endpoints
    header                           110      -97.4      -2013.2  port0_hold_queue.release_ring_idx[3]$_DFFE_PP_/QN -> u_dma_in.gen_buffer[0].freed_q[3]$_SDFF_PN0_/D
    other u_dma_in                   526     -233.3     -61422.7  u_dma_in.enable_q[3]$_SDFF_PN0_/QN -> u_dma_in.gen_buffer[6].free_page_q[0]$_SDFF_PN0_/D
    other u_sched                    110     -138.5      -8688.7  u_sched.rank_index_q[3]$_SDFF_PN0_/QN -> u_sched.gen_port[3].order_q[4][6]$_DFFE_PP_/D

The worst paths went from the input register's port decode through the page take into a 32-bit
priority pick of the next free page, 27 levels, and from the release compare through a population
count. We stopped the flow in the clock tree step and registered the logic: the beat's buffer is
decoded at the input register's edge, whether the next beat takes a page and links it is
registered, the next free page is picked for both outcomes from registered pages so that the beat
only selects, and a release is registered before it clears its pages and is counted. The bench
passed again at both periods, and the flow started again from synthesis.

Second placement and global routing
===================================

Synthesis gave 106,416 cells, 27,064 flops and 27,933.1 um2, with 16 asynchronous-reset flops now
that each lane keeps its own synchronizer. ``scripts/xcheck`` passed on the RTL and the netlist,
and sign-off's function checks at 1.0 ns passed (bench 17 of 17, 99.24% of lines, 98.51% of
branches, mutants 27 of 30 and 20 of 20 in control logic). The new survivor, the page link enable
inverted in ``txs_dma_in``, is caught by the case page_link_under_release that followed (see
below). At placement, with ideal clocks (``make repair-trial``)::

    core_clk setup at SS: worst slack -41.1 ps, TNS -41.1 ps, 1 failing endpoints
    west                               1      -41.1        -41.1  dma_wr_class -> u_dma_in.dma_wr_room[7]$_SDFF_PN0_/D

and the trial's setup repair on a copy met it (+4.2 ps). The rtl check, run alone on the placed
database in a scratch configuration, passed::

    PASS  rtl          7 of 7 items passed, 1402 s

with 291 of 83,562 compare points (CRC terms of the builders) resting on random cycles, as the
check's note says. ``signoff run --early`` passed (lock, placement, constrained, exceptions, sdc).
The floorplan and scan check failed on one item::

    FAIL  utilization at the floorplan 55.9%

since release 1.3 keeps release 1.0's outline, sized for 53% with release 1.0's netlist, and its
netlist is now 5.5% larger than repair-2's. The miss is not in ``signoff/pending``: sign-off's lock
check failed on the new row, since the locked list must name every pending row first::

    FAIL  lock         1 of 2 items passed, 0 s
            fail pending: 1 pending rows are not on the locked list: repair_utilization

After the clock tree ``core_clk`` read -91.8 ps (17 failing), and after global routing -15.5 ps at
SS (5 failing, all ``u_sched`` order registers), hold +15.0 ps at FF, no overflow, 964,795 um of
wire. The clock trees after global routing (``make repair-tree-estimate``)::

    core_clk  26074 sinks (10 macro clock pins)
             insertion delay  366.1 ps at port2_builder.keystream[100]$_DFF_P_/CLK
             skew              91.9 ps
    pipe_clk    894 sinks (0 macro clock pins)
             insertion delay  368.9 ps at port0_gearbox.rest[61]$_SDFFE_PN0P_/CLK
             skew             108.4 ps

at SS, and 269.6 ps (``core_clk``) and 231.5 ps (``pipe_clk``) at FF. With repair-2's offsets from
this stage to the routed trees (39.7 ps at SS), ``core_clk`` would come out about 326 ps, 23 ps
over release 1.0's 303.4 ps, outside design review row G2's 15 ps. ``pipe_clk`` read 288.1 ps
with 37.0 ps of skew at this stage in repair-2, so it is 81 ps later now. We stopped the detailed
router, started a minute earlier, and looked at the placement:

.. image:: img/repair-3.png
   :alt: Release 1.3's placed die with each lane's FIFO and gearbox highlighted; lane 0's sit in the north-west beside its builder, the others above their pins

Port 0's FIFO (524 flops) and gearbox were placed at x 44 to 83 um, y 75 to 101 um, beside port
0's builder, about 80 um north of lane 0's pins, while ports 1 to 3's sat at y 28 to 58 um above
theirs. The FIFO is written 132 bits wide from the builder and read 37 bits wide into the lane's
pins, so the placer draws it to whichever side pulls harder, and the larger west strip tipped lane
0 towards its builder. The lane tree step then had a branch of 150 ``pipe_clk`` sinks far from the
other lanes, which the tree builder balanced badly. The architecture places each lane's FIFO and
gearbox at the south edge above its pins, and no step of the flow held them there.

Lane regions
============

A scratch session ran ``global_placement`` alone on this netlist with an inclusive region for each
lane's FIFO and gearbox. Regions of 52 by 40 um at the south edge stopped at once::

    [ERROR GPL-0301] Utilization 127.105 % exceeds 100%.

since lane 0's region held 1,083 um2 of fixed cells. Regions from 30 to 70 um up (lane 3 from 36
um, above the keep-out) placed every lane's FIFO and gearbox inside them, lane 0's with a mean
height of 58.7 um instead of 87 um.

The flow now takes such regions for release 1.3 (``grade/lane_regions.tcl``, with
``GRADE_LANE_BAND="20 60"`` from ``repair/repair.mk``; release 1.2's flow and hashes are as before).
Before global placement it puts each lane's 764 FIFO and gearbox cells in a region 36 um wide,
centred on the lane's data pins, from 20 to 60 um up, and lane 3's region above the keep-out::

    lane 0: 764 cells of its FIFO and gearbox in (89.4, 20.0) to (125.4, 60.0)
    lane 3: 764 cells of its FIFO and gearbox in (232.8, 36.0) to (268.8, 76.0)

The flow was started again from global placement with them. Global placement kept every lane's
FIFO and gearbox inside its region (lane 0's at a mean height of 33 um, ports 1 and 2 at 31 to 35
um, port 3 at 57 um), but detailed placement stopped::

    [WARNING DPL-0008] Region placement check failed (63).
    [ERROR DPL-0033] detailed placement checks failed.

Its improvement passes had moved 63 cells of port 3's FIFO out of their region, after its own
check before them had found none in a wrong region. The regions are meant only to guide global
placement, so the flow now removes them from the globally placed database, and was started again
from global placement.

With the regions removed after global placement, detailed placement passed, and every lane's FIFO
and gearbox stayed above its pins (lane 0's at a mean height of 32 um, ports 1 and 2 at 29 to 33
um, port 3 at 58 um). But setup at placement, with ideal clocks (``grade/trial_report.tcl`` on
``3_place.odb``), was now much worse than without the regions (-41.1 ps)::

    core_clk setup at SS: worst slack -211.2 ps, TNS -7348.7 ps, 152 failing endpoints
    header                            89     -211.2      -5510.2  u_req_in.gen_port[2].slot_ring_idx_q[1]$_DFF_P_/QN -> port2_builder.slot_start_q[4]$_DFFE_PP_/D
    other u_dma_in                    22     -164.4      -1496.6  u_dma_in.gen_buffer[4].release_q[9]$_SDFF_PN0_/QN -> u_dma_in.gen_buffer[4].free_page_q[1]$_SDFF_PN0_/D
    other u_sched                     23      -17.1       -177.0  u_sched.rank_index_q[3]$_SDFF_PN0_/QN -> u_sched.gen_port[3].order_q[2][7]$_DFFE_PP_/D
    west                               1      -67.0        -67.0  dma_wr_valid -> u_dma_in.dma_wr_room[7]$_SDFF_PN0_/D

The worst paths are the slot's first page lookup, from the slot's ring index in ``txs_req_in``
through the serial's wrap bit, 32 six-bit compares and the page encoding into the builder's slot
register, 25 levels, and the free page pick after a registered release. With the FIFOs held at the
south edge the builders sit further from the west strip, and these two paths, which crossed the die
in one cycle already, now miss. We stopped the flow in the clock tree step.

Not done
========

Release 1.3's present RTL has not been routed. The lane regions fix the lanes' placement, but the
slot lookup and the free page pick need fewer levels or a register before the layout can close at
1.0 ns; for example, the serial's wrap bit could be compared against a flag kept per page, and the
lookup could start from the entry that the scheduler picks a cycle earlier. The ``core_clk`` tree's
13 ps over repair-2's at global routing is to be judged again after that. The whole sign-off, the
own checks and the views have not been run on this RTL, and release 1.3 is not signed off.
