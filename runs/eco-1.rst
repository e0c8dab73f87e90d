======================================================
eco-1: repair of route-1's routed database, unfinished
======================================================

``flow/eco.tcl`` (as committed in 942a074, with the report name fixed in c3a71db) was run by hand on
a copy of route-1's ``5_3_fillcell.odb`` in a scratch folder, through the flow's ``run`` target with
``flow/backend.mk``. It extracts the routed nets with the platform's rules, reads the result at both
corners, adds the missing port buffers, repairs slew, setup and hold, legalizes only the new and
resized cells, removes the wires of every net whose pins changed or moved, and routes again.

Extraction and timing
=====================

The routed database's own figures, from the ECO session's extraction (both corners loaded, as the
flow times)::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow        -47.8       -234.0       22
    core_clk   hold   slow         -5.6         -5.6        1
    core_clk   hold   fast        -29.2      -3577.8      409

These match sign-off's on the same layout within 8 ps for setup (-40.2 ps, 22 endpoints) and to the
tenth of a ps for hold at FF (-29.2 ps, 410 endpoints). The same session shows the lane outputs 48
to 59 ps short of setup, which sign-off does not see. With both corners loaded, the forwarded
clocks' latencies mix the corners. The ECO therefore takes the lane outputs out of its repair.

Repair
======

::

    ECO: port buffer port_buffer_scan_in_14_ on scan_in[14]
    ECO: port buffer port_buffer_scan_in_8_ on scan_in[8]
    ECO: port buffer port_buffer_scan_out_3_ on scan_out[3]
    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 19 buffers in 13 nets.
        0* | ... |  -47.791 | ... | u_req_in.pe_req_command_room\[3\]$_SDFF_PN0_/D
     final | ... |    6.218 | ... | u_dma_in.port3_async_ram.u_ram/wd_in[117]
    [INFO RSZ-0032] Inserted 269 hold buffers.
         final |  0 |  269 |  0 | +0.3% |   8.008 |   0.000 | port1_hold_queue.g_entry[2].body[19]$_DFF_P_/SI
    ECO: 949 new or resized cells
    ECO: 1855 nets to route again

The three ports are the ones sign-off's electrical check named. The figures after repair are the
resizer's, with the extracted parasitics on unchanged nets and wire-load estimates on new ones
(EST-0027), so they are not a routed result. Legalization moved no cell more than 4.2 um.

Detailed routing
================

The router's pin access took 8 minutes. Its first pass then worked over the whole die, as a
first route does, and reached 28 GB after six and a half minutes. It was stopped there by a
watchdog, because the clean run's detailed route, which needs 42 GB, was about to start on the same
48 GB machine. Nothing after the repair was measured.

Outcome
=======

The repair is sound and fast (under 5 minutes with extraction), but detailed routing of an ECO
costs about as much memory as routing the block, so the ECO is not yet a stage of ``make final``
(``make eco`` runs it, writing ``5_4_eco.odb``). The same port buffers and repairs now run in the
flow before detailed routing, as ``flow/port_buffers.tcl`` before global routing and as the flow's
incremental repair from the global route's parasitics (route-2). An ECO that routes only the
changed nets, with the other wires held, is still to be written.
