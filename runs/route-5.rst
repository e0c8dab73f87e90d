=========================================================
route-5: whole make signoff, stopped by the ECO's router
=========================================================

``make signoff RECORD=--record`` from a clean clone of ced0fc6, started at 00:15 on 15 cores
(scratch folder outside the repository). It carried the fixes of this round: the ports' hold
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
run on it (run route-5b), so that the layout of this round has figures.
