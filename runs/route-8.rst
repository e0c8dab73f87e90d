==========================================================
route-8: whole make signoff at c2552c0, SIGNOFF PASS
==========================================================

We ran ``make signoff RECORD=--record`` from a clean clone of c2552c0 in a scratch folder outside
the repository, on 15 cores, starting at 16:51. The flow is route-7's with the ECO fix of 365568c,
which writes the ECO's database from a fresh copy of the routed database, and the pending list is
empty. The run ended after 1 h 42 min with SIGNOFF PASS, and every own check and view passed beside
it. This machine is faster than route-7's, which took 201 minutes for the same stages.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 16:54
     - 96,614 cells before scan
   * - floorplan and placement
     - 17:09
     -
   * - clock tree
     - 17:13
     -
   * - global routing with repair
     - 17:24
     -
   * - detailed routing, 14 threads
     - 18:00 (32 min in the router)
     - 0 violations after 7 passes (30,762 after the first), peak 44.9 GB (``DRT-0267``)
   * - ECO
     - 18:04
     - ``ECO: 0 threshold voltage swaps, 0 nets still over a limit``, ``ECO: 5_4_eco.odb written
       from 5_3_fillcell.odb with 0 swaps``, ``ECO: no change``
   * - final (fill, GDS, report)
     - 18:11
     -
   * - sign-off, own checks and views beside it
     - 18:33
     - SIGNOFF PASS, 27 checks passed

The machine's memory peaked at 45.6 GB (``free``, every 30 s) during detailed routing. The
router's memory rose from 3.9 GB after track assignment to 18.5 GB at a tenth of its first pass and
30.1 GB at a fifth, as in run mem-1.

Sign-off's lines::

    PASS  routing      6 of 6 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 966 s
    PASS  lvs          7 of 7 items passed, 471 s
    PASS  slack        42 of 42 items passed, 459 s
    PASS  electrical   13 of 13 items passed, 440 s
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS txs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the scratch folder, since the locked files sit beside the
working checkout only. The release run below compared them.

Result
======

The routed layout is the same as route-7's. The flow's picture of it is byte for byte equal, and
``signoff --record`` wrote the same ``runs/signoff.csv``. What changed is the database that the ECO
hands on, which now keeps the wires' patches.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - Verdict
     - SIGNOFF FAIL (routing, drc, lvs, electrical)
     - SIGNOFF PASS
   * - Sign-off routing violations
     - 41,153
     - 0
   * - DRC markers beyond a stock block's
     - 35,597
     - 0
   * - Wires missing from the GDS (lvs)
     - 25
     - 0
   * - Setup, func SS (ns)
     - +0.0305
     - +0.0305
   * - Hold at FF / TT / SS (ns)
     - +0.0068 / +0.0101 / +0.0137
     - +0.0068 / +0.0101 / +0.0137
   * - core_clk insertion and skew at SS
     - 303.4 and 68.3 ps
     - 303.4 and 68.3 ps
   * - pipe_clk insertion and skew at SS
     - 250.2 and 53.1 ps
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
     - 29 of 30, 20 of 20 in control
     - 29 of 30, 20 of 20 in control
   * - Placed cells, cell area
     - 99,992, 17,618 um2
     - 99,992, 17,618 um2

The own checks on ``6_final.odb`` passed (``build/signoff-checks.log``): the lane window at SS and
FF (every lane within it, the least margin 142.5 ps of setup on ``pipe1_tx_sync_header[3]`` at SS),
the clock tree report, the electrical report in both modes at SS, TT and FF (0 violators),
xcheck, utilization, vt_share (SLVT 2.6%), and the scan shift simulation through all 16 chains.
``make views`` built the GDS, LEF, netlist, SPEF at three corners, both SDC files and the Liberty
abstracts of both modes at SS, TT and FF, and its checks passed. Each abstract agreed with flat
timing of the routed netlist within 3 ps at all 2,424 port slacks (largest difference 2.22 ps, at
``pipe3_tx_clk``, func SS).

Sign-off passed with these notes, which say what its checks left out:

.. list-table::
   :header-rows: 1

   * - Check
     - Note
   * - drc
     - the deck ran on 114 of the die's 570 windows, drawn by its seed; 191,594 markers lie in 14
       rules that stock blocks break too and are not judged
   * - lvs, drc
     - the SRAMs are black boxes taken as their LEF pins; the kit has no LVS deck, so the GDS's
       metal and vias were traced to the cells' pins and no device was extracted
   * - equiv, rtl
     - compared with ``scan_en`` and ``scan_mode`` at 0 only, scan outputs not compared; rtl is not
       a full proof, as 252 of 78,489 compare points rest on 20,000 random cycles
   * - slack, power, ir
     - paths and power through the SRAMs are estimates (typical timing views, stated power)
   * - power
     - activity from a simulation without cell delays, so glitch power is left out
   * - crossings
     - shift mode was not searched; structure only, with Gray coding and data stability left to the
       bench
   * - constrained
     - ``core_rst_n``, ``hresetn`` and ``pipe_rst_n`` are timed by ``set_max_delay`` alone
   * - routing
     - nets with a non-default rule were held to the LEF's spacing, not to that rule's

What is still open is not a check. The router's first pass still needs about 45 GB, over the 40 GB
aim, and the ECO's second step (cell insertion and routing) was not exercised, since nothing needed
repair.

Release
=======

``signoff run signoff/txs.toml --release --out build/signoff-release`` was run on this build, with
the locked files reachable beside the clone so that the lock check could compare them. It took 25
minutes and gave SIGNOFF PASS, with lock and record judged this time::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  routing      6 of 6 items passed, 1408 s
    PASS  rtl          7 of 7 items passed, 1514 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its notes are the ones above. Release 1.0 is this design.

.. image:: img/route-8.png
