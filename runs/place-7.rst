======================================================
place-7: placement at HOLD_DEPTH 4 after the ring fix
======================================================

Commit 5894268 was cloned afresh and run by ``.ci/run`` as CI runs it (``make ci``, which runs the
bench and its mutants beside ``make place check-floorplan early``), with 8 threads for the flow and
an empty build folder.
Synthesis gave 96,611 cells, 25,391 flops and 26,436 um2. The core is 293.8 by 183.6 um (1.60 to
1) at 52.9% utilization at the floorplan and 53.0% after placement. The flow took about 28 minutes
to placement (yosys 3.3, floorplan 1.6, global placement 7.2, resizing 4.3, detailed placement and
reports the rest).

.. image:: img/place-7.png

Timing after detailed placement, SS, ideal clocks, scan flops, OCV and uncertainty in::

    clock          wns_ps       tns_ps    failing
    core_clk          3.4          0.0          0
    pipe_clk        841.1          0.0          0
    hclk            542.8          0.0          0
    txclk0          -13.7        -48.8          4
    txclk1          -13.8        -47.2          4
    txclk2          -12.0        -63.8          6
    txclk3          -27.4       -353.0         38

.. list-table::
   :header-rows: 1

   * - Clock
     - place-6 WNS (ps)
     - place-7 WNS (ps)
   * - core_clk
     - -58.3
     - +3.4
   * - txclk3
     - -22.8
     - -27.4

core_clk now meets with ideal clocks. Its nearest endpoints are ``u_dma_in.dma_wr_room[0]`` and
``[1]`` (+3.4 and +13.1 ps) from ``u_dma_in.in_port``. The lane outputs still miss by 12 to 27 ps
for want of the forwarded-clock delay, which the clock tree stage has to supply. Lane 3, whose pins
sit west of the keep-out, misses most. The floorplan check passed, with the new supply test, and so
did the early sign-off check.

The scan shift simulation (``scripts/scan_shift_sim``, 6 threads, 110 s) passed on this database.
Every chain shifted its pattern after exactly its length, and no forwarded clock changed in shift::

    chain 15: length 102, 2032 bits checked, 0 wrong
    forwarded clock changes in shift: 0
    SCAN PASS

The clock tree, routing and every check after placement were not run.
