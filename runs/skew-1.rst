===================================
skew-1: what sets core_clk's skew
===================================

route-4's clock tree report gave core_clk 307.0 ps of insertion and 78.4 ps of skew at SS, against
350 and 80 ps. We took its routed database apart in the report's own way, in scratch sessions
(SS, functional mode, extracted parasitics). Insertion is the latest late arrival, and skew is that
less the earliest early arrival.

The latest sink, ``u_req_in.gen_port[2].gen_entry[2].header_q[76]`` (307.0 ps late), and the
earliest, ``port1_builder.wr_block[45]`` (228.7 ps early), stand 22 um apart and share the trunk
down to ``core_clk_l4_1805``. Below it, the latest branch takes 65.9 ps more:

.. list-table::
   :header-rows: 1

   * - Stage
     - Latest less earliest (ps)
   * - third level
     - -1.3
   * - wire into the gate
     - +4.3
   * - gate, CLK to GCLK (ICGx5_ASAP7_75t_SL in both)
     - +30.1
   * - wire from the gate to the middle buffer
     - +12.8
   * - middle buffer, slowed by its 101 ps input slew
     - +13.1
   * - leaf buffer and its wires
     - +6.9

The other 12.4 ps is the difference between the late and early arrival of the same pins. The
earliest gate drives one middle buffer 2.5 um away, the latest six of them over 149 um of wire.
Over the 62 large gates, the 59 with one middle buffer average 22.9 ps of gate delay and 260.1 ps
at their registers, the 3 with six average 50.1 ps and 292.4 ps. The free branches (251 to 292 ps),
the small gates and the SRAM clock pins sit between.

Fix
===

``flow/core_clock_tree.tcl`` gives a large gate with a single middle buffer ICGx5_ASAP7_75t_R
instead of the SLVT cell, the same footprint. On a copy of route-4's database with those 59 gates
swapped and extracted again, the clock tree report gave 307.0 ps and 66.9 ps. Swapping the gates
with six middle buffers to ICGx8DC as well gave 303.1 and 63.0 ps in a session on the old
parasitics, but the wider cell overlaps the routed wires, so that part was left out. The swap
makes those registers' hold later to meet, and the tree step's hold repair comes after it. The next
whole run shows the effect after placement, routing and repair.
