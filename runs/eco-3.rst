=====================================================================
eco-3: an ECO that times as sign-off does and swaps before it routes
=====================================================================

``flow/eco.tcl`` of commit 350083a was run twice through the flow's ``run`` target on a copy of
route-5's ``5_3_fillcell.odb`` (the routed database that route-5b signed off) in a scratch folder,
first on 4 threads up to its repair by insertion and then on 14 threads into the detailed routing
of that repair. A third run of the same script, with the list of nets over a limit emptied after the
swaps, took the path on which nothing is inserted to its end, to try that path once.

What changed in the ECO
=======================

- The database is loaded without constraints, extracted, and only then given the functional
  constraints, as sign-off reads them. The port delays count from a register near the clock's
  mean arrival (``at_mean_arrival``). With both corners loaded the flow chose the register nearest
  both means, which reached scan_in[7]'s hold check at FF 9.8 ps after sign-off's (run hold-1).
  The ECO reads a copy of the constraints in which the register is chosen at the fast corner
  alone, with the flow's lower minimum port delays (``TXS_PORT_HOLD_MARGIN``) set back to zero.
- Nets over a slew or capacitance limit first get their driver swapped to the next faster
  threshold voltage, only where the kit has that cell in the same outline with the same pin
  shapes, so that the routing stands. Each round is extracted again.
- Only what the swaps leave (a slew that no swap mends, setup or hold within the margins, a port
  without its buffer) goes on to insertion and routing. Loads still over the slew limit get a
  buffer of their own at their centre. Guides are cleared on every net that keeps its wires.
- When the ECO's routing does not finish, make goes on with the database with the swaps alone
  (``5_4_eco_swaps.odb``), and the log says so.

Timing as sign-off reads it
===========================

The ECO's choice of reference registers, from its log::

    ECO: core_clk ports count from u_req_in.gen_port[3].gen_entry[1].header_q[93]$_DFF_P_/CLK at the fast corner
    ECO: hclk ports count from u_ahb_bridge.hold_wdata[21]$_DFFE_PP_/CLK at the fast corner
    ECO: pipe_clk ports count from port1_gearbox.word[18]$_SDFF_PN0_/CLK at the fast corner
    ECO: after the swaps setup WNS 29.8 ps, hold WNS 4.2 ps, margins 5 and 2 ps; 0 ports without a buffer

Sign-off's hold report of route-5b at FF (``timing/func/FF/hold.rpt``) counts scan_in[10] from
the same register, ``u_req_in.gen_port[3].gen_entry[1].header_q[93]$_DFF_P_/CLK``, and gives the
same worst slacks, setup +29.8 ps (func SS) and hold +4.2 ps (func FF). The ECO with the flow's
constraints had read this hold as -12.5 ps and added two hold buffers (run route-5). Its hold
margin is now 2 ps, over the 0.1 ps to which register-to-register paths agreed in hold-1.

The swap
========

::

    ECO: swap place8995 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL for 16 pins over a limit
    ECO: no faster master of the same footprint for place8995 (BUFx10_ASAP7_75t_SL)
    ECO: 1 threshold voltage swaps, 1 nets still over a limit

.. list-table::
   :header-rows: 1

   * - net8986's worst load, ``_161052_/B``, at FF
     - Slew (ps)
     - Pins over 320 ps
   * - BUFx10_ASAP7_75t_L (route-5b; sign-off 325.5)
     - 325.46
     - 16
   * - BUFx10_ASAP7_75t_SL
     - 323.21
     - 12

The faster driver gained 2.3 ps of 5.5. The net's 129 loads lie in a box 29 by 7 um east of the
driver (x 259.5 to 288.2 um, y 81.8 to 89.1 um), and the slew at the far loads comes from the
wire, so no swap mends it. ``repair_design`` then found the one violation and changed nothing (0
buffers, 0 resized), where with the LVT driver in route-5 it had added one buffer.

Routing the split
=================

The split added ``eco_split_0`` (BUFx4f_ASAP7_75t_R) at (287.2, 86.9) um for the 12 loads still
over the limit. That made 1 new cell and 2 nets to route again, with guides cleared on the other
101,158 nets::

    ECO: 1 new or resized cells
    ECO: 2 nets to route again
    ECO: guides cleared on 101158 nets that keep their wires
    [INFO DRT-0157] Number of guides:     419

.. list-table::
   :header-rows: 1

   * - Step
     - route-5's ECO (1,093,413 guides, 6 nets)
     - eco-3 (419 guides, 2 nets)
   * - pin access, every instance
     - 9.4 min, 5.2 GB
     - 6.6 min, 6.4 GB
   * - track assignment
     - 41 s, 7.1 GB peak
     - 11 s, 7.5 GB peak
   * - first pass, 10% of the die
     - 2.6 min, 28.8 GB
     - 2.2 min, 29.5 GB
   * - first pass, 20% of the die
     - 4.5 min, 44.8 GB, then killed by the kernel
     - not reached: stopped by the project's memory watchdog at 3 GB free

Clearing the guides took the track assignment from every net to the two, and the first pass grew
just as fast. So the memory does not follow the thread count or the allocator (run mem-1), the
guides or pin access (6.4 GB when pin access ends). It follows the region that the first pass
works through, which is the whole die, whatever the number of nets to route there. Routing an ECO
on this router in less memory needs the router to see only a window around the changed nets (for
example a scratch database cut to that window, whose wiring is then written back), which is not
built.

The path without insertion
==========================

The third run took the path that writes the database with its swaps and no new routing::

    TEST: violations forced empty
    ECO: after the swaps setup WNS 29.8 ps, hold WNS 4.2 ps, margins 5 and 2 ps; 0 ports without a buffer
    ECO: 1 cells swapped in place, no routing changed
    ECO: done

Its ``5_4_eco.odb`` holds place8995 as BUFx10_ASAP7_75t_SL, and every net with two or more pins
still has its wire. The database also carries the ECO's extraction (262 MB against 203 MB), and a
new extraction of it gave the same SPEF as the ECO's, byte for byte apart from the date line, so
the stored parasitics do not change what later stages extract.

Outcome
=======

- The ECO's timing now equals sign-off's on the paths that set the worst slacks, so the hold
  margin is 2 ps and the ECO no longer adds hold buffers on route-5's database.
- A slew miss set by a wire is not mended by a swap, and the ECO's own routing does not fit in
  this machine's 47 GB for any change. The flow therefore limits every net to 64 loads from the
  port buffer repair before global routing on (``flow/grt_prepare.tcl``), so that a net like
  net8986 is split before it is routed. Sign-off and the hand-off constraints set no fanout limit.
- The next whole run is route-6, from a clean clone of 350083a.
