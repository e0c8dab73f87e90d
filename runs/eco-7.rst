==========================================================
eco-7: release 1.1's ECO on route-8's database, first runs
==========================================================

Release 1.1 is a functional ECO on release 1.0's routed database: an unlisted AHB address gets the
ERROR response, and ID reads 0x7458_0101. Before the whole run (route-9) we took the ECO's make
targets through once on a copy of the working tree with route-8's build beside it, so that 1.0's
stages were not run again. The patch's bench at that point was an intermediate one. The ECO's goals
were set in ``signoff/txs_eco.toml`` from the change script's own count before the first sign-off
run, and were not changed after it.

The change
==========

``eco/release_1_1.tcl`` reads a copy of 1.0's ``6_final.odb``, finds the nets it needs by query and
adds 16 cells:

* 13 cells of the address decode, reading ``ahb_haddr[11:2]`` on the nets behind their input
  buffers, placed next to the bridge's address logic at about (15, 180) um;
* an AND2 in front of the inverter through which the bridge's size check reads ``ahb_hsize[1]``,
  at (32.8, 181.4) um, so that an unlisted address fails the size check both at once and in the
  capture during the ``hclk`` reset;
* a NOR2 (``request_valid`` and ``sel_id`` from their QN outputs) and an AO21 into the D input of
  ``resp_rdata[0]``, for the ID's new bit 0, in the register block at (28, 70) and (30.9, 99.9) um.

Each cell went into the nearest filler sites in its row's orientation. 17 fillers were removed and
22 new ones fill the sites left over, and no other cell moved (``check_placement`` clean). The
change touches 31 nets, 16 of them new::

    ECO 1.1: 16 cells added, 17 fillers removed, 22 fillers added
    ECO 1.1: 31 nets to route, listed in 5_3_eco_nets.txt

``flow/eco_route.tcl`` routed the 31 nets in two areas (55 x 19 um at the bridge, 37 x 63 um in
the register block) with 0 router violations, in 2 min 36 s and 3.1 GB with run eco-6's version
(2 min 30 s and 2.9 GB with eco-5's). Every other net's wiring, with patches, and every cell were
unchanged over 360,316 compared items, with eco-5's router and again with the final one below. 1.0's repair step (``flow/eco.tcl``) then found nothing to do::

    ECO: after the swaps setup WNS 30.5 ps, hold WNS 6.8 ps, margins 5 and 2 ps; 0 ports without a buffer
    ECO: no change

Sign-off of the first layout
============================

The whole ``signoff run signoff/txs_eco.toml`` gave SIGNOFF FAIL with 21 checks passed. Timing,
electrical, power, IR, DRC, LVS, grid, placement, crossings, structure, rtl and goals passed with
1.0's figures. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - bench, coverage, mutants, gatesim
     - ``transfer at 01c got OKAY, expected ERROR`` in the registers and unlisted runs
     - The intermediate bench of the patch. The committed patch's bench passes its 12 runs, with
       99.06% of lines, 98.22% of branches and 29 of 30 and 20 of 20 mutants in a run of its own
       (the survivor is 1.0's, ``txs_hold_queue.sv:304``).
   * - frozen
     - ``1 frozen.except names that match no change: FILLER_*``
     - The placement check leaves fill aside, so the exception for the removed fillers was
       dropped. The frozen figures: 16 cells added, none removed, moved or resized, 31 nets routed
       again, within the goals.
   * - routing
     - ``Corner_Spacing/M3: _024339_ and core_clk_leaf_83_net at 35.451 106.320 um`` (one with
       eco-5's router, two with eco-6's)
     - See below.
   * - equiv
     - ``119 of 25395 registers' next states are undecided: port0_builder.crc_beat_term[0] ...``
     - See below.
   * - record
     - no row for ``txs_eco`` in ``runs/signoff.csv``
     - The whole run records it.

Corner spacing against held wires
=================================

``_024339_`` is the QN output of ``request_write``, which the ID change reads, so it was routed
again. Its new route climbs to M4 over the flop with two short M3 stubs, and the router put a
minimum-area patch on each (x 35.424 to 35.442 um and 35.748 to 35.766 um, y 106.301 to 106.318
um). The clock leaf that reaches the same flop comes down on M3 from y = 106.326 um, 18 nm away in
x and 8 nm in y from each patch's corner. In the whole database ``drt::check_drc`` over a 5 x 5 um
box finds exactly these two markers in 12 s. In the scratch, where the clock net is a special
wire, the router ended with none, and ``drt::check_drc`` over the same nets found none. The
router's checks leave out corner spacing between a routed wire and a special wire.

``flow/eco_route_check.tcl`` now checks the routed nets in the whole database written back, over
boxes around their pins with 2 um to spare, and keeps the markers that involve a routed net (39
markers in the boxes, 2 of them on routed nets; the other 37 lie between 1.0's own wires, which
sign-off's routing check passes). Make hands those markers back to ``flow/eco_route.tcl``, which
turns each into an obstruction on its layer grown by the layer's pitch, and routes the nets again
from the change. On this database the second round was clean (2 min 53 s, 3.1 GB; the check takes
45 s and 6.6 GB)::

    ECO route check: 2 boxes, 39 markers, 2 on routed nets
    ECO route: 2 obstructions from markers of an earlier check
    ECO route check: 2 boxes, 37 markers, 0 on routed nets
    ECO route check: clean

Undecided registers in equivalence
==================================

``equiv`` compares the ECO's final netlist with the patched RTL's synthesis. Synthesis maps the
flat netlist anew after any change: the unchanged RTL synthesized again gave 1.0's netlist line
for line, while the RTL with only the ID's bit 0 changed gave 659,887 changed lines and a different
count of nearly every cell. The 119 undecided registers are the CRC terms of the four builders and
three scrambler bits of the gearboxes, all wide XOR trees, which the two netlists now build in
different shapes. The check's SAT step stops at 50,000 conflicts
(``&fraig -x -C 50000; &sat -a -z -C 50000``). With ``patience = 30`` in a copy of the
configuration the same 119 were undecided, so the limit is not a time-out. The miter that the check
leaves, ``equiv/abc.rest.aig`` (22,457 AND nodes), ORed to one output and collapsed to a BDD, is
constant 0 in about 2 s::

    abc.rest : i/o =  26865/  25764  and =   22457  lev =   38
    abc.rest : i/o =26865/    1  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.00 sec

So the registers hold, and the check cannot show it. The item stands in ``signoff/pending`` as a
fault of the command (``tool:``), and ``scripts/equiv_bdd`` decides that miter in ``make signoff``.
It failed on a planted miter of a 3-input XOR against a 2-input one. Its proof rests on the
command's miter, so a wrong miter would not be caught there.

Not checked here: sign-off's routing check on the second round's layout (route-9 runs it), gatesim
with the committed bench on the ECO's netlist, and the windowed router with the check on any other
ECO.
