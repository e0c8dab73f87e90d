=====================================================================
route-3: whole make signoff from a clean checkout, stopped in routing
=====================================================================

The run is ``make signoff RECORD=--record`` of 135f8cc in a fresh clone with an empty build folder,
on 8 threads. Against route-2 it has the denser M7 to M9 grid with M5 straps over the SRAMs (run
ir-1), the synthesis hook that maps small register arrays to flops under their RTL names (run
rtl-1), and the endpoint SRAMs 4 um apart (route-2). The tree builder still built the clock trees.
The same commit passed ``make ci`` in a second clean clone beside it (run by ``.ci/run`` with an
empty home, 45 minutes while this run synthesized and placed).

The run was stopped by hand at the start of the router's second pass, after its first pass had
taken 2.5 times as long as route-2's (below). At that pace the route would have ended after this
working session, so there is no routed database and no sign-off report from this run.

Synthesis to global route
=========================

Synthesis gave 96,624 cells, 25,391 flops and 26,438.5 um2, 13 cells more than without the hook.
The floorplan came out at 52.9% utilization with the same core (293.76 by 183.60 um), and the
upper endpoint SRAM now starts at 27.792 um, 4.032 um above the lower one. Placement closed
core_clk with 4.2 ps to spare on ideal clocks.

The clock tree step needed far more hold repair than route-2's (6,875 cells) and ended short::

    [INFO RSZ-0046] Found 16083 endpoints with hold violations.
        final |   1 |   15459 |   0 |  +5.2% | -19.796 | -2661.533 | u_req_in.gen_port[2].gen_entry[5].header_q[71]$_DFF_P_/SI

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow        -72.4       -130.9        5
    core_clk   hold   fast        -19.8      -2661.5      440

The tree itself was route-2's (634.6 ps of insertion delay and 169.0 ps of skew on core_clk by
scripts/clock_tree_report.tcl, 549.3 and 138.2 ps with M5 wires, run ct-2). Which of the three
changes doubled the hold repair was not found. The first suspect is the scan chains, which are
stitched by location from names that the hook changed.

The repair after global routing closed both, with 971 more hold cells, in 31 minutes of the
stage's 58 (pin access took another 18)::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow         16.4          0.0        0
    core_clk   hold   slow         34.9          0.0        0
    core_clk   hold   fast         14.2          0.0        0
    pipe_clk   hold   fast         15.0          0.0        0
    hclk       hold   fast         15.2          0.0        0

Global routing had no overflow. The grid took some capacity from M5 and M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              686009        273754           39.91%             0 /  0 /  0
    M3             1133141        408413           36.04%             0 /  0 /  0
    M4             1016004        294301           28.97%             0 /  0 /  0
    M5             1340956        107509            8.02%             0 /  0 /  0
    M6             1019066        117904           11.57%             0 /  0 /  0
    M7              911373           733            0.08%             0 /  0 /  0

.. image:: img/route-3-grt.png

The picture is the database after global routing (``flow/image.tcl``, scaled to 1000 pixels by
ImageMagick's ``convert``).

Detailed route
==============

The router's first pass took 1 hour 57 minutes and 44.1 GB at its peak, against route-2's 46
minutes and 42.8 GB, for about the same result::

    [INFO DRT-0199]   Number of violations = 33366.
    [INFO DRT-0267] cpu time = 14:56:44, elapsed time = 01:57:21, memory = 41535.95 (MB), peak = 44057.68 (MB)
    Total wire length = 694236 um.

Route-2 had 32,298 violations and 691,235 um after the same pass. The run was stopped as the
second pass began. The wire on M2 to M6 was within 2.2% of route-2's final figures, layer by layer.

Two things grew between the runs. The cells grew by about 8,800 hold cells. The grid grew by the
shapes below, counted by pdngen on the same floorplan database with route-2's and with this run's
``flow/pdn.tcl`` (supply wires and via arrays per layer pair):

.. list-table::
   :header-rows: 1

   * - Shapes
     - route-2's grid
     - route-3's grid
   * - M4 to M5 vias
     - 32,547
     - 36,610
   * - M5 to M6 vias
     - 3,662
     - 4,014
   * - M6 to M7 vias
     - 926
     - 3,594
   * - M7 to M8 vias
     - 244
     - 3,228
   * - M8 to M9 vias
     - 244
     - 1,822
   * - M5, M7, M8, M9 straps
     - 110, 28, 18, 28
     - 218, 108, 61, 61

Which of them slowed the router was not measured. Nothing else about the routing changed, but
the machine was a different one from route-2's and may itself be slower. ``make ci`` took 50
minutes on it at 619c59a with nothing beside it, against 33 minutes at 513a87a on route-2's
machine beside a detailed route.

Outcome
=======

Neither sign-off nor the own checks ran on this run. The grid of ir-1 and the synthesis hook of
rtl-1 are still not measured in a routed layout, and route-2's open items stand. Before the next
whole run, the router's time has to come back near route-2's. The machine, the grid's M6 to M8
via arrays and the hold cells are the suspects to separate, on a copy of this run's global route.
The next whole run also takes the core_clk tree of run ct-2.
