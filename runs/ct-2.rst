=============================================
ct-2: a core_clk tree built by our own script
=============================================

We ran trials of the clock tree step on copies of route-3's placed database, in a separate clone
on 4 threads while route-3 routed. The tree builder's tree of route-3 (``4_cts.odb``) is the
baseline. Figures are from ``scripts/clock_tree_report.tcl`` at SS before routing, read twice. One
reading uses the platform's clock wire resistance (51 ohm/um), as the committed script reads an
unrouted database, and the other puts clock wires on M5 (19 ohm/um), as the flow builds and repairs
the tree. In route-1 the
routed tree read 532 ps, against 575 ps on M5 and 643 ps with the platform's value (run ct-1), so
the M5 reading is the nearer one. Targets are 350 ps of insertion delay and 80 ps of skew.

Cause
=====

A stage-by-stage listing of the baseline tree (arrival at each driver's output, SS) shows where
the time goes on the path to the latest register::

    delaybuf_51_core_clk          BUFx24_ASAP7_75t_L  fo  2 (159,170)  out 120.2  (+120.2)
    delaybuf_52_core_clk          BUFx24_ASAP7_75t_L  fo  2 (156,152)  out 152.7  (+ 32.5)
    delaybuf_53_core_clk          BUFx24_ASAP7_75t_L  fo  2 (154,134)  out 182.4  (+ 29.6)
    delaybuf_54_core_clk          BUFx24_ASAP7_75t_L  fo  2 (154,116)  out 211.4  (+ 29.1)
    clkbuf_regs_0_core_clk        BUFx24_ASAP7_75t_L  fo  2 (146,98)   out 243.1  (+ 31.7)
    ...                                                   (six more levels)
    clkbuf_leaf_167_core_clk_regs BUFx24_ASAP7_75t_L  fo 16 (14,181)   out 633.7  (+143.8)

The port's own driver takes 120 to 165 ps to the first buffers, which stand 85 um away. The
register tree then starts with four delay buffers, which pad it to the gated branches, and is 13
levels deep in all, with 35 to 50 ps a level. The last leaf gets a 262 ps input slew from a net
that spans the north-west corner. The gated branches are no better, with 8 levels to the gates,
the gate, and two more levels below it.

The tree
========

``flow/core_clock_tree.tcl`` builds ``core_clk``'s tree before the tree builder runs, which then
takes only ``pipe_clk``, ``hclk`` and the nets behind their gates. Every register gets the same
number of stages from the port. Free registers hang on leaf buffers, a gate with few registers
drives them itself, and a larger gate drives leaf buffers through middle buffers and hangs two
levels higher. Each level groups its loads by location and places one driver at the centre of each
group. The SRAM clock pins hang on their capture registers' ungated branch through as many buffers
as those registers have stages (``flow/cts_finish.tcl``). Each trial below was judged by its
stage-by-stage listing before the next was set up:

.. list-table::
   :header-rows: 1

   * - Trial
     - core_clk, 51 ohm/um (ps)
     - core_clk, M5 (ps)
   * - tree builder (route-3)
     - 634.6 / 169.0
     - 549.3 / 138.2
   * - a: LVT, leaves of 24 within 24 um, taps of 10, 5 a level above, large gates at tap level
     - 562.5 / 218.5
     - not read
   * - b: a with a middle level below the large gates and a repeater every 45 um from the port
     - 545.0 / 165.8
     - not read
   * - c: leaves of 32 within 30 um, taps of 12 within 50 um, 8 a level above, large gates two
       levels up, no repeater
     - 460.7 / 124.8
     - 379.7 / 89.5
   * - d: c with upper groups within 120 um and a repeater every 60 um
     - 541.6 / 145.6
     - not read
   * - e: c in SLVT (BUFx24, BUFx16f, ICGx4 and ICGx5)
     - 406.1 / 113.1
     - 328.4 / 76.3
   * - f: e with upper groups within 100 um unless of three or fewer, a repeater every 60 um
     - 425.4 / 98.9
     - 373.4 / 79.1
   * - g: e built top-down in quarters of equal count
     - 532.5 / 245.7
     - 438.7 / 180.5

Trial a hung the large gates' leaf buffers straight on the gate, so one ICGx5 drove 30 of them and
their inputs slewed at 395 ps. Limiting the upper groups' diameter (d, f) made the upper levels
zig-zag between group centres and added levels, since each level's centre moves. The top-down
build (g) put up to 23 large gates on one driver where they cluster (the request input's header
entries). Trial c gained about 170 ps over the tree builder, and SLVT cells took another 51 ps (e).

Trial e as the flow's stage
===========================

Trial h is trial e with the flow's own hooks as committed in this change, through the whole clock
tree step with its repair (``make cts`` on the placed database, 4 threads), against route-3's
step:

.. list-table::
   :header-rows: 1

   * - After the clock tree step
     - route-3 (tree builder)
     - h (own tree)
   * - core_clk insertion / skew, M5 (ps)
     - 549.3 / 138.2
     - 328.4 / 76.3
   * - pipe_clk insertion / skew, M5 (ps)
     - 269.2 / 44.8 (from trial e)
     - 269.0 / 44.6
   * - Hold endpoints before repair
     - 16,083
     - 12,278
   * - Hold cells inserted
     - 15,459
     - 13,065
   * - core_clk setup, SS (ps)
     - -72.4 over 5 endpoints
     - +1.3
   * - core_clk hold, FF (ps)
     - -19.8 over 440 endpoints
     - +6.3

Clock-pin slew, read at SS over every register of h, was 10 to 50 ps except at the 16 register
weight gates of ``u_regs``, whose ICGx4 drove 32 registers each at 80 to 100 ps (62 ps at FF),
against sign-off's 60 ps at typical::

    100.402626 {u_regs.gen_weight\[1\].word_q\[19\]$_DFF_P_/CLK} 33

So a gate drives its registers itself only up to 16 of them, and a larger one goes through middle
and leaf buffers (trial i, committed):

.. list-table::
   :header-rows: 1

   * - After the clock tree step
     - h
     - i
   * - core_clk insertion / skew, M5 (ps)
     - 328.4 / 76.3
     - 321.4 / 75.4
   * - Worst register clock-pin slew, SS (ps)
     - 100.4
     - 56.9
   * - Hold cells inserted
     - 13,065
     - 12,732
   * - core_clk setup, SS (ps)
     - +1.3
     - -42.3 over 2 endpoints (``u_req_in.pe_req_header_room[3]``)
   * - core_clk hold, FF (ps)
     - +6.3
     - +2.6

The setup miss in i is on the same input-port paths that route-3's own tree step left at -72.4
ps, which the repair after global routing then closed.

Trial i through global routing
==============================

Once route-3 was stopped, trial i's database went through the flow's global routing step with its
repair (8 threads, alone on the machine, where route-3's step had trials beside it):

.. list-table::
   :header-rows: 1

   * - Global routing step
     - route-3 (tree builder)
     - i (own tree)
   * - Hold endpoints before its repair
     - 2,209
     - 793
   * - Hold cells it inserted
     - 971
     - 207
   * - core_clk setup, SS / hold, FF (ps)
     - +16.4 / +14.2
     - +20.2 / +15.0
   * - Usage of M2, M3, M4, M5, M6
     - 39.9, 36.0, 29.0, 8.0, 11.6%
     - 39.1, 35.3, 27.5, 7.1, 10.7%
   * - Time (pin access)
     - 58 minutes (18)
     - 37 minutes (17.5)

Neither had overflow. The repair left the tree as it was, at 321.4 and 75.4 ps with M5 wires and
396.1 and 106.9 ps with the platform's value on the global route's database.

Outcome
=======

Trial i is the flow's tree from this change on. It is built by ``flow/core_clock_tree.tcl``, sourced
by ``flow/cts_prepare.tcl``, and its SRAM chains by ``flow/cts_finish.tcl``. It meets 350 and 80 ps
on the M5 estimate at the tree and after global routing, needs a fifth fewer hold cells, and
``pipe_clk`` keeps the tree builder's tree. What it does in detailed routing and to the sign-off
clock checks was not measured here, because route-3 was built with the tree builder's tree. The next
whole run is the first with this one.

The committed clock tree script still reads an unrouted tree with the platform's 51 ohm/um, on
which trial i reads 396.1 ps. The figures that count are those on the routed database.
The M5 readings above came from a copy of that script with ``set_wire_rc -clock -layer M5`` added,
outside the repository.
