=====================================================================
grade-2: smaller pipe_clk clusters do not bring the tree back (failed)
=====================================================================

Run grade-1 left the grade's ``pipe_clk`` insertion delay 21.2 ps over release 1.0's at SS. Its
clock tree trial with clusters of at most 12 sinks took 22.4 ps off the latest sink with estimated
wires, so we ran the grade again from the clock tree with one change: a grade hook before the
tree, which ran release 1.0's ``flow/cts_prepare.tcl`` and then appended
``-sink_clustering_size 12`` to the tree builder's arguments (``pipe_clk`` and ``hclk``). Every
other stage was grade-1's, in the repository's build folder (``make grade-grt grade-route
grade-eco grade-split grade-final grade-signoff``).

.. list-table::
   :header-rows: 1

   * - Figure
     - grade-1
     - grade-2
   * - core_clk setup at global routing, SS
     - +17.3 ps
     - +15.1 ps
   * - router violations after the first pass, peak memory
     - 30,789, 33,187 MB
     - 30,567, 33,101 MB
   * - ECO on the routed database (setup SS, hold FF)
     - +30.5 and +10.1 ps, one net split
     - +20.5 and +9.4 ps, nothing to repair
   * - sign-off of ``txs_1ghz``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - pipe_clk insertion delay at SS, FF (release 1.0: 250.2, 158.8 ps)
     - 271.4 ps (+21.2), 178.2 ps (+19.4)
     - 274.6 ps (+24.4), 168.2 ps (+9.4)
   * - core_clk insertion delay at SS, FF (release 1.0: 303.4, 215.5 ps)
     - 313.1 ps (+9.7), 213.1 ps (-2.4)
     - 310.8 ps (+7.4), 211.6 ps (-3.9)

The own check still fails at SS, now on lane 0's ``port0_gearbox.tx_data[9]``, though FF came
within the tolerance. The estimate at the clock tree stage did not predict the routed tree, so
the cluster size alone is not the fix, and the hook was not kept: the repository's flow is
grade-1's, and ``runs/signoff.csv`` keeps grade-1's row. The lane leaves' depth still has to be
set by the grade's own clock tree step, which was not written in this session.
