=====================================================================
repair-2: release 1.3's reset crossings after review, and its layout
=====================================================================

Release 1.3's first RTL (run repair-1) caught the core reset in the ``hclk``
domain and in each lane with a ``txs_reset_sync`` that the core's synchronized
reset asserts asynchronously. Before that RTL was routed, the change was
reviewed from the requirements, the specification, the interface document and
the patch, case by case (design review, section Release 1.3 reset crossings).
The review found that the caught reset was still used as synchronous data:

* The AHB side saw the core reset at once and answered ERROR, while a request
  that it had handed over just before the reset still sat in the core side's
  two synchronizer flops. A short reset ended before the request arrived, and
  the core then made it. A write that got ERROR took effect (row S1, high).
* Many flops of the bridge, and of each lane's FIFO read side and gearbox,
  decided on the caught reset at one edge, so a fall between their arrival
  times tore the decision (rows S2 and S3). A zero-delay simulation cannot
  show this.
* Two places in the specification still described the order before the SYNC
  change (row S4).

We stopped the first RTL's detailed routing, resumed from repair-1's global
routing, in its third iteration, since its netlist would not be released.
``DRT-0199`` gave 30,209 violations after the first pass (26 min 55 s) and
3,672 after the second (27 min 29 s), at a peak of 33,965 MB. The 16,671 that
repair-1 quotes is the first pass's last progress line, 2,238 the second's.

Fix
===

``eco/release_1_3.patch`` now also:

* retimes the caught reset by a ``txs_sync`` in the ``hclk`` domain
  (``u_hclk_core_reset_retime``) and in each lane
  (``portN_core_reset_retime``), so every flop that decides on it reads one
  registered signal;
* holds the bridge's core side in its reset for 11 core cycles after the
  core's release, and marks an acknowledge that it makes in its reset as an
  error (``acknowledge_error``). The AHB side leaves its wait on the
  acknowledge and answers ERROR or OKAY from the mark, so a transfer gets OKAY
  exactly when the core made it;
* raises the lane FIFO write side's restart wait from 15 to 20 core cycles,
  since the read side now sees the core reset up to three ``pipe_clk`` edges
  late and its zeroed pointer reaches the write side up to 15.8 ns after the
  assertion at 1.0 ns.

The mark alone was tried first and failed the core reset run's read cases:
a read handed over during the AHB side's three-edge delay reached the core
after a short reset and was served with OKAY and the reset value::

    ERROR: ACK_TIMEOUT read across a 205 ps core reset 130 ps after the address phase, core phase 0/5: OKAY with 00000bb8, expected ERROR or 000030E0

in all five phases at 1.0 and 1.111 ns. Holding the core side's reset covers
every request that the AHB side hands over before it sees the reset: three
``hclk`` edges (6 ns) and three core edges to cross, at least one core cycle
after the assertion, which 11 cycles cover at both periods. The hold ends
before a request started 8 ``hclk`` cycles after the release can arrive, so the
documented OKAY from then on stays true.

Bench
=====

The core reset run gains case short_core_reset_ahb_write: ACK_TIMEOUT is
written across a 100 ps core reset placed 0.05 to 0.30 ns after the ``hclk``
edge at which the bridge hands the write over, at two core phases. A write
that gets ERROR must leave the register at its reset value, and one that gets
OKAY must have landed. By hand with Verilator, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.0 ns
     - 1.111 ns
   * - release 1.3's first RTL (repair-1)
     - fails 10 of 12
     - fails 12 of 12
   * - release 1.3 now
     - passes, 12 of 12 ERROR
     - passes, 12 of 12 ERROR

::

    ERROR: ACK_TIMEOUT write of 00002000 across a 100 ps core reset 0.05 ns after the hand-over edge: ERROR, but the register then reads 00002000

All twelve runs pass at 1.0 and 1.111 ns (workload 13.200 and 11.881 cycles
per block). The link run's short retraining met a payload in 5 of 8 trials at
1.0 ns and ended each with abort. Only seed 1 was run. Sign-off's function
checks of ``txs_repair`` at 1.0 ns::

    PASS  bench        17 of 17 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 254 s

with 99.21% of lines, 98.44% of branches, 28 of 30 mutants and 20 of 20 in
control logic. The two survivors are release 1.2's. ``scripts/xcheck`` passed
on the RTL and on the synthesized netlist (24 control outputs, none unknown
after reset).

Layout
======

``make repair-final`` from synthesis on 8 threads, beside the function checks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3's first RTL (repair-1)
     - Release 1.3 now
   * - synthesis
     - 96,907 cells, 25,391 flops, 26,453.9 um2
     - 97,058 cells, 25,404 flops, 26,471.3 um2
   * - scan chains, ``pipe_clk`` and ``hclk``
     - 438, 438 and 100 flops
     - 439, 439 and 102 flops
   * - placement, core_clk with ideal clocks
     - -72.9 ps
     - -92.9 ps
   * - clock tree, core_clk
     - -101.1 ps, 14 failing
     - -116.1 ps, 4 failing
   * - global routing, core_clk setup at SS, hold at FF
     - +19.2 ps, +13.9 ps
     - +15.5 ps, +15.0 ps; 0 overflow; 897,779 um

The 13 new flops are the bridge's reset hold counter (4) and error mark (1), one more bit of each
FIFO's restart counter (4), and the retiming flops of the ``hclk`` domain and of the lanes (2 and
2, since synthesis merges the four lanes' identical synchronizers into port 0's, as before). The
floorplan and scan check passed on the placed database, and ``signoff run --early`` passed
(lock, placement, macros, grid and sdc). ``scripts/xcheck`` passed on the RTL and the netlist.

The lane window after global routing, each corner in a session of its own with global-route
parasitics (``make lane-window`` on ``5_1_grt.odb``): data from -93.1 to +6.1 ps at SS and
-48.4 to +2.5 ps at FF around the falling edge, every lane, within +154/-240 ps. The flow's own
``txclk`` figures at that stage (down to -74.3 ps of setup and -31.9 ps of hold) mix the two
corners' latencies.

The ``core_clk`` tree
---------------------

``make repair-tree-estimate`` after global routing::

    core_clk  24426 sinks (10 macro clock pins)
             insertion delay  369.6 ps at u_dma_in.gen_arbiter[7].gen_entry[1].address_q[0]$_DFF_P_/CLK
             skew             105.9 ps

at SS, and 269.4 ps with 84.9 ps of skew at FF. Every grade run read 342.1 / 244.5 ps here and
came out 310.8 to 313.1 / 211.6 to 213.1 ps routed (run grade-3), so this tree would have come out
about 25 ps over release 1.0's 303.4 / 215.5 ps, outside the 15 ps that design review row G2
allows. The 1,554 sinks later than 347.2 ps all lie east of x = 200 um, and the latest ones, which
we traced, all hang from one driver, ``core_clk_l3_1704`` at (238.7, 99.4)::

    core_clk_l3_1704    BUFx24_ASAP7_75t_SL  ( 238.7,  99.4) in  184.5 fo 13
    u_dma_in.gen_arbiter[7].gen_entry[1].u_entry_gate.u_icg ( 273.8, 156.9) in 254.5
    core_clk_l2_1686    BUFx24_ASAP7_75t_SL  ( 256.1,  91.5) in  237.9

Release 1.0's tree step groups each level above the taps by count alone (at most eight loads).
This driver took eight loads spread 61 um across and 74 um up, from port 3's hold queue gate at
y 82.6 to the DMA arbiter gates under the SRAMs at y 156.9, and then the four SRAM clock buffers of
ports 2 and 3, which hang on the first ungated net above their capture registers. Its stage took
53 to 70 ps, against 30 to 53 ps for the other drivers of its level, whose loads span at most
110 um. West of x = 200 um the tree reached 347.2 ps at most.

The grade's flow therefore gets a step of its own for release 1.3 (``grade/core_tree.tcl``, with
``GRADE_CORE_SPLIT_UM=120`` from ``repair/repair.mk``; release 1.2's flow leaves it off): a driver
of the two levels above the taps whose loads span more than 120 um is split by position, each part
with its own driver from the same net at the middle of its loads. Here it split only that driver::

    core_clk: core_clk_l3_1704 drives 4 loads from (239.6, 94.7)
    core_clk: core_clk_split_0 drives 4 loads from (244.5, 129.5)

We stopped the router, 35 minutes into the first pass, and ran the flow again from the clock tree.
After global routing (``make repair-tree-estimate``), with ``core_clk`` setup +19.7 ps at SS,
hold +14.5 ps at FF and no overflow:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` after global routing
     - SS
     - FF
   * - one driver over 134 um
     - 369.6 ps, skew 105.9 ps
     - 269.4 ps, skew 84.9 ps
   * - split
     - 353.1 ps, skew 89.4 ps
     - 253.0 ps, skew 68.5 ps

With the grade runs' offsets from this stage to the routed ``core_clk`` tree (29.0 to 31.3 ps at
SS) that was still about 20 ps over release 1.0's at SS. A third form, which also split the drivers
of the level above (three of its four spread over 120 um), was started on a scratch copy of the
placed database beside the router. The router went on, since only a routed figure would tell
whether the offsets held for this tree, and the third form was stopped once it did, before its
global routing had been judged.

Routing
-------

Detailed routing on 14 threads, beside the scratch trial for its first hour::

    [INFO DRT-0199]   Number of violations = 31498.      (after the first pass)
    [INFO DRT-0199]   Number of violations = 3711.       (after the second)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 15:17:28, elapsed time = 01:15:20, memory = 28693.28 (MB), peak = 33212.36 (MB)

The route check found no marker at both gcell grids (172 at 1.87 um and 76 at 2.47 um, none at
both), so the route repair stage had nothing to do and wrote ``clean``.

The trees on the routed database, before the filler cells and the ECO stage, with extracted
parasitics (``scripts/clock_tree_report.tcl`` with release 1.0's figures as reference and a
tolerance of 15 ps)::

    core_clk  24426 sinks (10 macro clock pins)
             insertion delay  313.4 ps at u_req_in.gen_port[3].slot_body_q[84]$_SDFF_PP0_/CLK
             skew              71.7 ps
             against reference  303.4 ps: +10.0 ps (tolerance 15 ps)
    pipe_clk    882 sinks (0 macro clock pins)
             insertion delay  249.3 ps at port0_gearbox.rest[71]$_SDFFE_PN0P_/CLK
             skew              39.7 ps
             against reference  250.2 ps: -0.9 ps (tolerance 15 ps)
    clock_tree_report: PASS

at SS, and ``core_clk`` 219.0 ps (+3.5, skew 51.6 ps) and ``pipe_clk`` 156.7 ps (-2.1, skew
32.7 ps) at FF, also PASS. For this tree the offset from global routing to the routed figure was
39.7 ps at SS and 34.0 ps at FF, more than the grade's 29.0 to 31.3 and 31.4 to 32.9 ps.

ECO stage and GDS
-----------------

The ECO stage extracted the routed database and read its timing at SS and FF in the flow's own
sessions::

    ECO: 0 threshold voltage swaps, 0 nets still over a limit
    ECO: after the swaps setup WNS 28.7 ps, hold WNS 7.1 ps, margins 5 and 2 ps; 0 ports without a buffer
    ECO: no change

(``core_clk`` setup +28.7 ps at SS, hold +7.1 ps at FF; ``pipe_clk`` +856.8 and +15.6 ps,
``hclk`` +324.8 and +18.3 ps). The split stage had nothing to buffer, and ``make repair-final``
ended with the final database and GDS at 05:57.

.. image:: img/repair-2.png
   :alt: Release 1.3's final die, the payload SRAMs along the north edge and the keep-out in the south-east corner

Checks on the final database
----------------------------

``signoff run signoff/txs_repair.toml --only crossings,frozen``::

    PASS  frozen       6 of 6 items passed, 149 s
    PASS  crossings    9 of 9 items passed, 183 s

so the new synchronizers, their retiming and the error mark's qualified crossing pass the
crossings check, and ports, pins, pin order, outline and the M8 and M9 straps are those of
release 1.0's floorplan database. ``make lane-window`` on ``6_final.odb``: data from -86.6 to
+9.4 ps at SS and -43.9 to +5.1 ps at FF around the falling edge, every lane, PASS at both corners.
``scripts/clock_tree_report.tcl`` on the final database gave the routed database's figures again,
PASS at both corners: ``core_clk`` 313.4 ps (+10.0 ps, skew 71.7 ps) at SS and 219.0 ps (+3.5 ps,
skew 51.6 ps) at FF, ``pipe_clk`` 249.3 ps (-0.9 ps) and 156.7 ps (-2.1 ps).

Not run
-------

The whole sign-off (``make repair-signoff``), the other own checks (scan shift simulation and the
utilization, threshold voltage and electrical reports) and the views were not started, since they
would not have ended within the session. Release 1.3 is therefore not signed off, and sign-off's
equivalence, timing, electrical, IR, DRC and LVS checks have not judged this layout.
