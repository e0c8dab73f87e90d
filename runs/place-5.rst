===========================================
place-5: placement after the RTL path fixes
===========================================

The run placed the RTL of commit 3014c40 at HOLD_DEPTH 6 with the flow of commit e19ac47
(``make place``, 8 threads). The core is 296.78 by 185.76 um at 52.9% utilization, the eight payload
SRAMs flush with the north edge in facing pairs, the endpoint SRAMs in the south-west corner, and
the 35 by 35 um keep-out in the south-east corner.

.. image:: img/place-5.png

Timing after detailed placement, SS, ideal clocks, scan flops, OCV and uncertainty in::

    clock          wns_ps       tns_ps    failing
    core_clk        -25.0        -48.1          2
    pipe_clk        747.2          0.0          0
    hclk            582.9          0.0          0
    txclk0          -30.1       -449.0         38
    txclk1          -14.4       -345.8         38
    txclk2          -33.7       -372.3         38
    txclk3          -15.9       -342.0         38

The core_clk miss is 2.3% of the period, inside the 5% allowed at this stage. Its two failing
endpoints are ``u_dma_in.dma_wr_room[6]`` and ``[7]``, about 21 levels from ``u_dma_in.enable_q[3]``
through the held-beat arithmetic. The next nearest are ``u_req_in.pe_req_header_room[1]`` (+10 ps),
``u_dma_in.gen_buffer[6].committed_q[9]`` (+9 ps) and ``port1_hold_queue.replay_position`` (+19 ps).

The lane outputs miss by 14 to 34 ps because their forwarded clocks have no delay yet. A falling-edge
launch flop, its output inverter and the port buffer come to about 180 ps against the 154 ps that the
data may lag the clock's falling edge. The matched delay on each forwarded clock belongs to the clock
tree stage, which has not been run.

A trial global route of this placement had no overflow on any layer, with 16% of the routing
resources used. There are 16 scan chains, 13 on core_clk (1,965 or 1,966 flops), 2 on pipe_clk (439)
and 1 on hclk (102), with the falling-edge flops first and the reset synchronizers left out. The
floorplan check (``make check-floorplan``) and the early sign-off check (``make early``) passed on
this database.

The run took about 29 minutes from scratch to placement (yosys 3.2, floorplan 3.2, global placement
9, resizing 5.4, detailed placement 5.9).

Still open are the room arithmetic of ``txs_dma_in`` (-25 ps) and everything from the clock tree
on.
