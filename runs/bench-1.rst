==============================================================
bench-1: the testbench at any core period, and cases U3 and U6
==============================================================

The 1 GHz speed grade runs release 1.1's RTL and testbench with ``core_clk`` at 1.0 ns. Before
the testbench is frozen for it, we ran every run at ``+period_ns=1.0`` on release 1.0's RTL and
bench. One run failed on correct RTL::

    [8802.130 ns] ERROR: R1: a port lost line rate while port 2 was starved (13.200 cycles per block)

The review run's credit-starvation case compared core cycles per block with 11.9, which is the
line rate at 1.111 ns. At 1.0 ns a port at line rate gives 13.2. The other ten runs passed, but
the timeout check had only 0.2 cycles of margin left.

What changed
============

We went through every bound and tolerance of the bench and of the bench part of
``eco/release_1_1.patch``. A bound that comes from a time is now stated in time, and a count
stays a count. Four checks and one wait changed:

.. list-table::
   :header-rows: 1

   * - Bound
     - Before
     - After
     - At 1.111 ns, before and after
     - At 1.0 ns
   * - R1 line rate with port 2 starved
     - at most 11.9 cycles per block
     - at most 13.2 ns + 0.02 ns per block (33/8 ``pipe_clk`` cycles)
     - 11.900 and 11.899 cycles
     - 13.22 cycles
   * - Timeout seen at the pins, lower side
     - ACK_TIMEOUT - 45 cycles
     - ACK_TIMEOUT - 44.8 ns (14 ``pipe_clk`` cycles of lane delay)
     - 45 and 40.3 cycles below
     - 44.8 cycles below
   * - SCHEDULE_TIME after a refused write
     - at most 4 ticks
     - the ticks that fit in the time between the reads
     - 4 and 1 tick
     - 1 tick
   * - SCHEDULE_TIME over 1,280 core cycles
     - 20 to 21 ticks
     - 20 to the ticks that fit in the time between the reads
     - 21 and 21 at most
     - 21 at most
   * - First AHB transfer after a core release
     - 8 core cycles
     - 8 core cycles and 3 ``hclk`` edges, whichever is later
     - 8.8 ns, unchanged
     - 8.0 ns, unchanged

The lane delay comes from the RTL: the block being sent (up to 5 ``pipe_clk`` cycles), two
queued blocks (4 and 4, with one empty cycle among the three) and the gearbox's output stage. The
worst seen was 36.1 ns. The other bounds are core-domain counts (the murphi run's credit
timeout, the endpoint command's pipeline, the reset rules, the N1 burst), or already times
(the slow-acknowledgement rate, the R7 latency as core cycles plus lane time, the reference
model's windows), and stay as they were. None is looser at 1.111 ns than before.

Release 1.1's ``+test=unlisted`` run got the two cases that design review rows U3 and U6 lacked:

- unlisted_core_release: eight short core resets. After each, a listed ID read at one of the
  ``hclk`` edges 0 to 7 after the release finds from the pins the first edge at which the bridge
  takes a transfer (edge 3 at both periods). The case checks that the answers switch from ERROR
  to OKAY once, inside the sweep. Then an unlisted transfer at each of the eight edges must get
  the two-cycle ERROR with no wait state.
- unlisted_error_hclk_reset: ``hresetn`` falls 0.3, 1.3, 2.3 or 3.3 ns into an unlisted
  transfer's ERROR, from the second trial on with a listed write of all ones waiting on the bus.
  From the fifth reset edge the outputs must be idle with ``hrdata`` 0, no ERROR cycle may be
  left after the reset, the waiting write must have had no effect, and the next transfers must
  answer normally.

The patch was generated again, since its bench context moved. Its RTL hunks are byte for byte the
old ones.

Results
=======

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Period
     - Runs
     - cycles_per_block
     - Bench time
   * - 1.0
     - 1.111 ns
     - 11 of 11 pass
     - 11.881
     - 18.2 s
   * - 1.0
     - 1.0 ns
     - 11 of 11 pass
     - 13.200
     - 17.6 s
   * - 1.1
     - 1.111 ns
     - 12 of 12 pass
     - 11.881
     - 19.4 s
   * - 1.1
     - 1.0 ns
     - 12 of 12 pass
     - 13.200
     - 23.2 s

The times are the sum of the runs at a low machine load. Under the load of the other work here the
same benches took 26 to 36 s. Coverage and mutants did not move: 99.06% of lines and 98.22% of
branches, 29 of 30 and 20 of 20 mutants, for both releases, with the same survivor
(``txs_hold_queue.sv:304``). ``make grade-bench`` (``signoff/txs_1ghz.toml``, bench at 1.0 ns)
passes, 17 of 17 items, with ``bench_cycles_per_block`` 13.2.

Planted faults
==============

Each fault sat in a scratch copy of the RTL, and each failed only the run that aims at it.

- Line rate: port 0's builder held back a data packet header at every 16th block register load,
  sending an idle block in its place. At 1.0 ns on release 1.0's bench::

      [8802.130 ns] R1: port 0 sent 295 busy blocks of 296, 13.245 core cycles per busy block
      [8802.130 ns] ERROR: R1: a port lost line rate while port 2 was starved (13.245 cycles, 13.245 ns per block)

- U3: the bridge skipped the size and address checks in the first cycle in which it saw the
  core out of reset. At both periods::

      [785.770 ns] ERROR: unlisted write at 098, 3 hclk edges after the core release, got OKAY

- U6: the bridge's reset left ``hresp`` as it was. At both periods::

      [53109.770 ns] ERROR: hresetn 0.3 ns into an ERROR: reset edge 5 shows hreadyout 1 hresp 1 hrdata 00000000

What was not run: gate-level simulation at 1.0 ns (there is no netlist of the grade's layout yet)
and the grade's goals. The U3 sweep assumes that every release lands at the same phase against
both clocks. At another core period two releases could differ by a cycle, and the single-switch
check would then fail without saying why.
