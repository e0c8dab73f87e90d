===============================================================
eco-5: routing an ECO's nets in windows of the routed database
===============================================================

The ECO stage's second step routes again the nets that its inserted cells touch. On the whole
database the detailed router works through every region of the die in its first pass, whatever the
nets, and needed about 30 GB at a tenth of that pass with guides on 419 nets (run eco-3).
``flow/eco_route.tcl`` routes the touched nets in a scratch copy of the database cut down to windows
around their pins, and copies their new wiring back into the whole database. We tried it on two
test ECOs made on a copy of route-8's ``5_3_fillcell.odb``. It is not a stage of the flow yet, and
``flow/eco.tcl`` is unchanged.

Each test ECO removed the fillers, inserted BUFx2 buffers in front of the loads farthest from their
drivers, legalized them with every other cell locked (``check_placement`` clean), and destroyed the
wires of every net whose pins changed or moved. The script ran through the flow's ``run`` target on
4 threads, timed by ``/usr/bin/time -v``.

.. list-table::
   :header-rows: 1

   * - Case
     - ECO
     - Windows
     - Wall time
     - Peak memory
     - Router violations
   * - A, three nearby regions
     - 30 buffers, 60 nets
     - 2 areas (34 x 28 and 59 x 41 um), 10,866 cells kept
     - 2 min 47 s (pin access 62 s)
     - 3.0 GB
     - 35 after the first pass, 0 after the second
   * - B, two opposite corners
     - 20 buffers, 40 nets
     - 2 areas (50 x 31 and 55 x 48 um) in a scratch die of 274 x 112 um
     - stopped after 50 min at pass 62
     - 8.0 GB
     - 28, 9, 8, then 4 to the end

The script as first written failed both cases. It stopped on the non-default rule of six clock
nets' wires (``opcode 11 in the wire of clknet_0_pipe_clk_regs is not handled``), and for case B it
made one window over both regions, which kept 100,789 of 106,298 cells. It now reads the rule's
width, makes one window a net (its pins and a 10 um margin) and merges windows that touch into
areas, and blocks every routing layer outside the areas, so that new wires keep their distance from
what the scratch leaves out.

Case A's result was compared with its input over 207,810 items (every net's raw wire data with
patches, special wires, pins and cells): nothing changed outside the 60 routed nets. The same
comparison found a deleted wire and a removed patch planted in a copy. All 60 routed nets and every
20th untouched net (5,044) are connected by the script's own check, which found a routed net cut to
its first path (4 groups). ``design_is_routed`` gave 1 on the output and 0 on the ECO's input, and
``check_antennas`` found no violation; that last check was not seen to fail.

Case B's four violations are M2 shorts between new buffer outputs and other nets' wires within
1 um of the buffers, which sit in former filler space under those nets' M1 and M2 wires. The
scratch treats those wires as fixed, so the router cannot move them. Routing those nets again as
well made case B worse (8 to 15 violations, larger areas), and that change was dropped.

Not checked: sign-off's DRC on the output (it needs the final stage); spacing across an area's edge
beyond the blockage; the clock nets' doubled spacing against new wires; other nets' vias across an
area's edge, which the scratch leaves out; clock layers for a routed clock net, since the scratch
loads no clock constraints; write-back of a routed net with a non-default rule, which still stops
the script; timing, LVS and fill.

Outcome
=======

A compact ECO routes in 3 GB and under 3 minutes with the untouched wiring unchanged, against about
45 GB for the whole die. An ECO whose cells land under other nets' wires, as in case B, does not
route yet, so the script stays out of ``flow/eco.tcl`` and the ECO's second step remains open.
