=====================================
synth-1: first synthesis of the block
=====================================

The whole RTL was synthesized for the first time at HOLD_DEPTH 6 with the flow's yosys script
(``make synth``), ASAP7 RVT and LVT at SS, before scan. The counts come from
``flow/synth_stat.tcl``.

.. list-table::
   :header-rows: 1

   * - HOLD_DEPTH
     - Cells
     - Flops
     - Macros
     - Area (um2)
   * - 4
     - 97,195
     - 25,317
     - 10
     - 26,464
   * - 6
     - 99,182
     - 26,543
     - 10
     - 26,935
   * - 8
     - 101,504
     - 27,695
     - 10
     - 27,418

The first count, on the RTL as first integrated, was 99,648 cells and 26,469 flops at depth 6. The
table is from the RTL of commit 3014c40 (depth 6) and from working trees of the same afternoon
(depths 4 and 8), so the three rows differ by a few hundred cells of unrelated edits.

The plan estimated about 50,000 cells and 18,000 flops. The count is twice that, and the hold queues
are not the cause, since each step of two entries moves it by about 2,200 cells. The flops sit in
the header queues and request pipeline of ``txs_req_in`` (about 7,000, eight entries of about 170
bits in each of four ports), in the write buffers, read capture registers and descriptor rings of
``txs_dma_in`` (about 6,400) and in the four builders and FIFOs. About 7,900 cells are synthesis
buffers that placement removes.

HOLD_DEPTH is set to 4, the depth nearest 50,000 cells, as the specification's sizing rule asks.
The workload was measured at both depths with the same testbench and gave the same figure. The
outline is computed from the synthesized area at 53% utilization. The core is 296.78 by 185.76 um
(1.60 to 1) and the die 301.10 by 190.08 um.

The size was not reduced. The specification's estimate of 50,000 cells stands unmet and is listed
in fayette-txs, section Targets.
