=============================================================
route-4: whole make signoff from a clean checkout, own tree
=============================================================

The run is ``make signoff RECORD=--record`` of 9d64481 in a fresh clone with an empty build folder.
Against route-3 it has core_clk's own tree (run ct-2), the scan chains stitched again by leaf after
the tree (run scan-1), and detailed routing on 14 threads with nothing beside it.

How the run went
================

The clone was started at a089006, which routed on 8 threads. Once global routing had ended, the
run was stopped and ``make signoff`` started again in the same clone at 9d64481, whose only flow
change is the router's thread count. The stages up to global routing kept their results, since
their inputs' content was the same. The first stop left the rest of the old ``make signoff``
running. Its sign-off started without a routed database, and its ``make views`` started a second
detailed route in the same folder. Both were stopped within four minutes, their files removed, and
``make signoff`` started once more. ``make signoff`` now leaves the views out when the flow fails
(61ac6a8).

The run also carries a fault in the stitch at global placement, found while it ran. From the
second stripe on, the chains were grouped by clock net instead of by location, which took 300 hop
buffers where location alone takes 34 (fixed in 16ee826). The tree step took those chains apart
and stitched them again by leaf, as intended, so the routed chains are not affected, but the
placement differs slightly from route-3's.

Synthesis to global route
=========================

Synthesis gave route-3's netlist (96,624 cells, 25,391 flops, 26,438.5 um2), and the floorplan
and global placement were route-3's, checked by the databases' hashes. Stage times on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-3 (minutes)
     - route-4 (minutes)
   * - Synthesis
     - 5.7
     - 7.4
   * - Floorplan
     - 4.5
     - 4.6
   * - Placement
     - 27.4
     - 28.8
   * - Clock tree and repair
     - 13.6
     - 7.0
   * - Global route and repair
     - 57.9
     - 24.0

The clock tree step stitched the chains again (73 hops over 25 um) and inserted 4,081 hold cells
for 2,772 endpoints, against route-3's 15,459 for 16,083::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow        -44.8        -70.5        6
    core_clk   hold   fast         15.0          0.0        0

Global routing had no overflow, and its repair inserted 249 hold cells and closed setup::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow         20.3          0.0        0
    core_clk   hold   slow         48.6          0.0        0
    core_clk   hold   fast         14.4          0.0        0
    pipe_clk   hold   fast         15.1          0.0        0
    hclk       hold   fast         15.0          0.0        0

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              686106        277427           40.44%             0 /  0 /  0
    M3             1133141        404432           35.69%             0 /  0 /  0
    M4             1016004        287426           28.29%             0 /  0 /  0
    M5             1340956        101877            7.60%             0 /  0 /  0
    M6             1019066        113493           11.14%             0 /  0 /  0
    M7              911373           407            0.04%             0 /  0 /  0

Detailed route
==============

On 14 threads the router took 1 hour 34 minutes (1 hour 44 minutes with loading and writing),
against route-2's 3 hours 5 minutes on 8, and ended with no violation. Pin access took 7.7
minutes. The passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Minutes
     - Violations after it
     - Peak memory (GB)
   * - 0
     - 32.9
     - 30,378
     - 42.6
   * - 1
     - 36.0
     - 3,548
     - 45.0
   * - 2
     - 15.0
     - 2,190
     - 45.0
   * - 3
     - 7.0
     - 44
     - 45.0
   * - 4 to 6
     - 2.4
     - 0
     - 45.0

The process peaked at 46.1 GB by the time command, on a machine of 47 GB, so nothing can run
beside it. The two endpoint SRAMs, 4 um apart since 135f8cc, left no spacing violation between
them.

Fill, the final report and the GDS took 12 minutes. From the first start to the end of sign-off
the run took 4 hours, 1 hour 15 minutes of it to the end of global routing and 2 hours 42 minutes
in the last ``make signoff``. The routed layout:

.. image:: img/route-4.png

The picture is the final database (``flow/image.tcl``, scaled to 1000 pixels by ImageMagick's
``convert``).

Sign-off
========

``signoff run signoff/txs.toml --record`` ran whole, in ``func`` and ``shift`` at SS, TT and FF,
in 45 minutes beside the own checks and the views. The verdict::

    SIGNOFF FAIL txs (not signed off): 23 passed; failed: rtl, routing, ir, record; open: slack, electrical

The four checks failed only on their pending rows, under which nothing failed any more
(``fail pending/*: nothing fails under the pending row txs:routing: remove the row``), so each
of them passed in substance. Those rows are removed in the commit that carries this record. The
two open checks:

.. list-table::
   :header-rows: 1

   * - Check
     - route-4
     - route-1
   * - Setup, worst over both modes and corners
     - +19.6 ps, func SS (``u_sched.rank_index_q[3]`` to ``u_sched.gen_port[0].order_q[0][4]``)
     - -40.2 ps over 22 endpoints
   * - Hold, FF
     - -0.4 ps on 1 endpoint, func and shift
     - -29.2 ps over 410 endpoints
   * - Hold, SS and TT
     - +15.9 and +5.9 ps
     - -8.0 and -17.2 ps
   * - Slew over 0.32 ns, SS
     - 10 pins, all on ``scan_mode`` (0.675 ns)
     - 10 to 61 pins per corner (0.738 ns)
   * - Static IR drop, VDD and VSS
     - 1.92% and 1.98%
     - 8.36% and 8.01%
   * - rtl (registers and outputs proved equal)
     - pass, 249 of 78,489 compare points on random simulation
     - 8 outputs and 9,227 registers not proved
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 1, pass, pass

The one hold miss is a scan input. Its input delay counts from a register on a gated branch,
clocked at 175 ps, while the first flop of chain 7 since the restitch sits on a free leaf clocked
at 209 ps::

    scan_in[7] (in)                                        0.1761
    port_buffer_scan_in_7_/Y (BUFx2_ASAP7_75t_R)           0.1956
    u_req_in.gen_port[3].older[5][2]$_DFFE_PP_/SI          0.2160   data arrival time
                                                           0.2164   data required time
                                                          -0.0004   slack (VIOLATED)

The flow's own timing gave that path +14.4 ps after global routing, against its 15 ps margin. The
slew misses are the nine loads and the pin of ``scan_mode``, which crosses the die from its pin
unbuffered. ``flow/port_buffers.tcl`` leaves it alone since case analysis holds it in both modes,
and the repair never sees a constant net, while sign-off still judges its slew.

Sign-off recorded 88.6 mW of power at TT, 689,187 um of wire, 17,583 um2 of standard cells, 96,614
cells at synthesis and a ``bench_cycles_per_block`` of 11.881 (``runs/signoff.csv``).

Own checks and views
====================

Every own check passed on the routed database:

.. list-table::
   :header-rows: 1

   * - Check
     - route-4
   * - ``clock-tree-report``, SS, extracted
     - core_clk 307.0 ps insertion delay and 78.4 ps skew over 24,417 sinks with the 10 SRAM
       clock pins; pipe_clk 248.6 and 50.8 ps (limits 350 and 80)
   * - ``lane-window``
     - data from -82.7 to +11.3 ps at SS and from -42.2 to +6.4 ps at FF around each falling
       edge, every lane within +154/-240
   * - ``scan-shift-sim``
     - 16 chains, no wrong bit, no forwarded clock edge in shift
   * - ``vt-share``
     - SLVT 2.7% of cells
   * - ``utilization``
     - 53.3% at the floorplan
   * - ``xcheck``
     - pass

``make views`` wrote the GDS, LEF, netlist, Liberty and SPEF at both corners, both SDC files and
the lane window report.

Outcome
=======

The first whole ``make signoff`` from a clean checkout reached GDS with every check run. Sign-off
is open on one hold endpoint (0.4 ps) and one unbuffered constant net, both in
``signoff/pending``. The next changes are a buffer tree on ``scan_mode`` and a hold delay cell on
that scan input, which the ECO stage can place on this routed database. A trial on a copy of this
run's global route (``repair_design`` alone, outside the flow) showed why the repair left
``scan_mode`` alone and what frees it. With its case analysis in place, the report gave its nine
loads 0.76 to 0.88 ns of slew but ``repair_design`` repaired nothing on it. With the case
analysis lifted, it inserted 7 buffers in 3 nets, after which no pin was over the limit.
``flow/port_buffers.tcl`` now does that before global routing. On a copy of this run's tree
database, the global routing step with it left ``scan_mode`` driving 2 loads instead of 9, with
core_clk setup at +20.7 ps and hold at FF +15.0 ps in the flow's timing (route-4: +20.3 and
+14.4), in 25 minutes beside a CI run. It is not yet routed or signed off. The cell count (96,614)
stays near twice the plan's estimate of 50,000.
