=====================================================
place-6: placement at HOLD_DEPTH 4 from a clean clone
=====================================================

Commit e19ac47 (HOLD_DEPTH 4) was cloned afresh and run as CI runs it (``make place check-floorplan
early``, 8 threads, an empty build folder). Synthesis gave 97,034 cells, 25,391 flops and
26,463 um2. The run took about 30 minutes to placement, and the floorplan check and the early
sign-off check passed.

.. image:: img/place-6.png

Timing after detailed placement, SS, ideal clocks::

    clock          wns_ps       tns_ps    failing
    core_clk        -58.3        -94.0          4
    pipe_clk        766.9          0.0          0
    hclk            517.5          0.0          0
    txclk0          -47.5       -453.3         38
    txclk1          -18.4       -369.1         38
    txclk2          -50.3       -392.5         38
    txclk3          -22.8       -358.1         38

All four failing core_clk endpoints start at ``u_dma_in.enable_q[3]``, a port enable with fanout
15 that runs through the pairing of headers with payloads::

    128.3 v u_dma_in.enable_q[3]$_SDFF_PN0_/QN
    ...     OR3, OAI21, three XNOR2, AND2, MAJ, AO22, BUFx24, OA211, OA21, AND3, AO21, AND2
   1105.0 v u_req_in.pe_req_header_room[3]$_SDFF_PN0_/D        slack -58.3
            u_dma_in.dma_wr_room[7]                               slack -20.3
            u_req_in.gen_port[0].full_q                           slack -10.6

Diagnosis. The header room bit counted the descriptor rings after this edge's pairing and
retirement, so the ring adder and its compare sat behind the pairing decode. At HOLD_DEPTH 6
(place-5) the same cone met by a few picoseconds, and the smaller netlist placed the ring counters
further from the room flop. The miss, 5.2% of the period, is just outside the 5% allowed.

Fix (commit cf63fd8). The header room bit judges each ring from its registered count with one more
place kept, which is safe because a ring fills by at most one place a cycle. The bench passes
unchanged. The next placement is run by CI on the commit after it.

The run also showed that the floorplan check had no supply test. Once added, it failed on the
buffers that placement repair inserts (``wire13272/VDD`` and others, which the flow leaves off the
supply nets). ``global_connect`` after detailed placement now joins them (commit 5894268).
