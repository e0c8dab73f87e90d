=====================================================================================
route-11: whole make signoff at 4f7a31e, releases 1.0, 1.1 and 1.2
=====================================================================================

We ran ``make signoff RECORD=--record`` from a clean clone of 4f7a31e in a scratch folder outside
the repository, on 15 cores, from 03:16 to 07:17 (4 h 1 min), with the locked files beside the
clone and nothing else heavy on the machine. This is the first whole run with the grade's route
repair stage and with the grade's sign-off held back until release 1.0's had ended (1e50987). The
make ended with status 1.

Release 1.0 came out byte for byte as in route-8 and got SIGNOFF PASS. Release 1.1 came out as in
route-9, SIGNOFF OPEN on its equivalence ``tool:`` row. The grade's repair stage cleared grade-3's
marker as it did in grade-4, but the grade's sign-off was killed for memory nine minutes in: it
had started as soon as 1.0's ended, at the same minute as the ECO's sign-off, the ECO's checks and
views and its own checks. Run again alone on the same build, it gave SIGNOFF PASS, and so did
``signoff run --release`` (below).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - both syntheses
     - 03:19
     - 1.0's ``1_2_yosys.v`` equal to route-8's (md5 5c7505cb...)
   * - both placements
     - 03:36
     -
   * - both clock trees
     - 03:40
     -
   * - global routing, 1.0 and grade
     - 03:52, 03:54
     -
   * - 1.0 detailed routing
     - 04:38
     - 30,762 violations after the first pass, 0 at the end, peak 44,866 MB (``DRT-0267``), 38 min 45 s
   * - 1.0 ECO stage, finish and GDS
     - 04:50
     - ``ECO: no change``; ``6_final.def`` equal to route-8's (md5 933c8aae...)
   * - grade detailed routing
     - 05:24
     - 30,888 violations after the first pass, 0 at the end, peak 32,930 MB, 40 min 55 s
   * - grade route check
     - 05:30
     - grade-3's marker (``net13408``, ``net18330``), the only one of 178 and 94 seen at both grids
   * - grade route repair
     - 06:06
     - attempt 1 stopped with DRT-1231 on ``port2_hold_queue.g_entry[2].body[33]$_DFF_P_/SE``, its
       net ``net13748`` added; attempt 2 routed the three nets to 0 violations in 20 min 41 s,
       peak 33,745 MB; check around them: 25 and 43 markers, none at both; ``repaired``
   * - grade ECO stage, split stage, finish and GDS
     - 06:22
     - ``ECO: no change``
   * - 1.0 checks and views
     - 06:31
     - every own check and view check passed
   * - 1.1 ECO build
     - 06:31
     - 16 cells, 31 nets in two rounds, as in route-9
   * - 1.0 sign-off
     - 06:36
     - SIGNOFF PASS, 28 passed
   * - grade sign-off
     - 06:45
     - killed by the kernel for memory (python3, 8.6 GB)
   * - 1.1 sign-off and ``equiv_bdd``; its checks and views
     - 07:10; 07:04
     - SIGNOFF OPEN, 28 passed; ``equiv_bdd`` PASS; every own check and view check passed
   * - grade checks and views
     - 07:05; 07:17
     - every own check and view check passed

Release 1.0
===========

Release 1.0's netlist and ``6_final.def`` are route-8's byte for byte, and its sign-off::

    SIGNOFF PASS txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cycles_per_block=11.881 synth_cells=96614 die_area_um2=56015 core_area_um2=53934 cell_area_um2=17618 wire_length_um=6.9204e+05 power_mw=88.589 period_ns=1.111 setup_slack_ns=0.030524 hold_slack_ns=0.006788 ...

The recorded figures are route-8's, so ``runs/signoff.csv`` came out unchanged. Every own check
passed (clock trees, lane window at SS and FF, electrical reports in both modes at every corner,
scan shift, unknown outputs, utilization, SLVT 2.6%), and every view check (Liberty within 2.22 ps
of the flat netlist at every port).

Release 1.1
===========

::

    OPEN  equiv        5 of 6 items passed, 1753 s
    SIGNOFF OPEN txs_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    equiv_bdd: 119 undecided points in build/eco/signoff-full/equiv/points.txt
    equiv_bdd: PASS: the miter of all 119 points is constant 0

The equivalence tool row was tried again here with signoff 1.6d and left the same 119 registers
undecided. It stays in ``signoff/pending``. Every own check and view check passed on the ECO's
database.

Memory
======

``free`` every 30 s, and the kernel's log:

.. list-table::
   :header-rows: 1

   * - Time
     - Used (MB)
     - Event
   * - 04:23
     - 45,522
     - 1.0's detailed routing, 2.8 GB left
   * - 05:57
     - 34,522
     - the grade's route repair
   * - 06:36
     - 4,583
     - 1.0's sign-off has ended; the grade's sign-off starts
   * - 06:37 to 06:43
     - up to 47,123
     - the grade's and the ECO's sign-offs, the ECO's checks and views and the grade's checks side
       by side; the kernel killed the grade's sign-off at 06:45 (python3, 8.6 GB)

In route-10 the ECO's sign-off had started well after 1.0's. Here the ECO's build (synthesis of the
patched RTL, placement of its cells and its windowed routes) ended at 06:31, so its sign-off began
one minute after the grade's. Since this run, ``make signoff`` starts the grade's sign-off only
once 1.0's sign-off, 1.0's checks and views and the whole ECO branch have ended. That adds about
40 minutes to the whole run.

Release 1.2
===========

The grade's layout is grade-4's: the router and the repair stage gave the same counts, markers and
nets, and the three repaired nets were routed clean again. Its sign-off in the make was killed
before it reached the layout checks. We ran ``make grade-signoff RECORD=--record`` again on the
same build at 07:23, alone on the machine. It ran 19 minutes and gave::

    PASS  frozen       6 of 6 items passed, 297 s
    PASS  routing      6 of 6 items passed, 736 s
    PASS  ir           2 of 2 items passed, 769 s
    PASS  drc          3 of 3 items passed, 789 s
    PASS  rtl          7 of 7 items passed, 1145 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: bench_cycles_per_block=13.2 synth_cells=96679 die_area_um2=56015 core_area_um2=53934 cell_area_um2=17688 wire_length_um=6.954e+05 power_mw=98.288 period_ns=1 setup_slack_ns=0.022918 hold_slack_ns=0.008712 ...
    SIGNOFF PASS txs_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    grade-signoff: the route repair stage ended repaired
    grade-signoff: ended with status 0

Every own check passed beside it (``make grade-checks``), as they had in the make:

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-4
     - route-11
   * - Setup, SS, 1.0 ns
     - +22.9 ps
     - +22.9 ps
   * - Hold at FF, TT and SS
     - +8.7, +14.7, +20.0 ps
     - +8.7, +14.7, +20.0 ps
   * - IR drop, worst rail
     - 2.47%
     - 2.47% (VDD; VSS 2.24%)
   * - Power, SS
     - 98.3 mW
     - 98.3 mW
   * - ``core_clk`` insertion delay and skew, SS; insertion delay, FF
     - 310.9 and 70.0 ps; 214.3 ps
     - 310.9 ps (+7.5 from 1.0) and 70.0 ps; 214.3 ps (-1.2)
   * - ``pipe_clk`` insertion delay and skew, SS; insertion delay, FF
     - 256.0 and 53.9 ps; 163.8 ps
     - 255.9 ps (+5.7) and 53.9 ps; 163.8 ps (+5.0)
   * - Lane window, SS and FF
     - -111.9 to -20.9 ps; -57.5 to -8.3 ps
     - the same
   * - SLVT
     - 3.0%
     - 3.0%

The recorded figures replace grade-1's ``txs_1ghz`` rows in ``runs/signoff.csv``. The views built in
the make passed every view check, the Liberty models within 2.21 ps of the flat netlist at every
port.

Since the grade gave SIGNOFF PASS and every own check passed, ``signoff run
signoff/txs_1ghz.toml --release`` was run on the same build from 07:50 to 08:16, alone::

    PASS  drc          3 of 3 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 1072 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS txs_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layout picture, the grade's routing from this run's final report, is ``runs/img/route-11.png``.

Not run or not judged
=====================

The grade's sign-off passed in a run of its own after the make had ended, not inside the make.
The order that ``make signoff`` now uses, which waits for the whole ECO branch before the grade's
sign-off, has not yet been run whole.
