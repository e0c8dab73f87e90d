===========================================
ir-1: static drop of route-1 and a new grid
===========================================

Sign-off's ir check on route-1 read 8.36% on VDD and 8.01% on VSS against 3%, worst at
``u_ep_state.ep_progress_ram``. We rebuilt its analysis in our own openroad session on a copy of
route-1's routed database (kit resistances, the instance powers and the 28 feed points per rail that
sign-off wrote into its own script), and it gave the same voltage file, 8.36% and 8.01%. The grid was
then rebuilt on copies of that database (supply wires removed, then flow/pdn.tcl and pdngen), one
candidate at a time.

Cause
=====

The block draws 143 mA a rail (90.1 mW), 69.5 mW of it in the SRAMs. The two endpoint SRAMs take
14.4 mA from about 720 um2 and sit 16 to 38 um south of the lowest feed row. Making one layer
ideal at a time showed where the 52.7 mV of VDD drop lies:

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Share of the drop (mV)
   * - M9
     - 36.8
   * - M8
     - 3.6
   * - M7
     - 4.1
   * - M6
     - 3.9
   * - M5
     - 0.1
   * - V4 and the SRAMs' M4 rails
     - 4.2

The vias below M5 change the figure by at most 0.14%. The drop is in the top mesh. Sign-off
reads M8 and M9 at the kit's 0.401 ohm a square (the flow's set_layer_rc does not reach it), and
the grid had 1.6 um straps every 21.6 um on both. The largest currents were 8.1 mA on one M9 strap
leaving a feed point, 3.9 mA on M8 and 3.5 mA on M7.

Grid
====

.. list-table::
   :header-rows: 1

   * - Grid, on route-1's cells and powers
     - VDD
     - VSS
   * - route-1 (sign-off's figure, and ours)
     - 8.36%
     - 8.01%
   * - M8 and M9 wider and denser
     - 3.93%
     - n/a
   * - and a second M9 set, M7 every 10.8 um, M5 straps over the SRAMs
     - 3.22%
     - 4.52%
   * - and M7 every 5.4 um
     - 2.62%
     - 3.98%
   * - and M8 2.0 um every 6.0 um (the new flow/pdn.tcl)
     - 2.16%
     - 2.13%

The new grid takes 19.4% of M7 (4.9% before), 65% of M8 and 41% of M9, and 7.5% of M5 over the
macros only. Every feed point lies on a same-net 2.0 um M9 strap. The floorplan steps ran through
the grid with no PDN error, and check_power_grid reports the same two M1 stubs and 58 pins as the
old floorplan.

Not done
========

The grid is built at the floorplan, so it enters a layout only with the next whole run, and route-2
still has the old grid. Sign-off's own ir check was not run on the new grid, nor were placement,
routing, timing or DRC with it. M8 spacing is at its 1.0 um minimum, and pdngen dropped whole sets
of M9 straps that stood 2 um or less from another set, so every gap is kept at 2.6 um or more.
