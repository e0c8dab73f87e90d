=========================================================
route-5: whole make signoff, stopped by the ECO's router
=========================================================

The run is ``make signoff RECORD=--record`` from a clean clone of ced0fc6, started at 00:15 on 15
cores (scratch folder outside the repository). It carried the fixes of this round: the ports' hold
margin (run hold-1), ``scan_mode`` repaired before global routing, the ECO stage inside
``make final``, and the RVT cell for large clock gates with one middle buffer (run skew-1). It
routed with no violation, and its ECO stage then ran out of memory, so ``make final`` failed and
the sign-off that ``make signoff`` started after it had no database to read.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Result
   * - synthesis
     - 7.3 min
     - 96,624 cells, 25,391 flops
   * - floorplan
     - 3.9 min
     -
   * - placement
     - 27.2 min (global 13.6)
     - 34 scan hop buffers
   * - clock tree
     - 8.0 min
     - 3,959 hold cells, 67 hop buffers; setup -47.8 ps on 2 port paths before global routing
   * - global routing with repair
     - 25.3 min
     - setup +21.7 ps, hold at FF +15.0 ps in the flow's timing, 243 hold cells, no overflow
   * - detailed routing, 14 threads
     - 1 h 44 min (pin access 9.0 min)
     - 0 violations after 7 passes (30,539, 3,316, 2,052, 37, 6, 6, 0), 45.9 GB peak
   * - ECO
     - killed 19 min in
     - see below

The ECO stage
=============

Its timing of the routed database, from its own extraction (reports/5_4_eco_before_*)::

    core_clk   setup  slow         29.8          0.0        0
    core_clk   hold   slow         -5.2         -5.2        1
    core_clk   hold   fast        -12.5        -12.5        1

    max slew
    _161052_/B                            320.00  325.46   -5.46 (VIOLATED)
    ... 16 pins, all loads of net8986 (129 loads, driven by place8995, BUFx10_ASAP7_75t_L)

The hold endpoint is ``port2_fifo.g_entry[0].stored[6]$_DFF_P_/SI``, a scan input path, read with
the ports' 20 ps flow margin. The slew is one net of placement's buffer tree whose global-route
estimate had met the 15% slew margin and whose routed slew ended 1.7% over the limit. The stage
repaired both with 3 cells and 6 nets to route again::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 3 new or resized cells
    ECO: 6 nets to route again

Its detailed routing took pin access over the whole block again (9.4 min) and then, in its first
pass, held more memory than the first routing had::

    Completing 10% with 0 violations.
    elapsed time = 00:02:37, memory = 28840.81 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:04:31, memory = 44772.80 (MB).

and the kernel stopped it::

    Out of memory: Killed process 27562 (openroad.bin) total-vm:50403940kB, anon-rss:48993044kB

The first routing held 30.1 GB at the same point. Routing a database that is already routed holds
the old wires beside the new ones, so the ECO's routing cannot run on this machine as the stage
is written.

What followed
=============

The sign-off that ``make signoff`` started after the failed ``make final`` found no final database
and stopped, and was killed. The routed database before the ECO (``5_route.odb``) was then taken
to GDS in the same folder by the flow's own finishing targets, and sign-off and the own checks
were run on it (run route-5b), so that the layout of this round has figures.

route-5b: sign-off of the routed database without the ECO
=========================================================

``5_route.odb`` (the routed database before the ECO) went through the flow's ``do-finish
do-gds`` in route-5's folder at ced0fc6, then ``signoff run signoff/txs.toml`` and ``make -k
checks`` on its ``6_final.odb`` side by side (49.6 minutes), and ``make views-only`` of 70ec815's
view scripts with the resolved-SDC fix (27 minutes). Sign-off::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/FF: 16 pins over; worst _161052_/B 0.3255 ns (at most 0.32)
            fail slew/shift/FF: 16 pins over; worst _161052_/B 0.3255 ns (at most 0.32)
    SIGNOFF FAIL txs (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5b
   * - setup, func SS (ps)
     - +19.6
     - +29.8
   * - hold at FF, TT, SS (ps)
     - -0.4, +5.9, +15.9
     - +4.2, +7.7, +11.2
   * - worst hold endpoint at FF
     - scan_in[7] to chain 7's first flop
     - scan_in[10] to ``port2_fifo.g_entry[0].stored[6]``
   * - pins over the slew limit
     - 10 (``scan_mode``, 0.675 ns at SS)
     - 16 (net8986, 0.3255 ns at FF)
   * - core_clk insertion and skew (ps)
     - 307.0, 78.4
     - 308.8, 75.1
   * - pipe_clk insertion and skew (ps)
     - 248.6, 50.8
     - 248.6, 51.7
   * - IR drop, worst rail
     - 1.98%
     - 1.98%
   * - router peak memory
     - 46.1 GB
     - 45.9 GB

The ports' hold margin did what run hold-1 meant it to, and every scan input now holds at FF, the
worst by 4.2 ps. The ECO's own reading of that endpoint was -12.5 ps, because its constraints
still carry the 20 ps flow margin and the reference pin that the tree step chose. Sign-off's +4.2
ps says the margin, right before routing, is too much for the routed stage. The ``scan_mode`` net
is off the list. The RVT gates moved core_clk's skew from 78.4 to 75.1 ps, less than the 66.9 ps
the copy in run skew-1 gave, since the rest of the tree was built anew.

The own checks all pass but the electrical report, which fails at FF in both modes on the same 16
pins and passes at SS and TT. The checks that pass are scan shift through 16 chains, xcheck,
utilization 53.3%, SLVT 2.6%, the clock trees, and the lane windows (SS -80.9 to +11.2 ps, FF -43.2
to +5.2 ps). The views and all their checks pass, and the per-lane table is in the integration
notes.
