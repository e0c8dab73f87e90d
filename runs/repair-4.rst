==========================================================================
repair-4: release 1.3 without descriptor rings, and the lane regions' cost
==========================================================================

Releases 1.0 to 1.3 (up to repair-3) kept a descriptor ring of 32 entries per (port, class). A data
packet header took a ring index at enqueue, the ring retired entries only in arrival order, and the
port's header room bit fell while either ring had fewer than 6 free entries. With deadline order, a
periodic packet due in the next service interval waits behind every packet of the current one, and
once 26 newer packets of its class had been paired behind it, the port took no header of either
class until it had been acknowledged, while the lane ran dry.

Release 1.3 now names a payload by its first page from its pairing on (specification, sections
Payload buffers and Header room). Each buffer keeps the first pages of the payloads that have
started and are not yet paired, 32 places by serial, and a register with the first page of the
next header to pair. A header paired before its payload started takes the page from the payload's
start event. The page goes through the pending slot (``slot_start``) and the hold queue, whose
release names the payload by it, and each page records its payload's first page instead of the
serial. The header room bit follows the header queue alone. The slot's first page lookup of
repair-3 (25 levels from the ring index to the builder) is gone with the rings.

Bench
=====

A new case in the schedule run, periodic_short_overtake, configures endpoints 96 (burst 1, next
deadline one interval ahead) and 97 (burst 48, due now) on port 2, class 1, service interval 1758
ticks, with 200 ns acknowledgements and credits. A 1024-byte packet holds the slot while the
periodic headers queue behind it, then two rounds of one packet of 96 and 40 of 97 follow, all
4-beat payloads. From the first periodic HEADER to the last it requires no idle block while the
engine still holds headers for the port, 13.2 ns per busy block to within one ``pipe_clk`` cycle
over the window, deadline order, and at least one packet sent after a younger one. Seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.0 ns
     - 1.111 ns
   * - repair-3 (rings)
     - fails: 30 idle of 516 blocks, 14.018 ns per busy block
     - fails: 31 idle of 517 blocks, 14.044 ns per busy block (12.64 core cycles)
   * - repair-4 (first pages)
     - passes: 0 idle of 486 blocks, 13.202 ns
     - passes: 0 idle of 486 blocks, 13.202 ns (11.88 core cycles)

::

    ERROR: port 2: 32 periodic packets sent after one with a later deadline
    ERROR: port 2: 31 idle blocks while headers for the port waited at the engine, expected none
    ERROR: port 2: 14.044 ns per busy block over 517 blocks, line rate 13.200 +/- 0.0062 ns

On the ring RTL the deadline order fails too, since only the headers that the room bit let in
can be ordered. All twelve runs pass at 1.0 and 1.111 ns on the new RTL (workload 13.200 and
11.881 cycles per block). ``signoff run signoff/txs_repair.toml --only
lock,design,bench,coverage,mutants`` passed: bench 17 of 17 (the runs took 87 s together, beside
the layout), 99.24% of lines and 98.55% of branches, mutants 28 of 30 and 20 of 20 in control
logic. The two survivors are the known ones (the hold queue's head reset term, proved equivalent,
and ``command_progress_q[5]``, hidden at exactly 1.0 ns). ``scripts/xcheck`` passed on the RTL and
the netlist. Sign-off's rtl check, run alone in a scratch configuration on a placed database of
this netlist (the experiment below), passed::

    PASS  rtl          7 of 7 items passed, 1233 s
            note: not a full proof: 262 of 85752 compare points rest on 20000 random cycles

The change was reviewed (design review, section Release 1.3 header room, rows H1 to H6). The
review found no fault in the RTL. Its faults were in the documents, among them a table that still
gave the header queue the rings' capacity, and all were mended.

Timing of the first version
===========================

The first version of the change was synthesized (106,973 cells, 27,736 flops) and placed with
repair-3's lane regions. With ideal clocks at 1.0 ns (``grade/trial_report.tcl``)::

    u_dma_in release_q -> freed_q          -177.5   the released-page count, a ripple of 20 levels
    u_dma_in busy_q -> free_page_q         -166.9   the lowest free page, a 32-bit carry chain
    u_regs ack_timeout -> timer_over        -88.2   a 16-bit ripple compare across the die
    u_dma_in alloc_idx_q -> entry page_q    -52.6   the first page table read, 32:1 and 8:1

The count is now a balanced tree, the pick is made in groups of 8 and then among the groups from
``busy_q`` alone (a released page is picked one edge later, when the free count has it as well),
the first page of the next header to pair is registered per buffer, and each buffer registers
its own copy of the port enable. The timer compare was left to repair.

Synthesis then gave 106,738 cells, 27,792 flops and 28,018.6 um2 (repair-3: 106,416, 27,064 and
27,933.1), 56.2% utilization at the floorplan in release 1.0's outline.

Placement with lane regions
===========================

Placed with repair-3's lane regions (``GRADE_LANE_BAND="20 60"``)::

    core_clk setup at SS: worst slack -158.0 ps, TNS -1819.4 ps, 64 failing endpoints
    other u_dma_in    13  -158.0   release_q -> freed_q, slews of 174 to 214 ps on long nets
    west               3  -148.1   dma_wr_class -> u_dma_in.dma_wr_room[7]
    header            25   -90.7   u_dma_in.enable_q[0] -> u_req_in.ep_op_endpoint[1]

After the clock tree, -178.2 ps with 13 failing endpoints, all of them room bits behind the west
inputs. Global routing needed 4 extra iterations and ended with no overflow, 1,230,156 um of
wire, -49.4 ps of setup at SS on one endpoint (``u_req_in.gen_port[2].slot_body_q[78]``, the
next at +6.2 ps) and +12.7 ps of hold at FF. The lane window passed at SS (data -97.0 to +31.5 ps
around the falling edge) and FF (-44.2 to +16.4 ps) with global-route parasitics. The trees
(``make repair-tree-estimate``)::

    core_clk  26802 sinks (10 macro clock pins)
             insertion delay  441.0 ps at u_req_in.gen_port[2].gen_entry[3].header_q[85]$_DFF_P_/CLK
             earliest         287.1 ps at u_regs.gen_weight[9].word_q[2]$_DFF_P_/CLK
             skew             153.9 ps
    pipe_clk    894 sinks (0 macro clock pins)
             insertion delay  270.8 ps at port2_gearbox.rest[70]$_SDFFE_PN0P_/CLK
             skew              42.4 ps

and 317.5 ps with 115.3 ps of skew (``core_clk``) and 170.0 ps (``pipe_clk``) at FF. The regions
mend ``pipe_clk`` (repair-3 without them: 368.9 ps and 108.4 ps of skew), but ``core_clk`` is now
far over 350 ps and 80 ps, and over design review row G2's 15 ps of release 1.0's even after the
usual 40 ps from global to detailed routing. We stopped the detailed router in its pin access.

The wire is 27% longer than repair-3's without regions (964,795 um), and global placement's
wirelength shows the same (HPWL 619.4 against 491.5 million database units). The global placer
takes each region out of the space of every other cell (each region also counts 1,083 um2 of
fixed cells, which are not there), so each lane's 277.7 um2 of FIFO and gearbox cells leaves about
1,100 um2 of its 1,440 um2 region empty, and the rest of the logic is packed around four empty
blocks at the south edge (picture below, left). Regions only as tall as the cells need (from 20
to 34 um) stopped global placement::

    [INFO GPL-0019] Utilization:                   -43.169 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

.. image:: img/repair-4-regions.png
   :alt: Release 1.3 placed with lane regions, four empty blocks above the lane pins

Lane cells fixed during global placement
========================================

As an experiment outside the flow, each lane's 764 FIFO and gearbox cells were put in rows at 70%
fill in a block 36 um wide from 20 um up (lane 3's from 36 um), fixed for global placement and
released for detailed placement. Global placement then ended at 558.6 million units of HPWL and
42.6 of routing overflow (regions: 619.4 and 901.5, no regions in repair-3: 491.5 and 6.7), and
with ideal clocks::

    core_clk setup at SS: worst slack -63.9 ps, TNS -422.8 ps, 30 failing endpoints

The released-page count and the pick no longer fail at all. After the clock tree, -115.7 ps with
13 failing endpoints (room bits behind the west inputs, as with the regions), and after global
routing, with 2 extra iterations and no overflow, 1,047,595 um of wire (15% less than with the
regions), +19.5 ps of setup at SS with no failing endpoint and +15.0 ps of hold at FF. The trees
with global-route parasitics::

    core_clk  26802 sinks (10 macro clock pins)
             insertion delay  398.7 ps at u_req_in.gen_port[2].gen_entry[0].crc_q[9]$_DFF_P_/CLK
             earliest         279.5 ps at u_regs.gen_weight[10].word_q[5]$_DFF_P_/CLK
             skew             119.2 ps
    pipe_clk    894 sinks (0 macro clock pins)
             insertion delay  263.9 ps at port3_gearbox.tx_data[24]$_SDFF_NN0_/CLK
             skew              38.7 ps

and 284.0 ps with 90.0 ps of skew (``core_clk``) and 160.2 ps (``pipe_clk``) at FF. The rest of
the logic sits closer to the middle of the die than with the regions, and the north-west corner
and the strip below the lane blocks are emptier (picture below). Every figure is better than with
the regions, so the flow now does this for release 1.3 (``grade/lane_blocks.tcl``, with
``GRADE_LANE_BLOCK="20 0.7"`` from ``repair/repair.mk``; the regions stay available as
``GRADE_LANE_BAND``). But ``core_clk`` is still about 50 ps over 350 ps at global routing, and the
latest sinks are the header queue entries of port 2 in ``txs_req_in``, behind their entry clock
gates, while the earliest are ``txs_regs``' weight words. The tree has not been examined stage by
stage yet. ``pipe_clk``, about 40 ps faster once routed, may come out more than 15 ps under
release 1.0's 250.2 ps.

.. image:: img/repair-4-blocks.png
   :alt: Release 1.3 placed with each lane's FIFO and gearbox fixed in a block above its pins during global placement

Not done
========

Release 1.3's present RTL is not routed. The function checks pass, but no layout of it has met the
trees: ``core_clk`` read 441.0 ps at global routing with the lane regions and 398.7 ps with the
lane blocks. The flow, started again with the blocks (``make repair-grt``), reproduced the
experiment exactly: the same global placement (558,566,502 units), the same setup after the
clock tree (-115.7 ps, 13 failing endpoints), and after global routing the same 1,047,595 um and
+19.5 ps. Its global-routed database stays in the build for the tree work that comes next. On the blocks'
global-routed database the latest ``core_clk`` sink is reached through the trunk, a level-4
driver with 72.3 fF of load (72.5 ps), a level-3 driver on a long wire (62.2 ps), the entry clock
gate of port 2's header queue entry 0 in ``txs_req_in`` (ICGx5, 36.5 fF, 87.2 ps of slew) and two
buffers behind it, while the earliest, a ``txs_regs`` weight word, sits behind a lightly loaded
gate of its own. Of the 2,000 latest sinks (353 to 399 ps), 1,500 are the header queue entries'
registers in ``txs_req_in`` (``header_q``, ``crc_q``, ``endpoint_q``, ``serial_q``), each entry
behind one large clock gate, and most of the rest are port 3's builder and the SRAM read capture
registers. The next step is to shorten and balance these gated branches of ``core_clk``, in a
step of release 1.3's own after release 1.0's tree script, judged at global routing, before the
layout is routed. The whole sign-off,
the own checks and the views have not been run on this RTL, and release 1.3 is not signed off.
Its utilization at the floorplan is 56.2% in release 1.0's outline, against 53% +- 1.5%.
