=====================================================================================
route-10: whole make signoff at 05121c7, releases 1.0, 1.1 and 1.2
=====================================================================================

We ran ``make signoff RECORD=--record`` from a clean clone of 05121c7 in a scratch folder outside
the repository, on 15 cores, from 21:31 to 00:52 (3 h 21 min), with the locked files beside the
clone. The make builds release 1.0 and the 1 GHz grade side by side to global routing, routes 1.0
alone and the grade beside 1.0's last stages, then runs the sign-offs, own checks and views. The
make ended with status 1.

Both flows came out as before. Release 1.1 gave the same result as in route-9. Two things went
wrong, and neither release 1.0 nor release 1.2 got a whole sign-off in this run:

- The grade's new route repair stage missed the router's DRT-1231 message, because it looked for
  another wording, and so left the router's database with its marker.
- Three sign-offs side by side ran the machine out of memory. The kernel killed release 1.0's
  sign-off at 00:07 and the grade's at 00:27.

Both faults are fixed on main (13ddb07, 364b875 and 1e50987), and the grade was made again from its
repair stage on, in a copy of this build (run `grade-4 <grade-4.rst>`_).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - both syntheses
     - 21:34
     - 1.0's ``1_2_yosys.v`` equal to route-8's (md5 5c7505cb...)
   * - both placements
     - 21:53
     -
   * - both clock trees
     - 21:58
     -
   * - global routing, 1.0 and grade
     - 22:12, 22:14
     -
   * - 1.0 detailed routing
     - 22:54
     - 30,762 violations after the first pass, 0 at the end, peak 45,073 MB (``DRT-0267``)
   * - 1.0 ECO stage, finish and GDS
     - 23:04
     - ``ECO: no change``; ``6_final.def`` equal to route-8's (md5 933c8aae...)
   * - grade detailed routing
     - 23:33
     - 30,888 violations after the first pass, 0 at the end, peak 33,281 MB, 34 min 30 s
   * - grade route check
     - 23:37
     - the marker of grade-3 again, the only one seen at both gcell grids
   * - grade route repair
     - 23:43
     - DRT-1231 in the first attempt, not read by the stage; ``failed``
   * - 1.0 checks and views
     - 00:14
     - every own check and view check passed
   * - grade sign-off
     - 00:33
     - killed at 00:27 after mutants (see below); the grade's own checks passed
   * - release 1.1 ECO, its sign-off, checks and views
     - 00:52
     - SIGNOFF OPEN, 28 passed, equiv open on its ``tool:`` row; ``equiv_bdd`` PASS

The repair stage's first attempt stopped with::

    [ERROR DRT-1231] Pin port2_hold_queue.g_entry\[2\].body\[33\]$_DFF_P_/SE does not have access point

on the same pin as the scratch trial of grade-3, on a net that the repair did not touch. The stage
looked for ``No access point for``, another message of the router, found no pin to add, and ended
``failed``. The grade's flow then went on, as designed, with the router's database.

Memory
======

``free`` every 30 s, and the kernel's log:

.. list-table::
   :header-rows: 1

   * - Time
     - Used (MB)
     - Event
   * - 22:38
     - 45,637
     - 1.0's detailed routing, with 2.7 GB left
   * - 23:53 to 00:03
     - up to 45,796
     - a scratch trial of the fixed repair stage (14 threads) beside the three sign-offs; the
       kernel killed it at 00:03:46 (openroad, 14.5 GB)
   * - 00:05 to 00:08
     - 45,776
     - the kernel killed release 1.0's sign-off at 00:07:53 (python3, 8.9 GB)
   * - 00:25 to 00:28
     - 44,542
     - the kernel killed the grade's sign-off at 00:27:33 (python3, 11.4 GB)

The scratch trial was ours and should not have run beside the sign-offs. It had been killed four
minutes before the first sign-off was, and the second kill came 24 minutes after it, with the
make's own processes alone. Route-9 ran two sign-offs side by side in this phase, and they fit.
Since 1e50987, ``make signoff`` starts the grade's sign-off only once release 1.0's has ended; the
grade's ECO and finishing stages still run beside it.

Release 1.1
===========

The ECO placed its 16 cells and routed its 31 nets in two rounds, as in route-9 (the two M3 corner
spacing markers against ``core_clk_leaf_83_net`` in the first round, clean in the second). Its
sign-off::

    SIGNOFF OPEN txs_eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
    equiv_bdd: 119 undecided points in build/eco/signoff-full/equiv/points.txt
    equiv_bdd: PASS: the miter of all 119 points is constant 0

The equivalence tool row was tried again here, with signoff 1.6d, and left the same 119 registers
undecided. It stays in ``signoff/pending``.

Release 1.0
===========

Release 1.0's netlist and ``6_final.def`` are route-8's byte for byte, and every own check and view
check passed on them. Its sign-off was killed, so this run gives no sign-off result of 1.0. A
second ``signoff run signoff/txs.toml`` on the same build was started at 01:28 and stopped by us at
01:31, since the grade's repair (33 GB) had to run alone. Release 1.0's sign-off figures therefore
stay those of route-8 and route-9, whose layout this one equals.

Not run or not judged
=====================

The grade's views were not built in this run, since the make skipped them after its failed
sign-off; 1e50987 builds them whatever the sign-off gives. ``runs/signoff.csv`` was not changed by
this run, since neither release 1.1 nor the killed runs record.
