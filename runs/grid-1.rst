==================================================
grid-1: sparse M1-M2 rail vias for the 1 GHz grade
==================================================

Release 1.0's detailed router peaks at about 45 GB, and run heap-1 found that each finished route
box keeps a DRC engine holding every shape around it until its batch of about 900 boxes ends. The
4.0 million V1 cuts that join the M1 and M2 rails are 45% of the shapes the router holds. For the
1 GHz grade (release 1.2) we thinned those cuts and left the rest of the grid alone: the M8/M9 mesh,
the feed points, the M5 to M7 straps and the SRAM straps are release 1.0's.

Grid change
===========

``flow/pdn.tcl`` reads ``TXS_RAIL_VIA_PITCH`` (um). Unset or empty, it gives the same
``add_pdn_connect -grid core -layers {M1 M2}`` as before. Set, it adds ``-cut_pitch`` with that
value, which pdngen applies along overlapping parallel rails. Each rail segment still gets one via,
but its cuts stand at the pitch instead of every 36 nm. The grade uses 1.08 um.

We chose the pitch from the current the cells draw from the rails. We read sign-off's instance
powers from route-9 (release 1.0, 0.63 V at SS) and gave each cell's current to the rails on both
edges of its row:

.. list-table::
   :header-rows: 1

   * - Rail current, 2.7 um windows
     - uA per um of rail
   * - median of loaded windows
     - 0.14
   * - 99th percentile
     - 9.4
   * - 99.9th percentile
     - 15.0
   * - largest, two abutting BUFx24 (``core_clk_l3_1809``, ``core_clk_l4_1815``)
     - 37

With the cuts spaced out, the M1 rail alone (0.018 um at the kit's 1.27 ohm a square, so 70 ohm/um)
carries a cell's current to the nearest cut. A spread load *j* loses *j r p*\ :sup:`2`/8 between
cuts *p* apart. That is 0.1 mV at 9.4 uA/um and 1.08 um. A point load *I* midway between cuts loses
*I r p*/4. For the 100 uA of the BUFx24 pair, that is 1.9 mV at 1.08 um and 4.8 mV at 2.7 um, and
the grid analysis below confirms it. The router gains little from going past 1.08 um: 2.7 um would
remove another 80,000 cuts, against the 3.9 million that 1.08 um already removes. We built the 2.7
um grid on the floorplan, then dropped it after this check. Its router trial was stopped during pin
access.

The unset case was checked on release 1.0's ``2_3_floorplan_tapcell.odb`` from route-9. We ran
pdngen with ``flow/pdn.tcl`` (``pdn_floorplan.tcl``), once with the variable unset and once with it
empty. Both DEFs equal the DEF of route-9's ``2_4_floorplan_pdn.odb`` byte for byte (md5
895274ac...).

V1 cuts
=======

Counted on the special wiring by ``supply_shapes.tcl``, which walks VDD's and VSS's swires, counts
wires per layer and cuts per cut layer, and takes a digest of every box except the rail vias:

.. list-table::
   :header-rows: 1

   * - Database
     - VDD rail vias / V1 cuts
     - VSS rail vias / V1 cuts
     - Other supply boxes (digest)
   * - release 1.0 (floorplan, global route, final)
     - 976 / 1,999,680
     - 981 / 2,003,095
     - 133,918 (4f14c235...)
   * - 1.08 um (floorplan, and route-9's global route and final with rail vias replaced)
     - 976 / 67,002
     - 981 / 67,118
     - 133,918 (4f14c235...)
   * - 2.7 um (floorplan only)
     - 976 / 26,787
     - 981 / 26,833
     - the same

At 1.08 um there are 134,120 cuts in place of 4,002,775 (-96.6%). Wires on every layer and every
other via are the same in all of these databases.

To get the new grid into route-9's databases, we used ``rail_vias.py``. It removes the V1 rail vias
of VDD and VSS from a database and puts in those that pdngen built with the variable set on the same
floorplan (``fp_rail1p08.odb``), with the same via definitions and positions. Removing cuts cannot
create a short.

Router memory
=============

We ran ``route_probe.sh`` on route-9's ``5_1_grt.odb``, once unchanged and once with the 1.08 um rail
vias. It runs the flow's ``do-5_2_route`` with ``flow/backend.mk``, our own ``WORK_HOME`` and
``FLOW_VARIANT``, and ``flow/flow.mk``'s ``DONT_USE_CELLS``. The router got route-9's command
(``-droute_end_iter 64 -verbose 1 -drc_report_iter_step 5``, M2 to M7). Both runs used 5 threads,
so that our other jobs stayed within 6. The script read the router's VmRSS every 3 s together with
the last ``Completing N%`` line of the first pass. It stopped the router at 18 GB, which came just
after the 10% line in both runs. We kept the old-grid run only to the same point::

    old grid:  [INFO DRT-0033] V1 shape region query size = 4385848.
               [INFO DRT-0267] ... memory = 3716.24 (MB), peak = 3834.87 (MB)
                   Completing 10% with 0 violations.
                   elapsed time = 00:02:44, memory = 17096.19 (MB).
    1.08 um:   [INFO DRT-0033] V1 shape region query size = 517193.
               [INFO DRT-0267] ... memory = 3614.03 (MB), peak = 3786.84 (MB)
                   Completing 10% with 0 violations.
                   elapsed time = 00:03:23, memory = 11560.62 (MB).

Resident memory from the start of the first pass (3 s samples, timed back from the 10% line to
within 3 s):

.. list-table::
   :header-rows: 1

   * - Into the first pass
     - old grid (MB)
     - 1.08 um (MB)
   * - 0 s
     - 4,379
     - 4,490
   * - 30 s
     - 6,368
     - 4,953
   * - 60 s
     - 9,261
     - 5,959
   * - 90 s
     - 11,718
     - 7,047
   * - 120 s
     - 14,221
     - 8,304
   * - 150 s
     - 16,334
     - 9,439
   * - 10% line
     - 17,096 at 164 s
     - 11,561 at 203 s
   * - stopped
     - 18,010 at 173 s
     - 18,100 at 330 s

.. list-table::
   :header-rows: 1

   * - Figure
     - old grid
     - 1.08 um
   * - shapes in the router's region query (all layers)
     - 8,952,107
     - 5,083,452
   * - pin access, 5 threads
     - 8 min 3 s, 1,965 MB
     - 9 min 48 s, 1,847 MB
   * - memory at the start of the first pass
     - 3,716 MB
     - 3,614 MB
   * - growth per box to 10% (352.5 boxes)
     - 38.0 MB
     - 22.5 MB
   * - the same without the 5 running grid graphs (5 x 160 MB)
     - 35.7 MB
     - 20.3 MB
   * - growth per box at 14 threads (+ 9 x 160 MB / 352.5)
     - 42.0 MB (route-9 measured 41.8)
     - 26.6 MB
   * - projected first-pass peak at 14 threads
     - 42.3 GB (route-9: 42.4 GB)
     - 28.2 GB

The projection follows heap-1. The first batch holds 912 boxes, and the pass peaks when it ends at
the pass's starting memory plus 912 times the growth per box, counted at the production thread count
of 14. For the old grid this gives 3,998 + 912 x 42.0 = 42.3 GB, against route-9's
``peak = 42420.73 (MB)``. For the new grid it gives 3,896 + 912 x 26.6 = 28.2 GB, where 3,896 MB is
our starting memory plus the 282 MB that 14 threads added to it in route-9. Without the running grid
graphs, growth per box fell by 43%, the same as the shapes in the region query (-43%). So each box's
DRC engine shrinks with the shapes it copies.

There is one caution. After the 10% line, the new grid's memory rose at 50 MB/s against 36 MB/s
before it. We do not know the box count after 10%. If boxes kept their earlier rate (1.74 a second),
growth would be 29 MB a box and the peak 34 GB. In route-9 the boxes ran 40% faster from 10 to 20%
than before, and that would bring the rate back to about 21 MB a box. In route-9 the whole run
peaked 2.3 GB above its first pass (44.7 against 42.4 GB), in the second pass. Both readings leave
the grade under 40 GB, but we have not measured past 10%. Pin access and the first tenth took about
1.2 times as long on the new grid. The machine was shared and the old grid ran second, so we draw
nothing from that.

The whole first pass at 14 threads
----------------------------------

Once the machine was free, we ran the router on the same database with the 1.08 um rail vias at
route-9's 14 threads, with nothing else beside it, through the whole first pass, and stopped it
when the second pass began. Memory at each tenth of the first pass, from the router's own lines,
against route-9's log:

.. list-table::
   :header-rows: 1

   * - First pass
     - route-9, release 1.0's grid (MB)
     - 1.08 um (MB)
   * - 10%
     - 18,735
     - 13,205
   * - 20%
     - 30,137
     - 20,184
   * - 30%
     - 34,202
     - 23,093
   * - 50%
     - 36,522
     - 25,248
   * - 70%
     - 37,276
     - 25,857
   * - 80%
     - 41,127
     - 29,561
   * - 100%
     - 40,090
     - 28,711
   * - peak of the pass (``DRT-0267``)
     - 42,421
     - 31,003
   * - violations after the pass
     - 16,658
     - 16,679
   * - time of the pass
     - 11 min 53 s
     - 14 min 22 s

::

        Completing 100% with 16679 violations.
    [INFO DRT-0199]   Number of violations = 30780.
    [INFO DRT-0267] cpu time = 03:00:59, elapsed time = 00:14:22, memory = 28540.22 (MB), peak = 31003.34 (MB)

The first pass peaked at 31.0 GB, 11.4 GB below route-9's, a little above the 28.2 GB that the
first tenth projected and under the 34 GB of its worst reading. route-9's whole run peaked 2.3 GB
above its first pass, so the grade's whole run should stay near 33 GB, under the 40 GB aim. The
pass left as many violations as route-9's, so the sparse cuts do not make the routing harder for
the router. It took 21% longer. The grade's trial step ran beside the router's pin access, and we
did not look further into the time.

Static IR drop
==============

Sign-off's own ir check ran on both grids with ``build/grid/ir.toml``. It includes the 1 GHz limits
(5.6 mW per ``fakeram_256x128`` and 2.3 mW per ``fakeram7_128x64``, drop at most 3%) and takes the
feed points, modes, macros and the scan holds from the sign-off configuration. Its database is
route-9's ``6_final.odb``, either unchanged (``-D grid=old``) or with the 1.08 um rail vias::

    signoff run build/grid/ir.toml --only ir -j 3 --out build/grid/ir_new
    signoff run build/grid/ir.toml -D grid=old --only ir -j 3 --out build/grid/ir_old

.. list-table::
   :header-rows: 1

   * - Grid, 94.0 mW
     - VDD
     - VSS
   * - release 1.0's rail vias
     - 2.04%, 12.8 mV at ``u_ep_state.ep_progress_ram.u_ram``
     - 2.10%, 13.2 mV at the same SRAM
   * - 1.08 um
     - 2.24%, 14.1 mV at ``sram_clock_buffer_4_1`` (222.80, 127.71)
     - 2.11%, 13.3 mV at the same SRAM
   * - route-9, release 1.0's own figures (88.6 mW)
     - 1.92%
     - 1.98%

Both grids pass (``PASS ir 2 of 2 items passed``), and every shape of both nets is connected
(``PSM-0040``). We compared the voltage files pin by pin to see what the sparse cuts add:

.. list-table::
   :header-rows: 1

   * - Drop added at a cell pin
     - VDD
     - VSS
   * - median
     - 0.013 mV
     - 0.016 mV
   * - 99th / 99.9th percentile
     - 0.30 / 0.76 mV
     - 0.33 / 0.76 mV
   * - largest
     - 2.09 mV, ``sram_clock_buffer_4_1`` and ``_5_1``
     - 2.28 mV, ``core_clk_l3_1809`` and ``l4_1815``

The largest additions are at BUFx24 pairs, as the point-load figure predicted. On VDD one of them
sits under the SRAM row, where the mesh already lost 12.0 mV. So the worst VDD point moves from the
endpoint SRAM to that clock buffer, which reads 0.20% of the supply above the old VDD worst and
0.14% above the old worst of either rail. The cell power in both runs is sign-off's workload at
1.111 ns. Only the SRAMs carry the grade's figures.

M2
==

The change frees nothing on M2. Each rail via's M2 shape lies inside the M2 rail, which stays. The
global router's resource table is the same for both databases (``grt_resources.tcl`` with the
flow's layer adjustments, stopped once the table was printed)::

    M2         Horizontal    1440439        686107          52.37%

The detailed router's M2 region query holds 209,129 shapes with either grid. Only V1 changes
(4,385,848 to 517,193 shapes). Pin access found the same 11,537 via access points and 130 planar
ones, so the dense rail cuts did not block any cell pin's access.

Pictures
========

.. image:: img/grid-1-old.png
   :width: 45%

.. image:: img/grid-1-new.png
   :width: 45%

The two pictures (release 1.0's grid, then 1.08 um) show the window from x 100 to 110 um and y 50 to 56 um of
route-9's final database, with M1 rails in blue and V1 cuts in red (``rail_shapes.py``, then
``rail_render.py`` in KLayout). The old rails are covered with cuts. In the new grid, one cut stands
every 1.08 um, and the phase changes between rail segments. The GUI's ``save_image`` drew the rails
but none of the via cuts, so we did not use it.

The scripts named in this record (``supply_shapes.tcl``, ``rail_vias.py``, ``route_probe.sh``,
``grt_resources.tcl``, ``rail_shapes.py``, ``rail_render.py`` and ``build/grid/ir.toml``) were
scratch tools in the run's folder and are not kept in the repository. The grade's flow builds the
grid with pdngen from ``flow/pdn.tcl``.

Not run
=======

- No whole detailed route with the new grid. Its router ran through the first pass at 14 threads
  and was stopped as the second began.
- Both router runs went slightly past 18 GB before they ended. The stop acted on 3 s samples, and
  ``time`` reported peaks of 18.46 GB (old) and 18.54 GB (new). ``route_probe.sh`` now stops at
  17.5 GB.
- No DRC or LVS on the new grid. No GDS was written with it.
- The floorplan was not rebuilt through the flow with the variable set. Only pdngen ran, on release
  1.0's tap-cell database.
- The IR drop at the grade's standard-cell power (1.0 ns workload) was not run. The cells' dynamic
  power would rise by about a tenth, mostly at the clock buffers, where the new grid is weakest.
- The windowed ECO router (``flow/eco_route.tcl``) was not tried on a database with the new grid.
