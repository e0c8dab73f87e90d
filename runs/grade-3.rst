======================================================================
grade-3: the grade's own lane leaves bring pipe_clk within 15 ps of 1.0
======================================================================

Runs grade-1 and grade-2 left the grade's ``pipe_clk`` insertion delay 21.2 and 24.4 ps over
release 1.0's at SS. In this run we first measured how well the trees can be judged before detailed
routing, then gave the grade a clock tree step of its own (``grade/lane_tree.tcl``, run from
``grade/cts_finish.tcl`` ahead of release 1.0's step after the tree builder), judged it at global
routing and routed it. It ran in the repository's build folder with ``make grade-grt``,
``grade-tree-estimate``, ``grade-final`` and ``grade-signoff RECORD=--record``, from grade-1's
placement, whose stages were not run again.

Judging a tree before it is routed
==================================

We ran ``scripts/clock_tree_report.tcl`` on the databases after the clock tree (placement
estimates) and after global routing (global-route parasitics, which ``scripts/timing_session.tcl``
now uses when the database holds routes), at SS and FF, and set them beside the routed figures.
grade-1's databases after the tree and after global routing were made again from the repository
(``make grade-grt``), and grade-2's had been kept. Insertion delay of ``pipe_clk`` (latest sink),
in ps:

.. list-table::
   :header-rows: 1

   * - Database
     - after the tree, SS / FF
     - after global routing, SS / FF
     - routed, SS / FF
     - routed less global route, SS / FF
   * - release 1.0 (route-9's flow)
     - 305.9 / 209.2
     - 284.0 / 177.9
     - 250.2 / 158.8
     - -33.8 / -19.1
   * - grade-1
     - 353.4 / 257.3
     - 312.5 / 205.1
     - 271.4 / 178.2
     - -41.1 / -26.9
   * - grade-2
     - 331.0 / 223.7
     - 313.5 / 192.7
     - 274.6 / 168.2
     - -38.9 / -24.5
   * - grade-3
     - (not read)
     - 299.0 / 189.6
     - 256.0 / 163.8
     - -43.0 / -25.8

The figures after the tree are no guide for a change of the tree's shape: they came 56 ps over the
routed ones for release 1.0 and grade-2 but 82 ps for grade-1, whose long leaf wire the placement
estimate, with the platform's clock wire resistance of 2.7 times M5's, overstates. After global
routing the two grades read 38.9 and 41.1 ps over at SS and 24.5 and 26.9 ps at FF, and release 1.0
reads less. We therefore judged every attempt at global routing with the grades' offsets, 38.9 to
41.1 ps at SS and 24.5 to 26.9 ps at FF, and routed it only when the corrected figure lay at least
5 ps inside the tolerance at both corners. ``core_clk`` read 342.1 / 244.5 ps after global routing
in every grade run (release 1.0: 350.0 / 252.2) and 310.8 to 313.1 / 211.6 to 213.1 routed.

The lane leaves before
======================

``scripts/lane_tree_report.tcl`` gives each lane's leaves, their drivers and the latency at each
stage. Release 1.0's routed tree and grade-1's after global routing, at SS (loads per leaf, of them
lane flops, and the latest flop on the leaf):

.. list-table::
   :header-rows: 1

   * - Lane
     - release 1.0, routed
     - grade-1, global route
   * - 0
     - 3 leaves at y 4.5 to 14.4 um: 27/17, 24/17, 14/2 loads; driver ``clkbuf_2_0`` at (129.7, 22.0)
       with 14 loads; latest 250.2 ps
     - 3 leaves at y 4.7 to 6.9: 28/21, 22/14, 22/1; driver at (134.7, 37.7) with 14 loads; 290.1
   * - 1
     - 2 leaves at y 3.6 and 3.9: 26/25, 13/11; the same driver; 242.3
     - 3 leaves: 22/21, 17/14, 5/1; the same driver, leaf inputs 249 ps against 232 for lane 0;
       312.5
   * - 2
     - 3 leaves: 29/28, 15/6, 10/2; driver at (220.7, 39.0) with 12 loads; 239.7
     - 3 leaves: 27/26, 16/8, 10/2; driver at (218.9, 45.2); 287.3
   * - 3
     - 2 leaves: 28/27, 15/9; drivers at (248.5, 49.0) and (220.7, 39.0); 235.9
     - 2 leaves: 29/28, 16/8; drivers at (245.9, 45.2) and (218.9, 45.2); 278.7

The tree builder puts each driver of leaves at a branch point of its own tree rather than among the
leaves: grade-1's driver of lanes 0 and 1 stood 11 um above the middle of its leaves, and the one
over port 0's northern registers stood below all of them. Its leaves of the lane flops mixed them
with other registers and strung them along the pins.

The step
========

``grade/lane_tree.tcl`` runs after the tree builder and before release 1.0's step:

- each lane's 36 launch flops are split by position into two leaves of 18, as many as release
  1.0's lane leaves hold, each a ``BUFx24_ASAP7_75t_L`` at the middle of its flops beside the pins,
  hung from the driver that held most of the lane's flops; leaves left with no register are taken
  out with their dummy loads;
- a driver of more leaves than release 1.0's largest (14) is split by position, the second part
  with a buffer of its own from the same net;
- every driver of ``pipe_clk`` leaves then stands at the middle of the box of what it drives, near
  the south edge for the lanes (y 26 to 29 um);
- the lane clock gate joins one of its lane's leaves before global routing, in release 1.0's
  ``flow/lane_clock.tcl``, as before.

We tried four forms of the step on grade-1's database after the tree, each with a global route
alone in a scratch session (``global_route`` after the lane stage, without pin access and repair;
on grade-1's and release 1.0's databases this read within 0.8 to 2.4 ps of the flow's global
routing stage). At SS, latest launch flop and latest other ``pipe_clk`` register:

.. list-table::
   :header-rows: 1

   * - Form
     - launch flops
     - other registers
   * - grade-1 as built
     - 311.6
     - 302.9
   * - lane leaves under the old drivers, drivers not moved
     - 316.3
     - 304.9
   * - lane leaves, drivers moved to their middle
     - 300.1
     - 293.6
   * - each lane on a branch of its own from the level above
     - 269.6
     - 308.5 (that level's doubled load slows every other branch by 7 to 10 ps)
   * - lane leaves, drivers split above 14 loads and moved (kept)
     - 282.0
     - 295.3

The kept form read 299.0 / 189.6 ps in the flow's global routing stage. Corrected by the offsets
above, that is 257.9 to 260.1 ps at SS and 162.7 to 165.1 ps at FF, 7.7 to 9.9 and 3.9 to 6.3 ps
over release 1.0's, so it was routed. The latest sink is now port 0's gearbox register
``rest[66]`` under the driver of port 0's northern leaves, which spans 102 um and was left as it
was, since it holds 11 leaves.

After, routed
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - grade-1
     - grade-3
   * - pipe_clk insertion delay, skew at SS
     - 250.2, 53.1 ps
     - 271.4 (+21.2), 69.0 ps
     - 256.0 (+5.8), 53.9 ps
   * - pipe_clk insertion delay, skew at FF
     - 158.8 ps
     - 178.2 (+19.4), 59.8 ps
     - 163.8 (+5.0), 43.6 ps
   * - core_clk insertion delay, skew at SS
     - 303.4 ps
     - 313.1 (+9.7)
     - 310.9 (+7.5), 70.0 ps
   * - core_clk insertion delay, skew at FF
     - 215.5 ps
     - 213.1 (-2.4)
     - 214.3 (-1.2), 44.0 ps
   * - lane window at SS, FF (t at the pins, ps)
     - within
     - -111.3 to -18.1, -57.3 to -2.6
     - -111.9 to -20.9, -57.5 to -8.3
   * - setup at SS, hold at FF (sign-off)
     - 
     - +30.5, +10.1 ps
     - +22.9, +8.7 ps
   * - router: first pass, peak
     - 45.5 GB
     - 30,789 violations, 33,187 MB
     - 30,888 violations, 33,372 MB, 0 at the end, 34 min 44 s

The lane leaves now sit in pairs beside each lane's pins, and their latest flop is 264 to 281 ps
at global routing, under the other registers. Each lane's leaf input is within 13 ps of the others
(223.6 to 236.6 ps at SS after global routing), against 224 to 249 ps in grade-1.

.. image:: img/grade-3-lanes.png

The south 60 um of release 1.0 (top), grade-1 after global routing (middle) and grade-3 (bottom):
each lane's launch flops and leaves in a colour of their own, the drivers of the lane leaves in
red.

Sign-off and own checks
=======================

``make grade-signoff`` on the final database gave SIGNOFF FAIL, 27 checks passed, and every own
check passed: the clock tree report at SS and FF (figures above), the lane window at SS and FF,
scan shift through all 16 chains, the four-state simulation, utilization, SLVT 3.0% and the
electrical report in both modes at every corner. Sign-off's figures: setup +22.9 ps at SS and hold
+8.7 ps at FF, IR drop 2.47%, power 98.3 mW, 695,404 um of wire, frozen ports, pins, pin order,
outline, M8 and M9 unchanged against release 1.0's final database, goals met.
``make grade-views`` built the views of this database and every view check passed.
``runs/signoff.csv`` keeps grade-1's row for ``txs_1ghz``, since this sign-off failed.

A marker that the router did not report
=======================================

The two failed checks are one marker, in routing and in the deck alike::

    FAIL  drc          3 of 4 items passed
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (62.56, 140.26) in txs
    FAIL  routing      5 of 6 items passed
          fail rules/Corner_Spacing/M3: 1 ... net13408 and net18330 at 62.559 140.265 um

The router had ended with 0 violations, but its own check (``drt::check_drc``) finds the marker on
5_2_route.odb already, with 1.87 and 2.47 um gcell grids alike (178 and 94 markers in all over the
die; sign-off's own tiles of three sizes agree on this one alone). We wrote a stage after routing
that found such markers over the whole die and routed their nets again in windows with
``flow/eco_route.tcl``, as the split stage does (commit bf705a0). It found exactly this marker in
5 min 22 s, but the repair did not converge. With the two nets alone, each of three rounds left
three new corner spacing markers against nets that the windowed route holds as special wires, and
the blockages of one round only moved them. Adding the other nets of those markers left the third
round's router at one violation, and adding the signal nets of every cell within 2 um (101 nets)
left 18 markers on routed nets in the window's check, which uses one grid, so that some of them
may be artefacts (they were not read one by one). The stage was taken out again, and the marker stands in ``signoff/pending``.

We then tried a repair on the whole database in a scratch session, not in the flow: the two nets'
wires destroyed between ``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route`` on 14 threads. It stopped 1 min 49 s in, at 29.1 GB, with no violation left so
far::

    [ERROR DRT-1231] Pin port2_hold_queue.g_entry\[2\].body\[33\]$_DFF_P_/SE does not have access point

That net was not touched. Destroying its wires too and running again is the next attempt, and then
the whole ``make signoff`` of the three releases, which was not run in this session.
