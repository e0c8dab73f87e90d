=================================================================
eco-6: pin access under held wiring in the windowed ECO router
=================================================================

``flow/eco_route.tcl`` routes an ECO's nets in a scratch database cut to windows around them, with
every other net held as special wires, and copies the new wiring back into the whole database. In
run eco-5 it left case B, twenty BUFx2 buffers in two opposite corners, with four M2 shorts to the
last pass. We traced the shorts to pin access, changed the script, and routed both of eco-5's test
ECOs again from the same inputs. As before, the script ran through the flow's ``run`` target on 4
threads, timed by ``/usr/bin/time -v``. Release 1.1's ECO then routed its own nets with this
version (run eco-7). ``flow/eco.tcl`` does not call it.

Cause
=====

Each of the four markers is an M2 short, 18 nm tall, at the output pin Y of a new buffer. In each
case the router's VIA12 on Y sits on the access point that pin access chose for Y, at (0.153,
0.045) um in the BUFx2 frame, and the via's M2 landing lies on another net's M2 wire that runs
along the same track over the pin. At eco_test_1817402 (orientation MX) the held M2 of _055450_
runs from x = 258.876 um to 259.146 um at y = 55.566 um to 55.584 um, over the upper bar of Y
(y = 55.575 um to 55.593 um), and the via is at (258.921, 55.575) um::

   violation type: Short
           srcs: net:_055450_ net:eco_test_net_1817393
           bbox = (258.9070, 55.5660) - (258.9440, 55.5840) on Layer M2

Pin access works out access points once for each group of like cells (287 groups for the 13,400
cells of case B's scratch), and checks a candidate against the cells' own shapes and those of the
cells beside them. It does not look at special wires, so the held wire over the pin was never
seen, and every BUFx2 got the same point whatever lay above it. Y has other candidates, since its
vertical bar crosses M2 tracks that these wires leave free. The detailed router must land on an
access point and cannot move a special wire, so the short stayed at every pass. In the whole-die
router the same wires belong to ordinary nets, which it can rip up and route around the new via.

The cause reproduces on eco-5's scratch after global routing. Routed for three passes it gave 28,
9, 8 and finally 4 violations, as in eco-5, with the Y access point at (0.153, 0.045) um on all
four buffers.

Fix
===

In the scratch, every cell with a pin on a routed net gets a copy of its master. The copy carries
as obstructions the held M1, V1 and M2 shapes within 0.1 um of the cell, and the shapes of the
cell's held pins. Pin access treats each copy as a group of its own and checks candidates against
the obstructions, so it only picks points clear of the held wiring. With the copies, the four
buffers' Y access moved to (0.243, 0.081) um on the vertical bar. Only the scratch holds the
copies. The write-back goes to the whole database as read from the input, whose cells keep their
masters.

Three points came out of trials on the scratch:

* The timer follows every change to the loaded design, and it crashed (signal 11 in
  ``dbStaCbk::inDbInstSwapMasterBefore``) when a cell was swapped to a master made after loading.
  The scratch is therefore cut in a database of its own, written to
  ``eco_route_scratch_in.odb`` in the results directory, and read in for the routers.
* The held pins of the copied cells stay on their special nets, which pin access leaves out. When
  they were moved to nets of one pin, as eco-5 does for the cells beside the routed nets, some had
  no access point left under the obstructions and the router stopped with DRT-0073.
* A held M1 or V1 shape on a routed pin is a short that no access point avoids, so the script now
  names the pin and stops before routing. On a copy of case B's input with a foreign VIA12 stub
  planted on eco_test_417388/Y it stopped with
  ``ECO route: 3 held M1 or V1 shapes lie on routed pins, which the router cannot move``.

Held M2 over a routed pin is only counted (90 pins in case B, 101 in case A), because wires that
cross the pins of existing cells are normal. A new cell under held M1 or M2 is better avoided by
the ECO placement, which knows which cells are new. The router handles M2 over a pin and stops on
M1 or V1.

Results
=======

.. list-table::
   :header-rows: 1

   * - Case
     - Script
     - Cells copied
     - Wall time
     - Peak memory
     - Router violations by pass
   * - A, 30 buffers, 60 nets
     - eco-5
     - none
     - 2 min 47 s (pin access 62 s)
     - 3.0 GB
     - 35, then 0
   * - A
     - eco-6
     - 135
     - 2 min 58 s (pin access 61 s)
     - 3.0 GB
     - 13, then 0
   * - B, 20 buffers, 40 nets
     - eco-5
     - none
     - stopped after 50 min at pass 62
     - 8.0 GB
     - 28, 9, 8, then 4 to the end
   * - B
     - eco-6
     - 127
     - 3 min 29 s (pin access 80 s)
     - 3.1 GB
     - 6, then 0

The windows and scratch dies are those of eco-5. From case B's log::

   ECO route: 127 cells on the routed nets given the held wiring over them as obstructions, 90 routed pins under held M2
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: output written at 203.3 s, peak memory 3.00 GB

The outputs were checked as in eco-5, with ``check_placement`` and a router DRC check added. Each
check was also run on a bad input, except ``check_antennas``.

.. list-table::
   :header-rows: 1

   * - Check
     - Case A
     - Case B
     - On a bad input
   * - Untouched wiring against the input (nets with raw wire data, special wires and pins, and
       cells)
     - 207,810 items, none changed outside the 60 routed nets
     - 207,790 items, none changed outside the 40 routed nets
     - a copy with one wire and one patch removed gave 2 items
   * - Routed nets connected (the script's own check)
     - 60 of 60
     - 40 of 40
     - a net cut to its first path gave 4 groups
   * - Every 20th untouched net connected
     - 5,044, none open
     - 5,044, none open
     -
   * - ``design_is_routed``
     - 1
     - 1
     - 0 on both inputs
   * - ``check_antennas``
     - no violation
     - no violation
     - not run
   * - ``check_placement``
     - clean
     - clean
     - a new buffer moved one site onto its neighbour gave DPL-0005
   * - Router DRC in a cut of the output
     - 1 marker
     - none
     - a planted M2 wire across a routed via gave a short

The DRC check cut the written database with the script's own windows, kept the routed nets as
wires and held every other net, and ran ``drt::check_drc`` over each area. It took 6 to 7 GB and
under 2 minutes a case. On case A it found one M3 corner spacing marker between two routed nets,
_001403_ and eco_test_net_717382, beside eco_test_717391 at (119.682, 46.061) um. The same
marker is reported by ``check_drc`` on the router's own scratch, though the router counted no
violation after its last pass. eco-5's output for case A has no marker. As a control, 100
untouched nets with route-8's wiring, cut and checked the same way, gave 19 markers, all between
those nets and held wires (end-of-line spacing and keep-out on M2 and M3, one corner spacing on
M3). The corner spacing marker among them lies between two of route-8's own wires, which sit
diagonally 18 nm apart in x, a placement that the whole-die router accepted and sign-off passed.
Markers of ``check_drc`` in a cut are therefore not conclusive. The case A marker lies between
routed wires only, which run side by side 18 nm apart, and is left open.

Not checked: sign-off's DRC on the outputs, so also whether the case A marker is real; spacing
across an area's edge; the clock nets' doubled spacing against new wires; a routed pin that held
M2 covers so fully that pin access finds no point (the router would stop with DRT-0073); held
shapes on V2 and above near the pins, which the copies leave out; write-back of a routed net with
a non-default rule, which still stops the script; timing, LVS and fill. The script's text changed
after the runs in one comment only.

Outcome
=======

Case B now routes with no router violation in 3 min 29 s and 3.1 GB, and case A still routes clean
with its untouched wiring unchanged. The M3 corner spacing marker that ``check_drc`` finds in case
A's new wiring should be judged by sign-off's DRC before the script goes into ``flow/eco.tcl``.
