===========================================================================
repair-1: release 1.3's bench cases, its function checks and its first layout
===========================================================================

Release 1.3 repairs two faults of releases 1.0 to 1.2 (README, Releases). A port that passed
through RECOVER to RESYNC within one block time sent its SYNC block before the END block with abort
of the data packet in progress, because the builder chose SYNC first whenever it was due and a
SYNC cleared the payload. A core reset shorter than one ``pipe_clk`` or ``hclk`` cycle could be
missed by those domains, because ``core_rst_sync_n`` is low only until the second ``core_clk``
edge after ``core_rst_n`` rises and reached them through plain two-flop synchronizers. In its reset
the core side of the bridge sets its acknowledge toggle to the request toggle, so the AHB side,
which never saw the reset, completed with OKAY. The lane's read side kept its FIFO pointer while the
write side restarted at zero.

The fix (``eco/release_1_3.patch``, over release 1.1's): ``choose_sync`` waits for
``!payload_active``, so the END block with abort goes first, and the core's reset reaches the
``hclk`` domain and each lane's read side through a ``txs_reset_sync`` of their own, asserted
asynchronously by ``core_rst_sync_n`` and released two of their own edges after it, as before.
The same patch adds the bench cases. Everything below ran at ee8e74c and the commit after it, in
the repository's build folder on a machine about half as fast as route-11's (run route-12).

Bench cases
===========

The link run retrains each port for two core cycles at delays of 10 to 38 ns after a 4-beat data
packet's header, eight trials, and fails on a SYNC block inside an open payload or when no trial
meets a payload in progress. The core reset run places, 2 us after a reset with the ports
disabled, a 256 ps core reset 0.3 ns after a ``pipe_clk`` edge and checks every lane block by
block (the block begun, then local idle blocks, then the stream from the seed), and places 205 ps
(case A) and 100 ps (case B) core resets across an ACK_TIMEOUT read, five times each at fifths of
the core period against ``hclk``. Release 1.1's RTL with these cases, by hand with Verilator at
1.111 ns::

    ERROR: port 3: SYNC block inside the payload of tag e00002cd port 3 kind 2 class 0 endpoint 24 beats 4 seq 1, with no END block before it (link_up low 22.0 ns after the header's transfer)
    ERROR: lane 0: 15.7 ns after a short core reset, after 0 local and 0 new idle blocks, the lane sends idle block 156 from the seed, of the stream before the reset
    ERROR: ACK_TIMEOUT read across a 205 ps core reset 130 ps after the address phase, core phase 0/5: OKAY with 00000bb8, expected ERROR or 000030E0
    ERROR: ACK_TIMEOUT read across a 100 ps core reset 0.95 ns after the core took the read, core phase 3/5: OKAY with 74580101, expected ERROR or 000030E0

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.1's RTL, 1.111 ns
     - Release 1.1's RTL, 1.0 ns
     - Release 1.3's RTL, 1.0 and 1.111 ns
   * - short retraining in a payload
     - fails, 6 of 8 trials
     - fails, 3 of 8 trials
     - passes, 6 and 5 of 8 trials met a payload and ended it with abort
   * - C, lane after a 256 ps core reset
     - fails on every lane
     - fails on every lane
     - passes
   * - A, 205 ps across the read
     - fails in 3 of 5 phases
     - fails in 5 of 5
     - passes
   * - B, 100 ps after the core took the read
     - fails in 1 of 5 phases
     - passes (the two clocks keep one phase, and an ``hclk`` edge always falls in the reset)
     - passes

Each check that release 1.1's RTL does not make fire was seen to fail once on a copy of the bench
with its expectation altered. The cases rest on what the pins show: case B's placement assumes
that the core side takes the read three ``core_clk`` edges after the request toggle changes, and the
retraining delays are not tied to the builder's block boundary, which the pins do not show. Only
seed 1 was run.

Sign-off's function checks of ``txs_repair`` at 1.0 ns::

    PASS  coverage     3 of 3 items passed, 117 s
    PASS  bench        17 of 17 items passed, 121 s
    PASS  mutants      2 of 2 items passed, 306 s
    figures: bench_cycles_per_block=13.2 lines_percent=99.42 branches_percent=98.62 mutants_percent=93.33 control_mutants_percent=100.0

The two survivors are release 1.2's: the reset term of port 0's hold-queue head pointer and bit 5
of ``command_progress_q`` (run mutant-1). The twelve runs take 22.6 s at 1.0 ns.

Layout
======

``make repair-synth``, ``repair-place``, ``repair-cts`` and ``repair-grt`` on 8 threads:

.. image:: img/repair-1.png
   :alt: Release 1.3's placed die, the payload SRAMs along the north edge and the keep-out in the south-east corner


.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 (route-12's build)
     - Release 1.3
   * - synthesis
     - 96,689 cells, 25,391 flops, 26,436.6 um2
     - 96,907 cells, 25,391 flops, 26,453.9 um2
   * - placement, core_clk with ideal clocks
     - -216.5 ps, 103 failing
     - -72.9 ps, 46 failing
   * - clock tree, core_clk
     - -105.4 ps, 5 failing
     - -101.1 ps, 14 failing
   * - global routing, core_clk setup at SS, hold at FF
     - +18.7 ps, +15.0 ps
     - +19.2 ps, +13.9 ps; 0 overflow; 900,226 um; 26 min 14 s
   * - scan chains, ``pipe_clk`` and ``hclk``
     - 439, 439 and 102 flops
     - 438, 438 and 100 flops

The asynchronous-reset flops are 10 (``DFFASRHQNx1``), as synthesis merges the four lanes'
identical core reset synchronizers into one pair, as it merged the plain ones before, so the pipe
chains lose one flop each and the ``hclk`` chain two. The lane clock figures after global routing
(``txclk`` setup -10.0 to -57.6 ps, hold at FF down to -14.8 ps) are of the same kind as the
grade's at the same stage in route-12's build (-21.6 to -57.8 ps, and down to -54.0 ps), whose
routed database met the lane window in route-11. The floorplan and scan check passed on the placed
database, and ``signoff run --early`` passed its lock and placement checks.

Global routing had no overflow and ``core_clk`` met setup, so we started the detailed router on
14 threads at 22:58. Its first pass ended with 16,671 violations after 24 min 12 s, at a peak of
31,121 MB (``DRT-0267``), close to the grade's (30,888 violations and 32,930 MB in route-11). We
stopped it at 23:37, three minutes into its second iteration at 31,421 MB, to run the continuous
integration on a clean clone before the session's last landing point. Release 1.3 has therefore not
been routed to the end, checked, taken to GDS or signed off, and its crossings, equivalence,
timing, DRC and LVS checks have not run.
