====
Runs
====

Every run that decided something, newest last. Timing is at SS with scan flops, 5% OCV on cells and
nets (10% on the SRAMs) and the specification's uncertainty; before the clock tree the clocks are ideal,
so hold is not judged and the lane outputs lack their forwarded-clock delay. From the clock tree on,
timing is the flow's own report with both corners loaded (setup at SS, hold at FF). Area is the
synthesized standard-cell and macro area from yosys. route-1 is the first run to reach GDS. Its
timing and route-4's are sign-off's, on the extracted layout.

``signoff.csv`` is generated: ``signoff run --record`` writes it in ``make signoff RECORD=--record``.
It holds the figures of route-7.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - working tree after 93bdb7e, HOLD_DEPTH 6
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,967 (99,648 cells)
     - `synth-1 <synth-1.rst>`_
   * - place-1
     - working tree after 93bdb7e, HOLD_DEPTH 6
     - detailed placement
     - -107.7
     - -1,990
     - not judged
     - none at global placement end
     - not run
     - 26,967
     - `place-1 <place-1.rst>`_
   * - place-2
     - same RTL, pins and lane constraints revised
     - detailed placement
     - -104.2
     - -5,669
     - not judged
     - none
     - not run
     - 26,967
     - table only
   * - place-3
     - same RTL, crossing bounds revised
     - detailed placement
     - -96.6
     - -2,644
     - not judged
     - none
     - not run
     - 26,967
     - table only
   * - place-4
     - RTL of 3014c40, HOLD_DEPTH 6
     - detailed placement
     - -35.3
     - -51.0
     - not judged
     - none
     - not run
     - 26,935 (99,182 cells)
     - `place-5 <place-5.rst>`_
   * - place-5
     - RTL of 3014c40, flow of e19ac47, HOLD_DEPTH 6
     - detailed placement
     - -25.0
     - -48.1
     - not judged
     - none (a trial global route: 0 overflow, 16% of resources)
     - not run
     - 26,935
     - `place-5 <place-5.rst>`_
   * - place-6
     - e19ac47, HOLD_DEPTH 4, clean clone
     - detailed placement
     - -58.3
     - -94.0
     - not judged
     - none
     - not run
     - 26,463 (97,034 cells)
     - `place-6 <place-6.rst>`_
   * - place-7
     - 5894268, HOLD_DEPTH 4, clean clone by CI's script
     - detailed placement
     - +3.4
     - 0.0
     - not judged
     - none
     - not run
     - 26,436 (96,611 cells)
     - `place-7 <place-7.rst>`_
   * - cts-1
     - RTL of cf63fd8, flow of 5ff0958 without delay cells for hold, HOLD_DEPTH 4
     - clock tree and repair
     - +0.6
     - 0.0
     - -64.6 ps at FF, 3,052 endpoints, after 19,839 hold buffers
     - n/a
     - not run
     - 26,436
     - `cts-1 <cts-1.rst>`_
   * - route-1
     - RTL of cf63fd8, flow of 5ff0958 with the fill list of 6667228, HOLD_DEPTH 4
     - GDS, sign-off in four groups of checks
     - -40.2 (sign-off, SS)
     - -218.9 over 22 endpoints (sign-off, SS)
     - -29.2 ps at FF over 410 endpoints, -8.0 ps at SS over 2
     - none at global route (18% of resources)
     - 1 router violation (M4 spacing); no DRC marker beyond a stock block's
     - 26,436 (synthesized); 50,867 placed with macros, fill and taps
     - `route-1 <route-1.rst>`_
   * - ct-1
     - route-2's placed database, the flow's tree settings, trials of the tree alone
     - clock tree, no repair
     - n/a
     - n/a
     - not judged
     - n/a
     - n/a
     - 26,436
     - `ct-1 <ct-1.rst>`_
   * - eco-1
     - route-1's routed database, flow/eco.tcl of 942a074
     - repair done, detailed route stopped at 28 GB
     - +6.2 (ECO session, before routing)
     - 0.0
     - +8.0 ps at FF after 269 hold cells (ECO session, before routing)
     - n/a
     - not measured
     - 26,436
     - `eco-1 <eco-1.rst>`_
   * - ir-1
     - route-1's routed database, grid of flow/pdn.tcl in 43622d6 rebuilt on a copy
     - static drop of the grid alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,436
     - `ir-1 <ir-1.rst>`_
   * - rtl-1
     - floorplan databases of cf63fd8 with and without flow/synth_arrays.tcl
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26,436
     - `rtl-1 <rtl-1.rst>`_
   * - route-2
     - RTL of cf63fd8, flow of c3a71db, HOLD_DEPTH 4, from a clean checkout
     - GDS; sign-off lost with the machine
     - +17.4 (flow, global route)
     - 0.0 (flow, global route)
     - +14.3 ps at FF (flow, global route)
     - none at global route
     - 1 router violation (M4 spacing)
     - 26,436
     - `route-2 <route-2.rst>`_
   * - route-3
     - RTL of cf63fd8, flow of 135f8cc, HOLD_DEPTH 4, from a clean checkout
     - detailed routing, stopped after its first pass
     - +16.4 (flow, global route)
     - 0.0 (flow, global route)
     - +14.2 ps at FF (flow, global route)
     - none at global route
     - 33,366 router violations after the first pass
     - 26,439 (96,624 cells)
     - `route-3 <route-3.rst>`_
   * - ct-2
     - route-3's placed database, core_clk's tree by flow/core_clock_tree.tcl (trial i)
     - clock tree and repair
     - -42.3 (flow, two endpoints)
     - -44.1
     - +2.6 ps at FF after 12,732 hold cells
     - n/a
     - not run
     - 26,439
     - `ct-2 <ct-2.rst>`_
   * - scan-1
     - route-3's placed database, chains stitched again by leaf after the tree (flow of a089006)
     - global route
     - +23.5 (flow, global route)
     - 0.0 (flow, global route)
     - +15.0 ps at FF after 3,929 and 238 hold cells
     - none at global route
     - not run
     - 26,439
     - `scan-1 <scan-1.rst>`_
   * - route-4
     - RTL of cf63fd8, flow of 9d64481 (a089006 to global route), HOLD_DEPTH 4, from a clean checkout
     - GDS and the whole sign-off, both modes, SS, TT and FF
     - +19.6 (sign-off, func SS)
     - 0.0 (sign-off)
     - -0.4 ps at FF on 1 endpoint; +15.9 at SS, +5.9 at TT
     - none at global route (19% of resources)
     - 0 router violations; no DRC marker beyond a stock block's
     - 26,439 (96,614 cells); 17,583 standard cells after routing
     - `route-4 <route-4.rst>`_
   * - hold-1
     - route-4's routed database, timed again in three sessions and against sign-off
     - timing only
     - +0.0 against sign-off (worst 100, between registers)
     - n/a
     - -0.4 ps at sign-off, +9.3 with both corners loaded
     - n/a
     - n/a
     - n/a
     - `hold-1 <hold-1.rst>`_
   * - density-1
     - route-4's placed databases, placed density per port column
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 48.6, 44.0, 39.7 and 37.0% in columns 0 to 3
     - `density-1 <density-1.rst>`_
   * - mem-1
     - route-4's global-route database, detailed routing with two other allocator settings
     - detailed routing, stopped in its first pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28.4 GB at a fifth of the first pass (jemalloc), 30.0 (glibc)
     - `mem-1 <mem-1.rst>`_
   * - skew-1
     - route-4's routed database, core_clk's sinks and branches
     - timing only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - skew 78.4 ps, 66.9 with 59 gates in RVT on a copy
     - `skew-1 <skew-1.rst>`_
   * - eco-2
     - route-4's routed database, the ECO stage of ced0fc6 on 4 threads
     - ECO repair; its detailed routing stopped at a tenth of the first pass
     - +19.6 (ECO's extraction)
     - 0.0
     - -1.3 ps at FF before repair, 4 hold cells
     - n/a
     - not reached
     - 25.0 GB at a tenth of the first pass
     - `eco-2 <eco-2.rst>`_
   * - route-5
     - RTL of cf63fd8, flow of ced0fc6, HOLD_DEPTH 4, from a clean checkout
     - detailed routing; the ECO's routing ran out of memory
     - +21.7 (flow, global route)
     - 0.0 (flow, global route)
     - +15.0 ps at FF (flow, global route)
     - none at global route
     - 0 router violations
     - 26,439 (96,614 cells); 45.9 GB router peak
     - `route-5 <route-5.rst>`_
   * - route-5b
     - route-5's routed database without the ECO, to GDS and the whole sign-off
     - GDS and the whole sign-off, both modes, SS, TT and FF
     - +29.8 (sign-off, func SS)
     - 0.0 (sign-off)
     - +4.2 ps at FF, +7.7 at TT, +11.2 at SS
     - none at global route
     - 0 router violations; DRC and LVS pass; slew over on 16 pins at FF
     - 17,570 standard cells after routing
     - `route-5 <route-5.rst>`_
   * - eco-3
     - route-5's routed database, the ECO stage of 350083a
     - ECO repair by swap, then a split whose detailed routing was stopped at a tenth of the first pass
     - +29.8 (ECO, as sign-off reads it)
     - 0.0
     - +4.2 ps at FF (ECO, as sign-off reads it)
     - n/a
     - not reached
     - 29.5 GB at a tenth of the first pass with 419 guides
     - `eco-3 <eco-3.rst>`_
   * - route-6
     - flow of 350083a, from a clean checkout
     - cut off in the final stage when the machine was shut down; results lost
     - +20.3 (flow, global route)
     - 0.0
     - +15.0 ps at FF (flow, global route)
     - none at global route
     - 0 antenna violations; rest lost
     - n/a; about 45 GB router peak
     - `route-7 <route-7.rst>`_
   * - route-7
     - flow of 350083a at 71f8d70, from a clean checkout
     - whole ``make signoff``, SIGNOFF FAIL: the ECO wrote its database after extraction had removed the wires' patches
     - +30.5 (sign-off, func SS)
     - 0.0
     - +6.8 ps at FF, +10.1 at TT, +13.7 at SS
     - none at global route
     - 0 router violations; sign-off: 35,597 DRC markers and 41,153 routing violations from the missing patches
     - 17,618 standard cells after routing; 45.3 GB router peak
     - `route-7 <route-7.rst>`_
   * - eco-4
     - route-7's folder with the ECO of 365568c, ``make final`` and four sign-off checks
     - ECO and final stage again; routing, drc, lvs and electrical only
     - +30.5 (ECO, as sign-off reads it)
     - 0.0
     - +6.8 ps at FF (ECO)
     - n/a
     - routing, DRC and LVS pass
     - n/a
     - `eco-4 <eco-4.rst>`_
