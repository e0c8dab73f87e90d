============================================
ct-1: why core_clk's tree is late and uneven
============================================

We ran the clock tree alone (no repair, no routing) on copies of route-2's placed database, with the
flow's own tree settings, and measured it with ``scripts/clock_tree_report.tcl`` at SS. The flow as
it stands gives 642.6 ps of insertion delay and 183.4 ps of skew on core_clk there, equal to
route-2's own tree database. Targets are 350 and 80 ps.

Cause
=====

With the SRAM pins detached, the tree builder sees core_clk's 436 clock gate pins as macro
sinks. It builds one tree to the gates (109 leaves, depth 5) and one to the 7,439 ungated flops
(depth 6 to 7), then a tree of its own below every gate, even the ring gates with 7 flops. Its
latency balancer then pads every branch to the slowest gated path, 53 delay buffers in all, five
of them in series at the root of the register tree::

    core_clk (in)                 0.058
    delaybuf_48_core_clk/Y        0.108
    ...
    delaybuf_52_core_clk/Y        0.220
    clkbuf_regs_0_core_clk/Y      0.248

The slowest gated path starts late (the SDC's BUFx2 at the port drives 85 um to the roots, 112
ps), reaches the gates' clock pins at 370 to 556 ps, and adds 27 to 45 ps in the gate and 52 to
130 ps below it. Without the delay buffers the register tree alone would arrive at 353 to 443
ps. The balancer's estimate and STA then disagree on long leaf nets in the gate tree and on
gates that global placement left near their enable logic, up to 45 um from their registers, which
is where the skew comes from (latest sinks in the DMA ring registers at 643 ps, earliest in a hold
queue entry at 459 ps).

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial (tree alone)
     - core_clk insertion / skew (ps)
     - pipe_clk (ps)
     - Clock buffers (delay buffers)
   * - flow as it stands
     - 642.6 / 183.4
     - 340.3 / 115.2
     - 3,731 (53)
   * - macro clustering of 20 sinks within 50 um
     - 628.5 / 192.5
     - 340.3 / 115.2
     - 3,621 (36)
   * - sink clustering of 50 within 60 um
     - 642.9 / 183.5
     - 307.8 / 98.2
     - 3,398 (54)
   * - gates moved to their registers' centre
     - 627.4 / 147.3
     - 333.8 / 107.1
     - 3,748 (55)
   * - and ICGx4 LVT gates and a BUFx24 at the port
     - 585.3 / 143.8
     - 335.0 / 107.1
     - 3,755 (59)
   * - gates cloned by location (up to 32 flops within 30 um), no tree below them, port buffer
     - 528.8 / 162.4
     - 335.3 / 110.5
     - 928 (0)

``-delay_buffer_derate 0`` changed nothing, and other clone sizes did no better (529 to 608 ps,
159 to 242 ps, two of them over the 60 ps clock slew limit). None comes near 350 and 80 ps.

The report reads the tree before routing with the platform's clock wire resistance (51 ohm/um),
while the tree is built for M5 (19 ohm/um). With M5's value the flow's own tree reads 575.1 / 165.2
ps, against route-1's 532.1 / 165.0 ps once routed.

Outcome
=======

No flow change is taken from these trials. Moving and strengthening the gates and buffering the
port gains about 60 ps of insertion and 40 ps of skew, which is not enough, and its effect on the
gates' enable timing and on equivalence was not checked. Meeting the targets likely needs the
gates placed as nodes of one tree, or a trunk built by hand and the tree builder given the tap nets
(``-clk_nets``). Neither was tried.
