=================================================
rtl-1: why the rtl check could not pair registers
=================================================

Sign-off's rtl check on route-1 found 8 of 212 outputs and 9,227 of 25,093 registers not proved
equal to the RTL, with 872 RTL and 369 netlist registers left without a partner. We paired the
registers by name between the RTL and route-1's final netlist, before any proof, and sorted the
764 RTL and 404 netlist registers without a same-name partner:

.. list-table::
   :header-rows: 1

   * - Cause
     - RTL
     - Netlist
   * - Small register arrays (each port's ``older``, ``blocked``, ``order_q``, ``ring_used_q``)
       packed by the memory passes into wider words, whose bit names then belong to other elements
     - 405
     - 402
   * - Equal registers merged by synthesis (224 ``beats_q``, 56 sync-header bits, 15 per-lane reset
       copies, FIFO pointer top bits and a few others)
     - 314
     - 0
   * - Registers found constant (the ``older`` diagonal, ``control_block[119:116]``)
     - 45
     - 0
   * - Recoded state (the AHB bridge's state machine)
     - 0
     - 2

The packed arrays are the cause. Where names collided, bits were paired wrongly, and 2,684 registers
that read them could then not be proved either. The merged and constant registers the check
settles by itself.

The 8 outputs are ``pipeN_tx_sync_header[1]`` and ``[3]``. Bit 129 of each block always equals bit
128 and bit 131 equals bit 130, so synthesis keeps one flop for each pair along the whole chain to
the lane register. They differ from the RTL in no state reachable after reset, but the check
could not show that while bits 129 and 131 had no partner.

Fix
===

A synthesis hook (``flow/synth_arrays.tcl``, ``memory_collect`` and ``memory_map`` on the elaborated
design) maps the small arrays to flops under their RTL index. Synthesis then gives 96,624 cells
(96,611 before), 25,391 flops as before, and 26,438.5 um2 (26,436.0).

.. list-table::
   :header-rows: 1

   * - rtl check
     - Outputs
     - Registers
     - Without a partner (RTL / netlist)
   * - route-1, routed
     - 8 of 212 differ
     - 9,227 of 25,093 differ
     - 872 / 369
   * - floorplan database, present synthesis
     - 8 differ
     - 8,785 of 25,036 differ
     - 889 / 433
   * - floorplan database, with the hook
     - 212 proved
     - 25,454 of 25,707 proved, 253 undecided and passed by 64 random runs
     - 0 / 0

The check ran on floorplan databases (scan flops swapped in, chains not yet stitched) in a separate
clone. Equiv, structure, size and crossings passed on the placed database with the hook. The hook
enters a layout only with the next whole run, and gatesim and the bench were not run on its
netlist. 253 points (CRC terms and a few scrambler bits) rest on random simulation, which the check
reports as not a full proof.
