==================================================================
grade-4: the grade's route repair stage clears the M3 marker
==================================================================

In run grade-3 the grade's detailed router ended with 0 violations and left one M3 corner spacing
marker between ``net13408`` and ``net18330`` at (62.56, 140.26) um, which sign-off's routing and
drc checks reported. Rerouting the two nets in windows did not converge, since the windowed router
holds every other net as a special wire and never sees corner spacing against it. This run routes
them again over the whole database instead.

The stage
=========

``make grade-route`` now keeps the router's database (``5_2_route_router.odb``) and runs a repair
before the filler cells go in:

1. ``grade/route_check.tcl`` runs the router's own check over the whole die twice, at gcell grids
   of 1.87 and 2.47 um, and keeps the markers seen at both, since a marker on a cut edge can be an
   artefact.
2. ``grade/route_repair.tcl`` destroys those nets' wires, runs an incremental global route, and
   runs the detailed router over the whole die with the flow's own arguments and every guide kept.
   On the flow's small example block, clearing the other nets' guides let the router rip up wires
   it could not route again (86 violations at its end), so they stay.
3. When the router stops on a pin without access (DRT-1231), the pin's net is added and the repair
   starts again.
4. The check runs again around the routed nets. Markers left there add their nets to the next
   round, from the router's database again, up to three rounds.

A repair that does not end clean leaves the router's database in place, writes ``failed`` and
fails ``make grade-signoff``.

The run
=======

The stage ran at 364b875 (the stage as in 1e50987) in a copy of route-10's build folder, whose
grade had been routed at 05121c7 with the same router inputs. It ran alone on the machine with
``make grade-route``, then ``make grade-final`` and ``make -j2 grade-signoff grade-views
RECORD=--record``. An earlier try of the same stage at 01:00 was spoilt by our own harness, which
started ``make grade-final`` beside it; that second make ran the stage again from its start and
deleted the first one's files.

The stage ran from 01:31 to about 02:08 (37 min):

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - check over the whole die
     - 01:34
     - 178 markers at the 1.87 um grid and 94 at 2.47 um; one at both, grade-3's
   * - repair, attempt 1
     - 01:40
     - stopped with DRT-1231 on ``port2_hold_queue.g_entry[2].body[33]$_DFF_P_/SE``; its net
       ``net13748`` added
   * - repair, attempt 2
     - 02:01
     - three nets routed again; 71, 17 and 0 violations after passes 0, 1 and 2; 16 min 15 s,
       peak 33,186 MB (``DRT-0267``)
   * - check around the routed nets
     - 02:04
     - box (49.1, 56.9) to (220.8, 154.2) um: 25 and 43 markers at the two grids, none at both

The check's log::

    Route check: Corner Spacing on M3 at (62.5500, 140.2610) - (62.5680, 140.2690) um: net:net13408 net:net18330
    Route check: 1 markers at both grids, 2 nets to route again
    ...
    Route check: 0 markers at both grids, 0 nets to route again
    Route repair: clean after round 1

The check takes a marker that only one grid shows as an artefact of its cuts, as set in grade-3.
The 68 markers of the last check were examined afterwards, in the next session (below).

Sign-off
========

``make grade-final`` then ran the ECO stage (``ECO: no change``), the split stage and the finish
in 5 minutes. ``make -j2 grade-signoff grade-views RECORD=--record`` ran from 02:14 to 02:35. The
sign-off, with signoff/pending still holding the marker's two rows::

    FAIL  routing      6 of 7 items passed, 863 s
            fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row txs_1ghz:routing:rules/Corner_Spacing/M3: remove the row
    FAIL  drc          3 of 4 items passed, 955 s
            fail pending/rule/M3.S.6: nothing fails under the pending row txs_1ghz:drc:rule/M3.S.6: remove the row
    SIGNOFF FAIL txs_1ghz (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... wire_length_um=6.954e+05 power_mw=98.288 period_ns=1 setup_slack_ns=0.022918 hold_slack_ns=0.008712 ...

Every other check passed. The rows were then removed (8ae00a9), and a second sign-off with
``--record`` was started on the same build at 02:34. By 02:58 it had given::

    PASS  routing      6 of 6 items passed, 698 s
    PASS  drc          3 of 3 items passed, 786 s

with every check before them passed, and ``constrained`` and ``rtl`` still running. By 03:02 its
log also gave ``exceptions``, ``clocks``, ``constrained`` and ``sdc`` passed. Its ``rtl`` check
had not ended when the session ended, which stopped the run, so no SIGNOFF PASS of the grade is
claimed here.

Figures against grade-3:

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-3
     - grade-4
   * - Setup, SS, 1.0 ns
     - +22.9 ps
     - +22.9 ps
   * - Hold, FF
     - +8.7 ps
     - +8.7 ps
   * - Power, SS
     - 98.3 mW
     - 98.3 mW
   * - Wire length
     - 695,404 um
     - 695,400 um
   * - ``pipe_clk`` insertion delay, SS and FF
     - 256.0 and 163.8 ps
     - 256.0 and 163.8 ps (own clock tree check PASS)
   * - ``core_clk`` insertion delay, FF
     - 214.3 ps
     - 214.3 ps
   * - routing and drc
     - one M3 corner spacing marker
     - none
   * - Detailed router peak
     - 33.4 GB
     - 33.3 GB (routing), 33.2 GB (repair)

Every own check passed (``make grade-checks``: clock trees at SS and FF, lane window at SS and FF,
electrical reports, unknown outputs, scan chains, utilization, SLVT 3.0%). ``make grade-views``
built the views and every view check passed, the Liberty models within 2.21 ps of the flat
netlist at every port. The layout picture is ``runs/img/grade-4.png``; its placement is grade-3's.

Not run or not judged
=====================

The stage ran on a copy of route-10's build, not within a whole ``make signoff`` from a clean
clone. The DRT-1231 attempt and the round structure were first tried on the flow's small example
block with a planted message, and the stage's own failure path (no pin to add) was seen in
route-10.

The markers that one grid alone showed
======================================

In the next session we looked at the 68 markers that the last check found around the three
repaired nets (25 at the 1.87 um grid and 43 at 2.47 um). They lie at 23 places, and most of them
line up on a few vertical lines (x = 213.44 um at 1.87 um, x = 55.87 and 99.73 um at 2.47 um),
which real spacing faults would not do. Three probes were run on the repaired database
(``5_2_route.odb``) and on the final GDS of this run:

1. The router's own check on an 8 by 8 um box centred on each place, at grids of 1.87, 2.11 and
   2.47 um. Each place shows its markers again at its own grid and none at the others, so the
   markers follow the gcell grid and not the box. The 2.11 um grid showed one new place, a
   same-net spacing marker of ``_009037_`` at (151.70, 82.01) um.
2. The wire and via shapes that the database holds for the markers' nets within 60 nm of each
   marker. Each of the 11 Metal Spacing markers names one net only, and lies in the 14 nm gap
   between two via landings of that net, which one wire of the same net covers whole, for example
   ``_009037_``'s M3 wire from 81.990 to 82.053 um across the marker from 82.013 to 82.027 um. Three
   of the five Corner Spacing markers lie between shapes of two nets that run side by side on
   adjacent tracks, where no corner faces another. The other two (``net12855`` and ``net12850`` at
   (213.43, 74.45) um, ``_001566_`` and ``_041133_`` at (55.86, 97.68) um) are true corners, 18 nm
   apart across the tracks and 8 nm along them. The five Min Width markers are 3 to 15 nm boxes
   beside a via landing, where the net's wires and vias hold no shape.
3. The kit's DRC deck, run by KLayout on a 6 by 6 um clip of the final GDS, flattened, around each
   of the 23 places. Inside the clips (the last 50 nm at each clip edge aside, where the clip cuts
   shapes and the deck reports them) it found markers only in rules that sign-off does not judge
   because stock blocks break them too (V1.S.4, M4.S.3, M4.S.4, M4.S.5, M1.S.6, V0.S.1 and the
   AUX rules). At the two true corners, the rule M3.S.6 (20 nm corner to corner) finds the 19.7 nm
   gap and then leaves it out, as the deck states the rule: a corner that touches a region where
   an M3 edge of 36 nm or more runs within 20 nm of another is not reported. We ran those lines of
   the deck alone on the two clips to see this. The full deck does report M3.S.6 at the clip
   edges, so the rule runs on these clips; it was not seen to fail on grade-3's real marker, whose
   GDS no longer exists.

So none of the 68 is a fault under the rules that sign-off judges, and the check's rule of two
grids held here. The same probes show that the router's own check is not exact at any one grid:
it loses a wire piece at some cuts and reports its ends. The probes were scripts outside the
repository, run by hand on this run's files, and are not part of the flow.

