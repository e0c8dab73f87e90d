=================================================
eco-2: the ECO stage on route-4's routed database
=================================================

``flow/eco.tcl`` as it now stands in ``make final`` (commit ced0fc6) was run through the flow's
``run`` target on a copy of route-4's ``5_3_fillcell.odb`` in a scratch folder, on 4 threads,
beside the next whole run's synthesis and placement. It extracts the routed nets, times both
corners, buffers any port that lacks a buffer, repairs slew and capacitance to the limits, setup
to 5 ps and hold to 5 ps, and routes again only if something changed.

Its timing before repair (reports/5_4_eco_before_timing.rpt)::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow         19.6          0.0        0
    core_clk   hold   slow         14.8          0.0        0
    core_clk   hold   fast         -1.3         -1.3        1

Setup equals sign-off's (+19.6 ps). The hold miss is route-4's scan_in[7] path, -1.3 ps here
against sign-off's -0.4 ps, because route-4's constraints still carried a zero minimum port delay
and the tree step's reference pin (run hold-1). The repair::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 1 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -1.281 |  -1.281 | u_req_in.gen_port[3].older[5][2]$_DFFE_PP_/SI
    final |       0 |       4 |            0 |    +0.0% |   5.466 |   0.000 | u_dma_in.in_class$_DFF_P_/D
    ECO: 10 new or resized cells
    ECO: 15 nets to route again

The slew repair is the ``scan_mode`` net, which the flow now repairs before global routing.

Detailed routing of the 15 nets
===============================

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Memory
   * - pin access, every instance
     - 17.5 min
     - 4.9 GB
   * - track assignment
     - 0.8 min
     - 5.6 GB
   * - first pass, 10% of the die
     - 7.8 min
     - 25.0 GB

The router took pin access for every instance again and worked through the whole die in its
first pass, as in a first route, with the same growth of memory (on 4 threads it held 25 GB at a
tenth, against 19 GB on 14 threads in route-4). It was stopped there, before the next whole run's
detailed routing, so no result of the routing was measured.

Outcome
=======

The repair part is sound and takes about 10 minutes with the extraction. When it changes nothing
the stage copies the routed database on, which is what the flow aims at, since its margins before
detailed routing (run hold-1) leave the ECO nothing to do. When it does change something, its
detailed routing costs about as much time and memory as the first, so the routing is not
incremental over the changed nets. That is open.
