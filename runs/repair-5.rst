========================================================================
repair-5: release 1.3's upper clock drivers moved, routed, trees over G2
========================================================================

Run repair-4 left release 1.3's ``core_clk`` tree at 398.7 ps with 119.2 ps of skew after global
routing, about 55 ps over what release 1.0's 303.4 ps allows once the usual 40 ps from global to
detailed routing is taken off (design review row G2: within 15 ps at SS and FF). ``pipe_clk`` read
263.9 ps, which the same offset puts about 25 ps under release 1.0's 250.2 ps.

Where the time went
===================

We timed every ``core_clk`` sink on repair-4's database after global routing and grouped the late
ones by the clock gate or level-3 driver above them (``scripts/timing_session.tcl`` with a query of
our own, SS, no derates)::

    LATE  398.7   127 u_req_in.gen_port[2].gen_entry[0].u_entry_gate.u_icg
    LATE  395.2   127 u_req_in.gen_port[2].gen_entry[1].u_entry_gate.u_icg
    ...
    LATE  364.2   127 u_req_in.gen_port[3].gen_entry[2].u_entry_gate.u_icg
    LATE  364.1   734 free/core_clk_l3_1751

The median sink was at 332.2 ps. The eight entry gates of port 2's header queue came 50 to 65 ps
after it. Each gate stands at the centre of its entry's registers, which the placer spreads over
120 um along the header's data path, so the gates lie near the middle of the die, 8 um from the
level-5 driver. Yet they were clocked through a level-4 driver 106 um away in the north-east and
a level-3 driver 108 um back::

    core_clk_l5_1758       ( 139.4,  79.0)                             113.8 ps
    core_clk_l4_1757       ( 208.8, 115.7) fo 8, loads x 142-272 y 74-158   188.7 ps
    core_clk_l3_1742       ( 142.4,  74.1) fo 4                          254.3 ps
    ..gen_entry[0].u_entry_gate.u_icg  ( 143.8,  74.7) ICGx5_SL           305.2 ps

Release 1.0's tree step places each driver at the centre of its loads. Below the level-2 drivers a
group is small and the centre is close to every load, but above them a group spans a quarter of
the die, and a load near the die's centre is reached from a driver out in its quadrant and back.

Trials on the tree
==================

We tried each change on repair-4's database after the tree (``4_cts.odb``), in a scratch session
that edits the tree, estimates the wires from placement with ``core_clk``'s clock wires on M5 as
the tree step does, and times every sink at SS and FF without derates. On the unchanged database
this estimate read 391.9 ps at SS and 279.4 ps at FF, against 398.7 and 284.0 ps after global
routing, so it ranks trees well enough. Latest ``core_clk`` sink at SS, and the spread from the
earliest sink's latest arrival:

.. list-table::
   :header-rows: 1

   * - Change to repair-4's tree
     - median (ps)
     - latest (ps)
     - spread (ps)
   * - none
     - 325.8
     - 391.9
     - 94.0
   * - ICGx8DC in place of every ICGx5_ASAP7_75t_SL
     - 325.6
     - 373.9
     - 81.4
   * - a level-4 driver of its own, fed from level 5, for the two level-3 drivers of port 2's gates
     - 325.1
     - 377.4
     - 113.4
   * - level-4 drivers at their feed (level 5)
     - 333.3
     - 393.1
     - 118.6
   * - level-4 drivers halfway towards their feed
     - 313.5
     - 351.0
     - 76.2
   * - levels 4 and 3 halfway
     - 301.4
     - 343.0
     - 76.2
   * - levels 5, 4 and 3 halfway
     - 293.4
     - 330.7
     - 71.0
   * - levels 5 to 2 halfway
     - 291.7
     - 333.2
     - 75.5
   * - levels 5, 4 and 3, 0.4 and 0.7 of the way
     - 296.2, 298.4
     - 337.3, 349.6
     - 72.3, 92.0

A driver of its own for the central gates moved them, but others with them became early, and a
gate cell one size up helped only the gates. Moving the upper drivers towards their feed helped
every branch, and halfway was best. The flow now moves the drivers of levels 3 and up (those fed
from the trunk or a level 4 or higher) halfway towards their feed in release 1.3's tree step
(``grade/core_tree.tcl``), before release 1.0's step hangs the SRAMs and repairs timing. The
levels at and below the level-2 drivers keep their loads' centres.

``pipe_clk`` is built by the tree builder and the grade's lane leaves, and nothing in it is long,
so we delayed its root. A chain of buffers right after the port, tried on the same database:

.. list-table::
   :header-rows: 1

   * - After the ``pipe_clk`` port
     - latest at SS (ps)
     - latest at FF (ps)
   * - nothing
     - 251.1
     - 150.1
   * - BUFx2_ASAP7_75t_R
     - 278.3
     - 161.9
   * - BUFx4f_ASAP7_75t_L
     - 241.9
     - 147.5
   * - two BUFx2_ASAP7_75t_L
     - 281.5
     - 167.0
   * - three BUFx2_ASAP7_75t_SL
     - 284.5
     - 172.1
   * - three BUFx2_ASAP7_75t_L
     - 301.4
     - 177.0

A single buffer lengthens SS about twice as much as FF, and a cell that sharpens the port's edge
shortens the tree. Three small SLVT buffers add about 33 ps at SS and 22 ps at FF, which with the
grades' offsets from global routing to the routed tree (38.9 to 43.0 ps at SS, 24.5 to 26.9 ps at
FF, run grade-3) lands within a few ps of release 1.0's 250.2 and 158.8 ps at both corners. The
chain stands beside the port (``grade/pipe_delay.tcl``, cells from ``GRADE_PIPE_DELAY`` in
``repair/repair.mk``). The lane windows compare each lane's data with its own forwarded clock, both
behind the chain, so they do not move.

Global routing
==============

The flow from the clock tree on (``make repair-grt``, then ``make repair-tree-estimate``), on
repair-4's placement, which did not change:

.. list-table::
   :header-rows: 1

   * - After global routing
     - repair-4
     - repair-5
   * - ``core_clk`` latest sink and skew, SS
     - 398.7 ps, 119.2 ps
     - 341.7 ps, 94.1 ps
   * - ``core_clk`` latest sink and skew, FF
     - 284.0 ps, 90.0 ps
     - 249.6 ps, 79.9 ps
   * - ``pipe_clk`` latest sink and skew, SS
     - 263.9 ps, 38.7 ps
     - 294.2 ps, 43.3 ps
   * - ``pipe_clk`` latest sink and skew, FF
     - 160.2 ps, 29.1 ps
     - 179.9 ps, 27.4 ps
   * - setup at SS, hold at FF (``core_clk``)
     - +19.5 ps, +15.0 ps
     - +9.2 ps, +15.0 ps
   * - wire, overflow
     - 1,047,595 um, none
     - 1,046,948 um, none

The latest ``core_clk`` sinks are now the deadline registers of the header queue entries, behind
small gates, and the earliest are the page tables of port 2's payload buffers in ``txs_dma_in``.
The lane window passed at SS (data -77.8 to +37.4 ps around the falling edge) and at FF (-36.0 to
+18.9 ps) with global-route parasitics. With the grades' offsets to the routed tree both clocks
were expected within 15 ps of release 1.0's at both corners, so the layout was routed.

Routing
=======

Detailed routing on 14 threads::

    [INFO DRT-0199]   Number of violations = 35011.      (after the first pass)
    [INFO DRT-0199]   Number of violations = 3997.       (after the second)
    [INFO DRT-0199]   Number of violations = 2304.       (after the third)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 19:12:12, elapsed time = 01:33:25, memory = 31363.86 (MB), peak = 36261.69 (MB)

The route check found no marker at both gcell grids (201 at 1.87 um and 79 at 2.47 um, none at
both), so the route repair stage wrote ``clean``. The ECO stage needed no threshold voltage swap,
added or resized 4 cells for hold and routed 6 nets again.

The trees on the routed database, before the filler cells, with extracted parasitics
(``scripts/clock_tree_report.tcl``, no derates), against release 1.0's routed figures:

.. list-table::
   :header-rows: 1

   * - Routed
     - SS
     - FF
     - release 1.0 (SS, FF)
   * - ``core_clk`` latest sink
     - 323.5 ps (+20.1)
     - 236.2 ps (+20.7)
     - 303.4, 215.5 ps
   * - ``core_clk`` skew
     - 90.4 ps
     - 76.0 ps
     - 68.3 ps at SS
   * - ``pipe_clk`` latest sink
     - 276.5 ps (+26.3)
     - 169.0 ps (+10.2)
     - 250.2, 158.8 ps
   * - ``pipe_clk`` skew
     - 48.0 ps
     - 
     - 53.1 ps at SS

The routed trees read only 18.2 ps (``core_clk``) and 17.7 ps (``pipe_clk``) under the global
route's figures at SS, against 38.9 to 43.0 ps in the grade's runs and 39.7 ps in repair-2. Global
routing's estimate overstates long clock wires most, and this layout has few of them: the moved
drivers shortened ``core_clk``'s upper wires, and the lane blocks put ``pipe_clk``'s leaves beside
their drivers. The offset is therefore a property of the tree, not of the flow, and the expected
values that sent this layout to routing were about 20 ps too low. ``core_clk`` misses design
review row G2 by about 5 ps at SS and 6 ps at FF, its skew misses 80 ps at SS, and ``pipe_clk``
misses G2 by 11 ps at SS, where the delay chain that was meant to bring it up to release 1.0's now
overshoots.

The latest ``core_clk`` sinks are the deadline registers of the header queue entries, behind small
gates at the west edge, whose stages from the level-3 driver down each run 45 to 56 ps over wires of
about 50 um, and the earliest are the page tables of port 2's payload buffers in ``txs_dma_in``,
near the die's centre, whose stages from the level-4 driver down take 22 to 38 ps. Every register
has the same number of stages, so the skew is the difference in wire, which release 1.0's step
does not balance.

ECO stage
=========

The ECO stage (``flow/eco.tcl``) extracted the routed database and timed it in its own sessions::

    ECO: 0 threshold voltage swaps, 0 nets still over a limit
    ECO: after the swaps setup WNS 0.2 ps, hold WNS -1.0 ps, margins 5 and 2 ps; 0 ports without a buffer
    ECO: 4 new or resized cells
    ECO: 6 nets to route again

Its second step routes the changed nets from the session that ran the extraction, whose wires have
lost their patches, a weakness that the script states. Here its detailed routing counted 1,421,359
and then 2,286,482 violations and held 45 GB of the machine's 47 at 70% of its work, and we stopped
it. The make went on with the database of the swaps (the routed one, since there were none), but
the split stage that follows assumes that the ECO was left with loads over a slew limit and
stopped::

    Error: eco_split.tcl, 47 ECO split: no pin over a limit in 5_4_eco_swap_0_electrical.rpt

So no final database, GDS or sign-off came out of this run. Setup at SS is +0.2 ps and hold at FF
-1.0 ps in the ECO's own timing, under the margins that it keeps for sign-off.

.. image:: img/repair-5.png
   :alt: Release 1.3 routed in run repair-5, the payload SRAMs along the north edge, the lane blocks above the south edge and the keep-out in the south-east corner

Trial after the run
===================

From the same placement, in a scratch folder, the tree step was run again with two changes that the
routed figures called for: the trunk repeaters are spaced again for the top driver's new place
(none now, since it stands 97.4 um from the root buffer), and ``GRADE_PIPE_DELAY`` holds one
BUFx2_ASAP7_75t_SL instead of three. After global routing (``make repair-tree-estimate`` on the
scratch database):

.. list-table::
   :header-rows: 1

   * - After global routing
     - repair-5
     - trial
   * - ``core_clk`` latest sink and skew, SS
     - 341.7 ps, 94.1 ps
     - 326.9 ps, 93.5 ps
   * - ``core_clk`` latest sink and skew, FF
     - 249.6 ps, 79.9 ps
     - 240.8 ps, 79.3 ps
   * - ``pipe_clk`` latest sink, SS and FF
     - 294.2 ps, 179.9 ps
     - 261.5 ps, 161.8 ps
   * - setup at SS, hold at FF (``core_clk``)
     - +9.2 ps, +15.0 ps
     - +10.4 ps, +15.0 ps

With repair-5's offsets to the routed tree (18 ps at SS, 13 ps at FF) that puts ``core_clk`` about
6 ps over release 1.0's at SS and 12 ps at FF, and ``pipe_clk`` about 6 and 10 ps under, all within
G2's 15 ps, but the skew stays at about 90 ps at SS. The root buffer's longer wire took back about
half of the repeater's stage. Both changes are now in the flow (``grade/core_tree.tcl``,
``repair/repair.mk``). The trial was not routed, and the skew still needs the early branches
slowed.

Not done
========

Release 1.3 is not signed off, and this layout does not meet design review row G2: ``core_clk``
is 20.1 ps over release 1.0's at SS and 20.7 ps at FF with 90.4 ps of skew at SS, and ``pipe_clk``
26.3 ps over at SS. The lane windows pass on the routed database (``make lane-window``, data from
-80.9 to +37.6 ps around the falling edge at SS and -31.0 to +21.0 ps at FF, every lane). The
whole sign-off, the other own checks and the views were not run on it. What the next layout needs, from the figures above:

- The trunk repeater and two of the three ``pipe_clk`` buffers go, as in the trial above, which
  was not routed.
- The branches with short wires near the die's centre, the earliest by 90 ps at SS, are slowed by
  threshold voltage (a swap keeps each cell's footprint, so it needs no new routing), or the tree
  step balances by wire length.
- The ECO stage needs a way to route hold cells that does not start from the extracted session,
  as the split stage does for slew, or the layout needs more hold margin before it, so that the ECO
  has nothing to add.
- Release 1.3's utilization at the floorplan stays at 56.2% (``repair_utilization`` in
  ``signoff/pending``).
