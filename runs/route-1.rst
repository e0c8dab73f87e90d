======================================================
route-1: first pass to GDS at HOLD_DEPTH 4
======================================================

The RTL of cf63fd8 and the flow of 5ff0958 (HOLD_DEPTH 4) were rebuilt from synthesis in the
working build folder, on 8 threads throughout. Placement was equal to place-7, and the run went on
through the clock tree (cts-2), the lane stage, global and detailed routing on M2 to M7, fill, the
final report and the GDS.

Clock tree (cts-2)
==================

cts-1 (see its record) left 3,052 hold endpoints at FF after 19,839 BUFx2 cells. cts-2 lets hold
repair use the kit's delay cells as well, and nothing else changed::

    [INFO RSZ-0032] Inserted 6883 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - cts-1
     - cts-2
   * - Hold cells inserted
     - 19,839
     - 6,883
   * - Area added by hold repair
     - 4.8%
     - 5.4%
   * - core_clk hold at FF, WNS / failing endpoints
     - -64.6 ps / 3,052
     - -29.0 ps / 485
   * - core_clk hold at SS, WNS / failing endpoints
     - -81.1 ps / 1,260
     - -3.6 ps / 5
   * - core_clk setup at SS, WNS / failing endpoints
     - +0.6 ps / 0
     - -53.3 ps / 4

The delay cells cost setup on four paths into the room outputs of the request and DMA stages
(``u_req_in.pe_req_command_room[3]`` -53.3 ps, ``u_req_in.gen_port[0].committed_q[1]`` -20.7 ps,
``u_dma_in.dma_wr_room[5]`` -6.5 ps, ``u_req_in.pe_req_header_room[0]`` -2.0 ps), where hold
repair on a shared input added delay to a path without setup margin.

Lane stage
==========

Each lane's clock gate moved from a net near the root (``clknet_1_0_0_pipe_clk``) to the leaf
that holds most of its launch flops, and took 3, 3, 3 and 4 delay cells::

    lane 3: clock gate moves from clknet_1_1_0_pipe_clk to clknet_leaf_35_pipe_clk_regs
    lane 3: 2 leaves hold its launch flops (7 31)
    lane 3: 4 delay cells (BUFx2_ASAP7_75t_R) on the forwarded clock

The lengths come from the lane window report on the clock tree database with two cells on each
lane, one corner per session::

    lane  corner  clock latency   least t    most t
    0     SS        392.5-412.0     -64.6      34.8
    3     SS        376.1-392.8     -23.7      54.2
    0     FF        237.2-251.6     -31.2      19.1

A cell adds about 27 ps at SS, so lanes 0 to 2 took one more and lane 3 two more, which puts the
middle of each lane within 4 ps of the window's middle (43 ps before the falling edge).

Global route
============

No overflow, with 18% of the resources used (M2 34%, M3 31%, M4 22%, M5 4.5%, M6 9.4%, M7 0.02%)
and 905,757 um of wire. Timing from the global-route parasitics, in the flow's session with both
corners loaded::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow        -57.2      -3312.9      207
    core_clk   hold   slow         -8.4        -53.8       18
    core_clk   hold   fast        -36.9      -5059.5      552

The forwarded clocks are not judged from this session, whose generated-clock latencies mix the
corners. The lane window report and sign-off time them one corner at a time.

Detailed route
==============

Detailed routing took 3 hours 22 minutes on 8 threads (23.5 CPU hours) and peaked at 42.5 GB, with
other jobs beside it for part of the time. The first two passes took about 49 and 64 minutes and
left 37,909 and 4,905 violations. The third took about 43 and the fourth about 20, and left 3,066
and 109. The passes after that took a minute or less each, and one violation stayed to the last
(64th) pass::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 692031 um.
    Total number of vias = 1193936.

    violation type: Metal Spacing
        srcs: inst:u_ep_state.ep_progress_ram.u_ram net:u_ep_state.ep_schedule_ram.rdata\[0\]
        bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

A read-data wire of one endpoint SRAM passes too close to an M4 pin or obstruction of the other,
where the two stand one above the other in the west strip. Wire per layer: M2 163,886 um, M3
275,792, M4 176,930, M5 27,432, M6 47,910, M7 78. check_antennas found no violation.

The fill step then stopped at the first SLVT cell that repair had placed, since the platform lists
fillers of ASAP7_USE_VT's threshold voltages only::

    [ERROR DPL-0050] No fillers found for SLVTN.

``FILL_CELLS`` in ``flow/backend.mk`` now names the fillers and decaps of RVT, LVT and SLVT. Fill,
the final report and the GDS were then run by hand with that setting
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``), so that the routed database was
kept. A fresh build runs the same steps from ``make final``.

The global route left M5 to M7 almost empty while M2 and M3 carried 65% of the wire, and the
first passes spent their time on the lower layers. Routing adjustments that move long nets up, and
fewer hold cells from a better-balanced tree, are the levers for the next run.

Sign-off on the routed database
===============================

``signoff run signoff/txs.toml`` was run in four groups side by side, each with its own ``--out``
(timing, drc with lvs, the layout checks, and the function and logic checks), not as one whole run,
to fit the session. Every check ran to its end, and the groups took 23 to 34 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, goals
     - pass (coverage 99.1% of lines and 98.2% of branches, mutants 29 of 30 and 20 of 20,
       bench_cycles_per_block 11.881)
   * - gatesim, equiv, structure, crossings
     - pass (22 of 22 gate-level runs on the synthesized and final netlists)
   * - rtl
     - fails: 8 of 212 outputs (``pipeN_tx_sync_header[1]`` and ``[3]``) and 9,227 of 25,093
       registers not proved equal to the RTL, 872 RTL registers without a partner
   * - placement, macros, grid, antenna, power
     - pass
   * - drc
     - pass: no marker beyond the 58,381 of a stock block
   * - lvs
     - pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - clocks
     - pass: port registers within 46 ps of their mean arrival (clock_skew_ns 0.142 as sign-off
       measures it), clock-pin slew 33 ps at TT
   * - slack
     - fails: setup func SS -40.2 ps over 22 endpoints; hold at FF -29.2 ps over 410, at TT
       -17.2 ps over 69, at SS -8.0 ps over 2, the same in shift
   * - electrical
     - fails: slew over 0.32 ns on 10 to 61 pins per corner, worst 0.738 ns at SS; no port
       buffer on ``scan_in[14]``, ``scan_in[8]`` and ``scan_out[3]``
   * - routing
     - fails: the router's one M4 spacing violation, found again by the fresh check; no open or
       short
   * - ir
     - fails: 8.36% on VDD and 8.01% on VSS, worst at ``u_ep_state.ep_progress_ram``, at 90.1 mW
       from the workload (69.5 mW of it in the macros)
   * - record
     - open: no whole run has been recorded

Of the own checks on the routed database, ``scan-shift-sim`` (all 16 chains), ``xcheck``,
``utilization`` (53.3%), ``vt-share`` (SLVT 0.9%) and ``lane-window`` pass. ``clock-tree-report``
fails on core_clk (532.1 ps of insertion delay and 165.0 ps of skew) and meets on pipe_clk (258.4
and 59.5 ps). The lane window, extracted, one corner per session::

    lane  corner  clock latency   least t    most t
    0     SS        373.8-390.5     -88.8       3.1
    1     SS        389.4-411.0     -92.1      12.8
    2     SS        379.6-397.9     -94.2       5.7
    3     SS        387.7-404.6     -77.0      -9.1
    0     FF        209.3-220.1     -40.8       1.3
    3     FF        210.6-221.1     -37.5       4.5

Every lane sits within about 10 ps of the window's middle at SS (-43 ps) and well inside it at
FF, lane 3 included.

``make views`` then wrote the hand-off views from the routed database and read each one back: LEF
(98 kB), netlist (16 MB), Liberty and SPEF at SS and FF each in a session of its own, the GDS
(160 MB), both SDC files and the lane window report.

.. image:: img/route-1.png

The next steps are:

- a scripted ECO on the routed database for hold, the 22 setup endpoints and the slew
  violations, with the one spacing violation rerouted,
- more vias and straps below M5 around the endpoint SRAMs for the IR drop,
- the clock tree's balance of its gated branches,
- the register matching of the rtl check,
- a whole ``make signoff`` from a clean checkout.
