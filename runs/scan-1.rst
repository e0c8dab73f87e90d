===================================================
scan-1: scan chains stitched again after the tree
===================================================

We ran trials on copies of route-3's placed database and of ct-2's trial i, in scratch folders
outside the repository, while the next whole run (route-4) synthesized and placed. They were to find
why the tree step needed twice route-2's hold cells, and how fast the router now is on this
machine.

Hold cells
==========

Each hold cell of ct-2's trial i after the tree was followed to the pin it drives. Of 12,732
delay cells (all HB4xp67), 10,115 drove a scan input, 178 a scan flop's D, and the rest fed
logic or further delay cells. A typical scan path, at FF with placement parasitics::

    u_regs.gen_weight[2].word_q[23]$_DFF_P_/CLK     234.91   (gated branch, via the ICG)
    u_regs.gen_weight[2].word_q[23]$_DFF_P_/QN      276.56
    hold15325/Y (HB4xp67_ASAP7_75t_R)               325.30
    link_up_q[3]$_SDFF_PN0_/SI                      325.37
    link_up_q[3]$_SDFF_PN0_/CLK                     310.33   (free branch, leaf buffer)
    slack (MET)                                      24.54

The chains were stitched at global placement by location alone, so neighbours on a chain sit on
different leaves, often one behind a clock gate and one not. The tree clocks those up to 75 ps
apart at FF, and each such link took one or two delay cells to meet 10 ps of hold uncertainty and
the repair's 15 ps margin.

Fix
===

``flow/cts_finish.tcl`` now takes the chains apart after the tree (scan inputs let go, hop buffers
and the buffers they leave idle removed) and stitches them again over the same stripes, with the
flops of one leaf net in turn and the leaves taken as a U by their centres
(``stitch_scan_chains ... leaf`` in ``flow/scan.tcl``). Only the link from one leaf to the next
can still see the tree's skew. Chain lengths are unchanged (1,877 or 1,878 on core_clk, 439 on
pipe_clk, 102 on hclk), and 67 hops over 25 um got a buffer, against 34 before.

On route-3's placed database, with the flow's clock tree step as committed (6 threads):

.. list-table::
   :header-rows: 1

   * - Clock tree step
     - ct-2 trial i (chains by location)
     - scan-1 (chains by leaf)
   * - Hold endpoints before repair
     - 12,278
     - 2,568
   * - Hold cells inserted
     - 12,732
     - 3,929
   * - core_clk setup, SS (ps)
     - -42.3 over 2 endpoints
     - -42.3 over 2 endpoints
   * - core_clk hold, FF (ps)
     - +2.6
     - +15.0
   * - Time of the step
     - 13.6 minutes (route-3's)
     - 9.3 minutes

and through global routing with its repair (6 threads, beside other jobs):

.. list-table::
   :header-rows: 1

   * - Global routing step
     - ct-2 trial i
     - scan-1
   * - Hold endpoints before its repair
     - 793
     - 245
   * - Hold cells it inserted
     - 207
     - 238
   * - core_clk setup, SS / hold, FF (ps)
     - +20.2 / +15.0
     - +23.5 / +15.0
   * - Usage of M2, M3, M4, M5, M6
     - 39.1, 35.3, 27.5, 7.1, 10.7%
     - 40.1, 35.9, 28.4, 7.6, 11.3%

Neither had overflow. The lane outputs read -72 to -61 ps of setup and down to -23.5 ps of hold at
FF in this step's report, as in trial i. The report loads both corners, which mixes the forwarded
clocks' latencies, and the lanes are judged one corner at a time by ``make lane-window`` and
sign-off.

The scan shift simulation passed on the restitched database after the tree (``4_cts.odb``), once
it had models for the SLVT clock gates that the own tree uses::

    chain 0: length 1877, 257 bits checked, 0 wrong
    ...
    chain 15: length 102, 2032 bits checked, 0 wrong
    forwarded clock changes in shift: 0
    SCAN PASS

Router speed
============

The router's first pass was started on trial i's global route (own tree, chains by location) and
stopped partway, to compare its pace with route-3's on this machine:

.. list-table::
   :header-rows: 1

   * - First pass
     - route-3, 8 threads
     - trial i, 8 threads
     - trial i, 14 threads
   * - Pin access (minutes)
     - 17.4
     - 16.2
     - 10.8
   * - First tenth / fifth (minutes)
     - 6.8 / 12.0
     - 4.9 / 9.2
     - 2.8 / 5.0
   * - Memory at a tenth / fifth / half (GB)
     - 18.0 / 29.9 / 36.8
     - 17.8 / 29.4 / not reached
     - 19.0 / 30.3 / 36.8

Trial i on 8 threads reached a fifth of the pass in 9.2 minutes, in line with route-2's 46
minutes for the whole pass. Route-3's slow pass therefore came with its 3,500 more hold cells or
with the trials that ran beside it, not with the denser grid, which trial i has too. Which of the
two it was was not separated. On 14 threads the router runs 1.7 times as fast in about the same
memory, so the flow now routes on 14 threads with nothing beside it (``ROUTE_CORES`` in
``flow/flow.mk``).

Outcome
=======

The chains stitched by leaf enter the flow, and route-4 is the first whole run with them. The
routed result, sign-off's hold in shift mode, and the clock-tree and lane reports after routing were
not measured here.
