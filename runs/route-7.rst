=====================================================================
route-7: whole make signoff at 71f8d70, broken by the ECO's write
=====================================================================

The run is ``make signoff RECORD=--record`` from a clean clone of 71f8d70, which has the flow of
350083a with the ECO that times as sign-off does and swaps before it routes, and a fanout cap of 64
from global routing. It started at 09:37 on 15 cores in a scratch folder outside the repository, 8
threads a stage, and ended after 201 minutes with SIGNOFF FAIL. The run before it at the same
commit, route-6, was cut off when its machine was shut down during the final stage. Its
global-routing figures (104 fanout violations fixed with 264 buffers in 116 nets, 48 slew violations
with 91 buffers, 245 setup and 230 hold endpoints repaired) are the same as route-7's, line for
line, and its results were lost.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 10:08
     - 96,614 cells before scan
   * - clock tree
     - 10:15
     -
   * - global routing with repair
     - 10:37
     - fanout cap: 104 nets over 64 loads, 264 buffers in 116 nets; 91 slew buffers; 224 hold buffers
   * - detailed routing, 8 threads
     - 11:46 (1 h 08 min)
     - 0 violations after 7 passes (3,470 after the first), peak 45.3 GB (``DRT-0267``)
   * - ECO
     - 11:54
     - ``ECO: 0 threshold voltage swaps, 0 nets still over a limit``; setup +30.5 ps, hold +6.8 ps;
       ``ECO: no change``, ``ECO: done``
   * - final (fill, GDS, report)
     - 12:06
     -
   * - sign-off, own checks and views beside it
     - 12:56
     - SIGNOFF FAIL: routing, drc, lvs and electrical failed, 23 checks passed

The machine's memory peaked at 45.9 GB (``free``, every 30 s) during detailed routing.

What failed, and why
====================

Sign-off's lines::

    FAIL  drc          2 of 7 items passed, 1732 s
            fail rule/V1.M2.EN.2: 33279 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 2001 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      5 of 23 items passed, 2986 s
            fail rules/Corner_Spacing/M3: 5966 in build/signoff-full/routing/violations.txt ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  lvs          6 of 7 items passed, 864 s
            fail gds/wires: 25 wires, vias or pins of the database are missing from the GDS ...
    FAIL  electrical   13 of 14 items passed, 1304 s
            fail pending/*: nothing fails under the pending row txs:electrical: remove the row

The detailed router finished with no violation. The ECO stage loads ``5_3_fillcell.odb``, extracts
it, and, with nothing to repair, wrote the database of its own session as ``5_4_eco.odb``, which
``make final`` takes on as ``5_route.odb``. The extraction had removed the patches from every wire
(the routing note above), so the GDS lost the metal that meets the vias' enclosure and the corner
spacing rules. route-5b, signed off from ``5_3_fillcell.odb`` directly, had none of these
markers. The ECO's forced success path had been tried in run eco-3, but only for its wiring, not
through DRC. The 25 wires missing from the GDS in lvs are taken to have the same cause. That is not
yet shown.

Electrical now passes. The slew miss on net8986 (route-5b) is gone, since the fanout cap split the
net at global routing. The pending row for it has to go.

Fix (commit after 71f8d70). The ECO writes each database that keeps the routing
(``5_4_eco.odb`` when nothing is inserted, ``5_4_eco_swaps.odb``) from a fresh copy of
``5_3_fillcell.odb`` read into a second database, with the swaps made in the session applied there
by name. Step 2, which routes inserted cells, still routes in the extracted session, so its
database would lack patches on untouched nets. That path has not finished on this machine (runs
route-5, eco-3) and is listed among the known weaknesses in fayette-txs, section Targets.

Figures that the write did not touch
====================================

Timing, power and IR come from the extraction of the routed wires, which the patches barely
change. They are sign-off's on route-7's database, and the next run is to confirm them.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5b
     - route-7
   * - Setup, func SS (ns)
     - +0.0298
     - +0.0305
   * - Hold, worst (FF) / TT / SS (ns)
     - +0.0042 / +0.0077 / +0.0112
     - +0.0068 / +0.0101 / +0.0137
   * - Slew over the limit
     - 16 pins of net8986 at FF
     - none (electrical items pass but the pending row)
   * - core_clk insertion and skew at SS (``make clock-tree-report``)
     - 308.8 and 75.1 ps
     - 303.4 and 68.3 ps
   * - pipe_clk insertion and skew
     - 248.6 and 51.7 ps
     - 250.2 and 53.1 ps
   * - IR drop, worst rail
     - 1.98%
     - 1.98%
   * - Power at SS
     - 88.6 mW
     - 88.6 mW
   * - Coverage, lines and branches
     - 99.1%, 98.2%
     - 99.1%, 98.2%
   * - Mutants
     - 29 of 30
     - 29 of 30 (the hold queue's reset term survives, as before)
   * - Placed cells, cell area
     - 17,570 um2
     - 99,992 cells, 17,618 um2

The project's own checks on ``6_final.odb`` passed: lane window at SS and FF, clock tree report,
electrical report in both modes at each corner, xcheck, utilization, vt_share (SLVT 2.6%), scan
and scan_shift_sim, and every view was built and checked (``build/signoff-checks.log``).

.. image:: img/route-7.png
