=============================================================
cts-1: first clock tree, SRAM clock pins on their own buffers
=============================================================

The run took the working tree after 54cd997 (HOLD_DEPTH 4, the place-7 database rebuilt from
synthesis with the same result) through the new clock tree hooks on 8 threads, in 8 minutes. The
hooks use LVT buffers of x12 and up and estimate clock wires on M5. They detach the ten SRAM clock
pins before the tree and give each its own buffer one level above the leaf of its read-data capture
registers, read the functional constraints again with the tree built, and then run one round of
setup and hold repair.

Every SRAM found an ungated branch point above its capture leaf, for example::

    u_dma_in.port0_async_ram.u_ram: clocked from clknet_leaf_79_core_clk through sram_clock_buffer_0
      (BUFx24_ASAP7_75t_L), leaf clknet_4_9_0_u_dma_in.gen_arbiter\[0\].capture_clk

Timing after repair (``4_cts_timing.rpt``, placement parasitics)::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow          0.6          0.0        0
    core_clk   hold   slow        -81.1     -30554.5     1260
    core_clk   hold   fast        -64.6     -60606.7     3052
    pipe_clk   hold   fast         -4.2         -4.2        1
    txclk1     setup  slow       -193.7      -5459.7       38

The tree itself (``make clock-tree-report`` on ``4_cts.odb``, SS, no OCV)::

    core_clk  24417 sinks (10 macro clock pins)
             insertion delay  642.6 ps at u_dma_in.gen_buffer[3].gen_ring[8].beats_q[4]$_DFF_P_/CLK
             earliest         459.1 ps at port3_hold_queue.g_entry[3].body[96]$_DFF_P_/CLK
             skew             183.5 ps
    pipe_clk    880 sinks (0 macro clock pins)
             insertion delay  340.3 ps
             skew             115.2 ps

Both trees miss the 350 ps and 80 ps targets. The expanded clock paths show why. The clock input,
driven by the specified BUFx2, takes 67 to 112 ps to reach the root buffer. Registers behind the
150 or so RTL clock gates sit a gate and two buffer levels below the main tree's leaves, and the
tree builder balances the ungated registers against them with chains of five delay buffers (64 in
all, 30 ps each). The builder balances gated against free branches only coarsely, so the spread
stays at 184 ps.

That skew shows up as hold misses on scan paths. Chains are stitched by location, so neighbours in
a chain often hang on different gated branches, and their SI pins need 60 to 100 ps more delay at
FF. Hold repair inserted 19,839 BUFx2 cells (4.8% of area), each worth about 12 ps at FF, hit the
repair's buffer limit and left 3,052 endpoints. The lane outputs miss setup by 160 to 194 ps here
because the lane clock gates still hang near the root. The lane stage before global routing moves
them (cts-2 and route-1).

Trials on the same placed database, the tree alone with no repair or legalization (SS, no OCV):

.. list-table::
   :header-rows: 1

   * - Tree builder setting
     - core_clk insertion (ps)
     - core_clk skew (ps)
     - pipe_clk skew (ps)
   * - as in the flow
     - 632
     - 135
     - 115
   * - ``-balance_levels``
     - 632
     - 135
     - 115
   * - clusters of 10 sinks within 20 um
     - 652
     - 176
     - 83
   * - ``-no_insertion_delay``
     - 576
     - 219
     - 112
   * - a BUFx12 at each clock port
     - (831 delay buffers added)
     - n/a
     - 493

None is kept. The 135 ps of the flow's own setting rises to 184 ps once the SRAM buffers join and
detailed placement moves the leaves' loads.

For the next run, hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
platform bars. The tree's insertion delay and skew are still open. They need the gated branches
balanced by the tree builder or the chains stitched along the clock leaves.
