==============================
place-1: first placed timing
==============================

This was the first complete run through detailed placement (``make place``, 8 threads), on the RTL
as first integrated, HOLD_DEPTH 6, with the floorplan, macro, pin, grid and scan scripts of the
flow. Timing after detailed placement, SS, ideal clocks, from ``3_place_timing.rpt``::

    clock          wns_ps       tns_ps    failing
    core_clk       -107.7      -1990.0         34
    pipe_clk       -280.2       -424.2          2
    hclk            583.2          0.0          0
    txclk3         -111.6       -991.8         34

The worst core_clk paths started at west-edge inputs, which carry 500 ps (45%) of external delay::

    500.0  500.0 ^ input external delay
    547.4 ^ pe_req_kind[0] (in)
    ...    13 levels: XOR2, AND3, AND3, AO22, AO32, OA211, OA222, INV, AND3, OA211, buffers
   1143.9 ^ u_req_in.pe_req_header_room[0]$_SDFF_PN0_/D       slack -107.7

    555.5  555.5 ^ input external delay
    613.8 ^ link_up[3] (in)
   1142.8 ^ port3_hold_queue.replay_seq[1]$_SDFFE_PN0P_/D     slack -105.9

Diagnosis. The room bits counted the transfer being accepted at this edge straight from the pins,
so the decode of ``pe_req_kind`` and ``pe_req_port`` ran through the whole room arithmetic. The same
held for ``dma_wr_room``. ``link_up`` entered the port link state machines unregistered and crossed
240 um to port 3. The register read mux compared 12-bit addresses in the read path (-74.6 ps).
pipe_clk and txclk3 failed on crossing and lane constraints that were still being written.

Fix (commit 3014c40). ``link_up`` and the rx inputs are registered per port at the edge. The room
bits keep the pin decode apart from the registered count, so only a few levels follow the pins.
The register address is decoded into one select per register when the request is registered. The
free header-queue place is picked a cycle ahead. The crossing bounds and lane constraints were
completed in the constraints.

.. list-table::
   :header-rows: 1

   * - Clock
     - place-1 WNS (ps)
     - place-5 WNS (ps)
   * - core_clk
     - -107.7
     - -25.0
   * - pipe_clk
     - -280.2
     - +747.2
   * - hclk
     - +583.2
     - +582.9
