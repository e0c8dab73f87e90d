======================================================================
route-9: whole make signoff at 99d61be, release 1.0 and release 1.1
======================================================================

We ran ``make signoff RECORD=--record`` from a clean clone of 99d61be in a scratch folder outside
the repository, on 15 cores, from 00:35 to 02:43 (2 h 7 min). The make builds release 1.0 from its
sources and signs it off, and beside 1.0's sign-off it builds release 1.1's ECO on 1.0's routed
database and signs that off with its own configuration. The clone had the locked files beside it,
so lock was judged in both runs. The make ended with status 0.

Release 1.0 gave SIGNOFF PASS, 28 checks passed. Release 1.1 gave SIGNOFF OPEN, 28 checks passed
and equivalence open on its pending row, which is a fault of the command (see below). Every own
check and view check passed on both databases. Release 1.1 is therefore not signed off.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - 1.0 synthesis
     - 00:38
     - 96,614 cells before scan, netlist equal to route-8's (same sha of ``1_2_yosys.v``)
   * - 1.0 floorplan and placement
     - 00:54
     -
   * - 1.0 clock tree
     - 00:58
     -
   * - 1.0 global routing with repair
     - 01:10
     -
   * - 1.0 detailed routing
     - 01:48
     - 0 violations after 7 passes (30,762 after the first), peak 44.7 GB (``DRT-0267``)
   * - 1.0 ECO stage and finish
     - 01:57
     - ``ECO: no change``; ``6_final.def`` equal to route-8's
   * - 1.1 patched sources, synthesis and change
     - 02:00
     - 16 cells added, 17 fillers removed, 22 added, 31 nets to route
   * - 1.1 windowed routing and its check
     - 02:09
     - two rounds, see below
   * - 1.1 repair step
     - 02:13
     - ``ECO: no change`` (setup +30.5 ps, hold +6.8 ps)
   * - 1.1 finish and GDS
     - 02:20
     -
   * - both sign-offs, checks and views
     - 02:43
     - 1.0 SIGNOFF PASS, 1.1 SIGNOFF OPEN

The machine's memory peaked at 45.4 GB used (``free``, every 30 s) during 1.0's detailed routing,
with 3.0 GB left.

Release 1.0 unchanged
=====================

This commit changed scripts that 1.0's build runs: ``flow/eco.tcl`` in its comments only, and
``scripts/checks.mk`` and ``scripts/xcheck``, which gained options with 1.0's values as defaults.
The rebuilt 1.0 has route-8's synthesized netlist and ``6_final.def`` byte for byte (md5
5c7505cb... and 933c8aae...). Its GDS and ODB files differ in their bytes, as each write does, and
its sign-off figures equal route-8's in ``runs/signoff.csv`` to the last digit.

Release 1.1's ECO
=================

The change script placed its cells as in run eco-7. Routing took two rounds::

    ECO route check: 2 boxes, 39 markers, 2 on routed nets
    ECO route check: 2 markers on routed nets, added to 5_3_eco_blockages.txt
    ECO route: 2 obstructions from markers of an earlier check
    ECO route check: 2 boxes, 37 markers, 0 on routed nets
    ECO route check: clean

The two markers were the corner spacing between ``_024339_`` and ``core_clk_leaf_83_net`` found in
eco-7. Each round routed the 31 nets with 0 router violations, in 3 min 50 s and 3 min 38 s with
peaks of 3.15 and 3.17 GB (``/usr/bin/time``). Sign-off's routing check then passed on the ECO's
database. The frozen check compared the result with 1.0's ``6_final.odb``::

    PASS  frozen       6 of 6 items passed, 322 s
    PASS  goals        7 of 7 items passed, 0 s

with 16 cells added, none removed, moved or resized, and 31 nets routed again, each at or inside
its goal.

Equivalence::

    ERROR equiv        5 of 6 items passed
            error registers: 119 of 25395 registers' next states are undecided:
            port0_builder.crc_beat_term[0], ... [open: tool: ...]

    equiv_bdd: 119 undecided points in build/eco/signoff-full/equiv/points.txt
    UNSATISFIABLE  Time =     0.00 sec
    equiv_bdd: PASS: the miter of all 119 points is constant 0

The registers and the cause are those of eco-7. The rtl check, which compares the same netlist with
the patched RTL itself, passed with 250 of 78,489 points resting on random cycles (252 for 1.0).

Release 1.0 against release 1.1
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Cells added, removed, moved, resized
     - n/a
     - 16, 0, 0, 0 (and 22 fillers for 17)
   * - Nets routed again
     - n/a
     - 31
   * - ECO routing, time and peak
     - n/a
     - 2 rounds of 3 min 50 s and 3 min 38 s, 3.2 GB, plus a 45 s check of 6.6 GB each
   * - Detailed router's peak
     - 44.7 GB
     - no whole-die routing
   * - Setup, func SS
     - +30.5 ps
     - +30.5 ps
   * - Worst hclk setup, func SS
     - +535.3 ps (``ahb_hsize[0]``)
     - +328.1 ps (``ahb_haddr[6]``, through the decode)
   * - Hold, FF / TT / SS
     - +6.8 / +10.1 / +13.7 ps
     - the same
   * - Static IR drop
     - 1.98%
     - 1.98%
   * - Power at SS
     - 88.589 mW
     - 88.589 mW
   * - Standard-cell area after routing
     - 17,618.1 um2
     - 17,619.6 um2
   * - Lane window, SS and FF
     - every lane inside, data -80.7 to +11.5 ps at SS and -42.5 to +5.3 ps at FF
     - the same
   * - core_clk tree, insertion and skew at SS
     - 303.4 ps, 68.3 ps
     - the same
   * - pipe_clk tree
     - 250.2 ps, 53.1 ps
     - the same
   * - SLVT share
     - 2.6%
     - 2.6%
   * - Utilization
     - 53.3% at the floorplan
     - 55.2% of the routed database (the same floorplan)
   * - Coverage, lines and branches
     - 99.06%, 98.22%
     - 99.06%, 98.22%
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the same survivor)
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 28 passed, equiv open (``tool:``)

The own checks on each database: scan shift through all 16 chains, xcheck (1.1 on the patched RTL
and its synthesized netlist), utilization, SLVT share, clock tree report, lane window at SS and
FF, and the electrical report in both modes at SS, TT and FF all passed. The views of each were
built and checked: LEF, netlist (100,002 instances for 1.0 and 100,018 for 1.1, 16 chains alike),
and the Liberty abstracts of both modes at SS, TT and FF within 3 ps of flat timing at all 2,424
port slacks (largest 2.22 ps for both).

Sign-off's notes were those of route-8 for both releases: the DRC deck ran on 114 of the die's 570
windows, the rtl check rests on random cycles for 252 points of 1.0 and 250 of 1.1, and paths through the SRAMs are
estimates. Not run here: ``signoff run --release``, which cannot pass for 1.1 while a pending row
stands.

.. image:: img/route-9-bridge.png

Release 1.1's cells at the bridge, highlighted with their nets (``eco/image.tcl`` on the ECO's
final database, scaled with ImageMagick). The decode sits beside the address logic on the left,
and the long net to the right feeds the AND2 in front of the size check.
