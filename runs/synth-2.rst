=============================================================================================
synth-2: how much of the netlist one bit moves, flat and with the builders and gearboxes kept
=============================================================================================

Release 1.1's equivalence check stayed open because a one-bit RTL change re-mapped the
whole flat netlist, and the checker's SAT step could not decide the reshaped CRC and scrambler XOR
trees of the block builders and gearboxes. For release 1.2 (core_clk at 1.0 ns) we measured how
much of the netlist one bit moves when synthesis is flat, as in release 1.0, and when the builders
and gearboxes keep their hierarchy through mapping. This run records the facts. It does not pick
the synthesis for 1.2.

Setup
=====

Sources. We applied the release 1.1 patch to a copy of the RTL and the testbench, both taken as
committed at 0edda5f. The second copy
differs in one bit of one constant: ``ID_VALUE`` in ``txs_pkg`` goes from ``32'h7458_0101`` to
``32'h7458_0100`` (bit 0). That is release 1.0's ID value on 1.1's bridge logic.

Synthesis. We used release 1.0's settings: slang front end, ``SYNTH_ARGS=-noabc``, ``ABC_AREA=0``,
an empty adder map, the register-array hook, ``HOLD_DEPTH=4``, ``NUM_CORES=8``, and the flow's
don't-use list with DFFHQx4 and DFFLQx4. On top of those we gave ``ABC_CLOCK_PERIOD_IN_PS=1000``,
and the logs show ``Setting clock period to 1000``. Make runs inside each copy and names the sources
relative to it. The netlists carry source attributes, so this keeps a path difference out of the
diffs.

Kept hierarchy. ``SYNTH_HIERARCHICAL`` stays 0. ``SYNTH_KEEP_MODULES`` marks modules
``keep_hierarchy``, and the flat ``synth -flatten`` respects that mark. Our first try named the
modules ``txs_builder txs_gearbox`` and stopped with ``ERROR: No such module: txs_builder``. The
slang front end gives each instance its own module, so the list has to carry all eight names:
``txs_builder$txs.port0_builder`` to ``port3_builder`` and ``txs_gearbox$txs.port0_gearbox`` to
``port3_gearbox``. Nothing else was kept. The builder's block clock gate and the gearbox's lane
enable synchronizer and lane clock gate are flattened into their parents. ABC then maps each kept
module on its own, and the rest as one flat top.

Measurements. Cells, area and flops come from yosys ``stat`` with the synthesis Liberty files (the
slow-corner RVT and LVT lists and the two fakeram views), counted the way release 1.0's netlist
report counts them. For the hierarchical netlists the design totals count leaf cells. Timing comes
from OpenSTA with the same Liberty files and the functional-mode constraints with
``TXS_CORE_PERIOD=1000``. This is the revision committed at 0edda5f, which reads the core period
from that variable and gives core_clk a setup uncertainty of 30 ps. Clocks are ideal, there are no wire parasitics, and ``SCAN_EN_FREE`` is unset,
so scan_en is held at 0 as in sign-off.

We counted changes three ways:

- lines, as ``diff | grep -c '^[<>]'``
- cells by name: instances of the one-bit netlist whose name is new, or whose master or connections
  differ
- cells by structure: cells of the one-bit netlist with no twin in the base netlist. A twin has the
  same master and the same input cones. The cones are cut at registers, clock gates, macros, kept
  instances and ports, and those are matched by their RTL-derived names. This count ignores
  renumbering of the mapper's ``_NNNNNN_`` names. A renumbered copy of a netlist scores 0 here and
  about 96,000 by name.

Results
=======

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - area (µm²)
     - flops
     - WNS (ps)
     - TNS (ps)
     - netlist lines changed
     - cells changed (by name / by structure)
     - changed cells inside kept modules
     - synthesis time (s)
   * - 1.1 flat
     - 96,689
     - 26,436.6
     - 25,391
     - -754.4
     - -644,045
     - reference
     - reference
     - no kept modules
     - 229
   * - one-bit flat
     - 96,928
     - 26,461.6
     - 25,391
     - -754.5
     - -644,025
     - 558,319
     - 95,573 / 56,479
     - no kept modules
     - 239
   * - 1.1 kept
     - 100,897
     - 26,676.8
     - 25,439
     - -662.5
     - -521,421
     - reference
     - reference
     - reference
     - 237
   * - one-bit kept
     - 100,786
     - 26,674.8
     - 25,439
     - -681.3
     - -910,820
     - 416,646
     - 72,039 / 37,791
     - 0 of 27,429
     - 196
   * - 1.1 flat, again
     - identical netlist
     - identical netlist
     - identical netlist
     - not run
     - not run
     - 0
     - 0 / 0
     - no kept modules
     - 199

Each flop count leaves out the 10 SRAM macros. Synthesis time is the wall-clock time of the
canonicalize and yosys steps in the last of our three passes, with three runs sharing the machine.
Yosys reports 3:01 to 3:36 for mapping and 7 to 11 s for canonicalizing. In the two earlier
passes each run took 162 to 217 s.

Flat. One bit re-maps the netlist. 558,319 of about 645,000 lines differ, and 95,089 cells keep
their name with other connections, beside 484 added and 245 removed. By structure, 56,479 of
96,928 cells (58 %) have no twin. The change reaches the XOR trees: 2,860 of the builders' 3,788
registers and 762 of the gearboxes' 828 registers have a reshaped input cone. Over the whole
design, 9,661 of 25,841 registers, clock gates and macros are affected.

Kept. The eight kept modules are identical between the two netlists, byte for byte: 0 of their
174,710 lines and 0 of their 27,429 cells differ, so none of their 4,632 registers has a changed
cone. The flat remainder still re-maps. 37,791 of its 73,365 cells have no structural twin, and
7,803 register cones change, most of them in ``u_regs`` (1,112 of 1,173), ``u_req_in``,
``u_dma_in`` and ``u_sched``. The cones feeding the eight kept instances' inputs change too.

Determinism. The base flat copy, synthesized twice in separate work areas, gives byte-identical
netlists (same md5, 644,918 lines). In our last two passes of the whole run, each of the four
netlists came out byte-identical.

Cost of keeping. Keeping the hierarchy adds 4,208 cells (4.4 %), 240 µm² (0.9 %) and 48 flops. The
flops are FIFO block bits 128 and 131 of each of the four entries, and the gearbox's
``header[1]``, ``header[3]``, ``tx_sync_header[0]`` and ``tx_sync_header[3]``, in each port. The
flat run removes them across the builder and gearbox boundaries. We did not check whether it
merges them with twins or ties them to constants.

Timing at synthesis
===================

From the timing report of the 1.1 flat run::

  core_clk_wns_ps        -754.4
  core_clk_tns_ps        -644045.0
  core_clk_failing       2323 of 26079 endpoints

     293  153.7 1765.6  838.4  933.0 ^ _091621_/Y (INVx1_ASAP7_75t_L)

In all four netlists, every failing core_clk endpoint is in ``u_req_in`` (txs_req_in, 512
endpoints) or ``u_dma_in`` (txs_dma_in, 1,801 to 1,811). In three netlists, the worst 20
endpoints are all ``u_req_in.gen_port[*].gen_entry[*].end_q[9]``, launched from
``u_req_in.in_header[20]``. In one-bit kept, the worst four are
``u_dma_in.gen_buffer[4].alloc_q[2..5]`` at -681 to -671 ps, launched from ``in_header[22..25]``,
and the rest of the 20 are the same ``end_q[9]`` endpoints at -614.4 ps. In each case the path
passes through one unbuffered inverter that drives about 290 loads and takes 0.84 to 1.04 ns.
Synthesis does not buffer, and placement repair does. So these figures measure fanout, not the
logic depth of a speed grade.

The two kept netlists differ only in the top, yet their TNS differs by 390 ns, almost all of it in
``u_dma_in``. We read that as mapping noise around the same unbuffered nets, not as an effect of
keeping the hierarchy.

The builders meet core_clk with margin in every netlist. Their worst slack is 290 to 335 ps flat and
334 to 414 ps kept. The gearboxes run on pipe_clk, and we did not report that group.

Not checked
===========

- No equivalence run. We did not test whether identical builder and gearbox modules let the checker
  decide what its SAT step left open. The reshaped top, with ``u_regs`` and the request and DMA
  arrays, still needs a proof.
- The hierarchical netlist went no further than synthesis. Register names inside the kept modules
  change from ``port0_builder.x`` to a hierarchical path, and we did not check how the floorplan,
  scan stitching, the register-name pairing of the sign-off RTL check and the ECO scripts handle
  that.
- Timing covers setup on core_clk only, at synthesis. We did not look at hold, pipe_clk, hclk or
  placed timing.
- We did not measure synthesis time on an idle machine.
- ``SYNTH_HIERARCHICAL`` with a keep size was not tried, since ``SYNTH_KEEP_MODULES`` keeps exactly
  the wanted modules.

Scripts
=======

The runs used scratch scripts outside the repository: ORFS's synthesis with release 1.0's
configuration (``flow/config.mk``) and the settings above given on make's command line, yosys
``stat`` for the sizes, OpenSTA for timing, and a Python comparison of the netlists by instance
name and by input cone. They are not kept, since this run compares two ways of synthesizing and
the choice is made in the grade's layout work, with placement results.
