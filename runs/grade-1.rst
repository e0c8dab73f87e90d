=========================================================================
grade-1: the 1 GHz grade from synthesis to GDS, SIGNOFF PASS of txs_1ghz
=========================================================================

This is the first whole layout of the 1 GHz speed grade (release 1.2): release 1.1's patched RTL
with ``core_clk`` at 1.0 ns, in release 1.0's outline, pins and M8/M9 straps, on grid-1's grid.
It ran in the repository's build folder on 15 cores from 08:57, with ``make grade-grt``,
``grade-route``, ``grade-eco``, ``grade-split``, ``grade-final`` and ``make grade-signoff
RECORD=--record``. Release 1.0 was built to its final database beside it (``make grt``, ``route``
and ``final``), because the frozen comparison reads that database. Both routers ran alone on the
machine, one after the other.

The sign-off of ``signoff/txs_1ghz.toml`` passed. One of the project's own checks did not: the
``pipe_clk`` tree's insertion delay is 21.2 ps longer than release 1.0's at SS and 19.4 ps at FF,
against the 15 ps that the specification allows. The grade is therefore not signed off, and the
miss stands in ``signoff/pending``.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis for 1.0 ns
     - 96,689 cells, 25,391 flops, 26,436.6 um2, byte for byte trial-1's netlist
   * - placement
     - core_clk -216.5 ps, TNS -4,322.4 ps, 103 failing endpoints with ideal clocks (as trial-1)
   * - clock tree with repair
     - core_clk -105.4 ps, 5 failing (``pe_req_kind`` through a 134.5 ps hold buffer into
       ``u_req_in.pe_req_header_room``), hold met; 3 min 56 s
   * - global routing with repair
     - core_clk +17.3 ps at SS, hold +42.8 ps at SS and +15.0 ps at FF; 0 overflow;
       897,715 um; 13 min 52 s
   * - detailed routing, 14 threads
     - 0 violations after the last iteration (30,789 after the first), 30 min 16 s in the router,
       peak 33,187 MB (``DRT-0267``); the machine's memory peaked at 33.6 GB (``free``, every 30 s)
   * - ECO
     - 1 threshold voltage swap; 13 loads of one net left over the slew limit at FF; its own
       second step crashed (see below)
   * - split ECO
     - 1 buffer, 2 nets routed in one window, route check clean; the ECO then found 0 nets over
       a limit
   * - final (fill, GDS, report)
     - 6_final.odb and GDS
   * - sign-off and own checks
     - SIGNOFF PASS txs_1ghz, 29 passed; own clock tree report failed on pipe_clk

Global routing used 40.5% of M2, 36.2% of M3, 29.3% of M4, 7.4% of M5, 10.8% of M6 and 0.02% of M7.
The router held 31,255 MB through its first pass and reached 33,187 MB in the second, against
release 1.0's 44.9 GB (route-8) and this session's 45.5 GB for 1.0 (``free``). Grid-1 had
projected 28.2 GB for the first pass and measured 31.0 GB on release 1.0's placement.

The ECO and its crash
=====================

After routing, the ECO timed the database from its own extraction at 1.0 ns and found setup
+30.5 ps at SS and hold +10.1 ps at FF, within its margins, but one net over its slew limit at FF::

    _118071_/A2                           320.00  331.22  -11.22 (VIOLATED)
    ECO: swap place10128 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL for 14 pins over a limit
    ECO: no faster master of the same footprint for place10128 (BUFx10_ASAP7_75t_SL)
    ECO: 1 threshold voltage swaps, 1 nets still over a limit

``place10128`` drives 52 loads of a builder's select (net10119) over 25 um of rows. The 13 loads
farthest from it, around (211.5, 102.5) um, stayed at up to 328.8 ps. The ECO's second step, which
inserts the buffer and routes again from the extracted session, stopped with ``Error:
checkConnectivity break, net ahb_hwdata[4]`` and a segmentation fault. This is the weakness that the
README lists for that step: the extraction has dropped the wire patches of the session. The make
went on with the swapped database, and the first sign-off failed on exactly that net::

    FAIL  electrical   11 of 13 items passed, 203 s
            fail slew/func/FF: 13 pins over; worst _118071_/A2 0.3288 ns (at most 0.32), _151958_/A1 0.3288 ns (at most 0.32)
    SIGNOFF FAIL txs_1ghz (not signed off): 28 passed; failed: electrical, record

The record item failed because ``runs/signoff.csv`` had no row for ``txs_1ghz`` yet.

Fix. ``make grade-split`` (``grade/eco_split.tcl``) reads the swapped database fresh, so every wire
keeps its patches, gives the 13 listed loads a BUFx4f of their own in filler space at their centre,
and routes the two touched nets in a window with release 1.1's ``flow/eco_route.tcl``::

    ECO split: eco_split_0 at (211.950, 102.600) um R0, 0.20 um from its loads' centre, 1 fillers removed
    ECO split: eco_split_0 drives 13 loads of net10119
    ECO route: 2 nets in 1 areas {198.566 89.124 229.276 133.633} um, ...
    ECO route check: clean
    ECO: 0 threshold voltage swaps, 0 nets still over a limit
    ECO: after the swaps setup WNS 30.5 ps, hold WNS 10.1 ps, margins 5 and 2 ps; 0 ports without a buffer

Sign-off
========

The second sign-off ran on the database after the split, with ``--record``::

    PASS  electrical   13 of 13 items passed, 300 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  frozen       6 of 6 items passed, 240 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txs_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - grade-1
     - Release 1.0 (route-9)
   * - core_clk setup at SS, func
     - 0
     - +30.5 ps at 1.0 ns
     - +30.5 ps at 1.111 ns
   * - hold at SS, TT, FF
     - 0
     - +24.5, +18.7, +10.1 ps
     - +13.7, +10.1, +6.8 ps
   * - Static IR drop, VDD and VSS (5.6 and 2.3 mW per SRAM)
     - 3%
     - 2.47% and 2.24%
     - 1.98% on the worst rail (5.0 and 2.0 mW)
   * - Frozen ports, pins, pin order, outline, M8, M9
     - no change
     - 0 changes each
     - n/a
   * - Die and core
     - release 1.0's
     - 298.08 x 187.92 um and 293.76 x 183.60 um
     - the same
   * - SLVT share (``vt_share``)
     - 28%
     - 3.1%
     - 2.6%
   * - Lane window at SS and FF (+154/-240 ps)
     - every lane
     - -111.3 to -18.1 ps and -57.3 to -2.6 ps
     - -80.7 to +11.5 ps and -42.5 to +5.3 ps
   * - core_clk insertion delay and skew at SS, FF
     - within 15 ps of 1.0's
     - 313.1 / 73.2 ps (+9.7), 213.1 / 44.6 ps (-2.4)
     - 303.4 / 68.3 ps, 215.5 ps
   * - pipe_clk insertion delay and skew at SS, FF
     - within 15 ps of 1.0's
     - 271.4 / 69.0 ps (+21.2), 178.2 / 59.8 ps (+19.4): **missed**
     - 250.2 / 53.1 ps, 158.8 ps
   * - Wire length, router violations, DRC
     -
     - 695,380 um, 0, 0 (190,970 stock-class markers not judged)
     - 692,037 um
   * - Power at 1.0 ns (workload)
     -
     - 98.3 mW
     -

The worst setup path at SS runs from the request stage's ``op_done_q`` into the scheduler's
``chosen`` register, as at 1.111 ns in release 1.0. The lane data now leads the falling edge by
more than in release 1.0, because the stock floorplan repair put the lane's falling-edge flops on
SLVT (trial-1), and it still sits well inside the window.

The pipe_clk tree
=================

The own check on the final database at both corners::

    pipe_clk    880 sinks (0 macro clock pins)
             insertion delay  271.4 ps at port1_gearbox.tx_data[0]$_SDFF_NN0_/CLK
             earliest         202.4 ps at port2_gearbox.rest[7]$_SDFFE_PN0P_/CLK
             against reference  250.2 ps: +21.2 ps (tolerance 15 ps)
    FAIL  pipe_clk insertion delay 271.4 ps is +21.2 ps from the reference 250.2 ps

In both releases the latest sinks are lane launch flops. We traced the clock to
``port1_gearbox.tx_data[0]`` at SS in both databases, with OCV left out. The stages down to the
level-1 buffer match within 2 ps. The last two do not:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - grade-1
   * - level-2 buffer
     - ``clkbuf_2_0__f`` at (128.9, 21.9) um, 39.2 fF, 42.4 ps
     - ``clkbuf_2_0_0`` at (133.9, 37.5) um, 46.1 fF, 36.7 ps
   * - leaf buffer beside lane 1's pins
     - ``clkbuf_leaf_45`` at (158.7, 3.8) um, 14 loads (11 lane flops), 50.5 ps
     - ``clkbuf_leaf_44`` at (159.4, 4.0) um, 23 loads (22 lane flops), 78.6 ps
   * - arrival at the flop's clock pin (falling edge)
     - 226.6 ps
     - 253.3 ps

The clock tree builder placed the level-2 buffer 15.6 um further from the south edge and grouped
more of lane 1's flops on one leaf, so the long wire into that leaf costs about 28 ps. The tree is
built by release 1.0's scripts on the grade's own placement, and nothing in them holds a lane
leaf's depth. A fix belongs to the grade's clock tree
stage (a lane leaf's driver placed near the south edge, or the lane clusters given a latency
target), and it needs the stages from the clock tree on to run again.

After the run we tried the grade's clock tree stage again on its placed database, in a scratch
copy, with the tree builder's arguments for ``pipe_clk`` and ``hclk`` changed, and read the
insertion delay with placement estimates (``scripts/clock_tree_report.tcl`` on ``4_cts.odb`` at
SS). These estimates run well above the routed figures, so only the differences count:

.. list-table::
   :header-rows: 1

   * - Clock tree stage, SS, estimated wires
     - pipe_clk insertion
     - pipe_clk skew
     - latest sink
   * - release 1.0 (route-9's flow)
     - 305.9 ps
     - 87.0 ps
     - ``port0_gearbox.rest[74]``
   * - grade-1
     - 353.4 ps
     - 125.7 ps
     - ``port1_gearbox.tx_data[0]``
   * - grade, ``-sink_clustering_size 12``
     - 331.0 ps
     - 76.2 ps
     - ``port0_gearbox.tx_data[0]``
   * - grade, ``-balance_levels``
     - 353.4 ps
     - 125.7 ps
     - ``port1_gearbox.tx_data[0]``
   * - grade, both
     - 331.0 ps
     - 76.2 ps
     - ``port0_gearbox.tx_data[0]``

Smaller clusters take 22.4 ps off the grade's latest sink at this stage, which still leaves it
25.1 ps above release 1.0's at the same stage, and ``core_clk`` is not changed by them. No variant
was routed, so none of this says what the routed tree would give.

Release 1.0 unchanged
=====================

The release 1.0 build of this session has route-8's synthesized netlist and ``6_final.def`` byte
for byte (md5 5c7505cb... and 933c8aae...), and the same ``6_final.odb`` as route-9's build (md5
24140564...), which the frozen comparison read.

What was not run
================

The grade's hand-off views (``make views`` has no grade target yet) and a whole run from a clean
clone. Release 1.1 was not rebuilt in this session.
