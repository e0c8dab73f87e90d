=========================================================
trial-1: the 1 GHz grade placed, and its paths by class
=========================================================

The 1 GHz grade (release 1.2) is release 1.1's RTL laid out again with ``core_clk`` at 1.0 ns. This
run takes it through placement in its own flow variant (``make grade-place grade-trial``,
``build/grade``), to
see which paths the later layout work has to close and with what. It is a trial to read, not
closure. Clocks are ideal before the tree, so the lane outputs lack their forwarded clock's delay
and hold is not judged.

What was run
============

- Synthesis of the patched RTL for 1.0 ns (``ABC_CLOCK_PERIOD_IN_PS`` 1000), otherwise with release
  1.0's settings: 96,689 cells, 25,391 flops, 26,436.6 um2 (release 1.0: 96,624 cells,
  26,438.5 um2).
- Release 1.0's floorplan, pins and macro placement, with release 1.0's core size given to the
  floorplan (``TXS_CORE_SIZE``): core 293.76 x 183.60 um and die 298.08 x 187.92 um, as in
  release 1.0, at 52.9% utilization. The 731 pin shapes, supply pins included, are those of
  route-9's final database, layer and box alike. The grid is grid-1's,
  rail vias every 1.08 um: 67,002 VDD and 67,118 VSS V1 cuts, and every other supply shape equal to
  release 1.0's (the same 133,918 boxes and digest).
- Scan flops swapped at the floorplan and stitched after global placement, clock gates from
  synthesis, 5% OCV and the grade's uncertainty of 30 ps in the constraints.
- Placement as in release 1.0 (timing-driven, density 0.62) with its repair of slew,
  capacitance and fanout. The flow repairs timing after the clock tree. Before placement, the
  stock floorplan step runs one short setup repair with ideal clocks and no wires, as it did for
  release 1.0. Here it resized 207 cells (192 threshold voltage swaps, against 10 resizes in
  route-9's floorplan), most of them the 92 falling-edge lane output flops and their 92 inverters,
  which went to SLVT. It was chasing the lane outputs' figures before the tree, which mean nothing
  yet (``pipe2_tx_data[24]`` was its last worst endpoint).

``grade/trial_report.tcl`` reads the placed database at SS with the functional constraints and
``TXS_CORE_PERIOD=1000``, estimates placement parasitics, and sorts every failing ``core_clk``
endpoint into a class: paths through a west (``dma_wr_``, ``pe_req_``) or north (``rx_``) port,
paths from an SRAM (reads), paths that end on a builder's block register or its staging registers
(``block``, ``control_stage``, ``data_stage``, ``stage_``, ``keystream``, ``scrambler``,
``select``: the block-boundary select), paths into or out of the request input stage and the hold
queues or into a builder's header slot (header), and the rest by the unit they end in.

We ran the same trial first with release 1.0's grid. Its placement and every figure below came out
the same, as they should, since placement does not see the V1 cuts.

Results
=======

::

    core_clk setup at SS: worst slack -216.5 ps, TNS -4322.4 ps, 103 failing endpoints

    class                        failing   worst_ps       tns_ps  worst path
    header                            42     -131.3      -2724.1  u_dma_in.enable_q[3]$_SDFF_PN0_/QN -> u_req_in.gen_port[0].free_pick_q[6]$_SDFF_PN0_/D
    other u_dma_in                    19     -216.5      -1313.4  u_dma_in.enable_q[3]$_SDFF_PN0_/QN -> u_dma_in.dma_wr_room[6]$_SDFF_PN0_/D
    other u_sched                     42      -20.5       -284.9  u_sched.rank_index_q[4]$_SDFF_PN0_/QN -> u_sched.gen_port[3].order_q[0][4]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
   * - Standard cells after placement
     - 93,982
   * - SLVT share (``scripts/vt_share.tcl``)
     - 0.2% (184 cells: the lane output flops and inverters of the floorplan's repair), LVT 8.2%
   * - ``core_clk`` worst slack, TNS, failing endpoints
     - -216.5 ps, -4,322.4 ps, 103
   * - SRAM read, block-boundary select, west and north ports
     - none failing
   * - ``pipe_clk``, ``hclk``
     - +822.3 ps, +440.8 ps

The worst path starts at ``u_dma_in.enable_q[3]``, a scan flop (SDFHx1) whose QN drives 11.2 fF
with a 143 ps slew through three placement buffers, and then runs some twenty levels of RVT logic
(OR, MAJ and AO cells) of the DMA room computation. The header class's worst path starts at the
same register and ends in the request stage's free-entry pick. The scheduler's paths are its rank
comparison, a ripple of MAJx2 cells.

Two comparisons put these figures in context. Release 1.0's own placement (route-9's
``3_place.odb``), timed the same way at 1.0 ns, gives -103.5 ps, -7,217.1 ps and 247 failing
endpoints, so the grade's synthesis and placement do about as well as 1.0's, with a worse single
path and fewer failing endpoints. And the setup repair that the flow runs after the tree, run here
on the placed trial with ideal clocks (``grade/trial_repair.tcl``: ``repair_timing -setup`` with
SLVT allowed), closed every endpoint in 1 min 49 s by 283 threshold voltage swaps, 42 upsizes and
9 buffers, leaving SLVT at 0.5% (429 cells). That repair was not legalized, so it is an estimate.

Release 1.0's routed layout at 1.0 ns
=====================================

A placement with ideal clocks says little about the tree's skew and the routed wires, so we also
timed route-9's signed-off database of release 1.0 at 1.0 ns, with sign-off's SS extraction and the
tree propagated (``grade/trial_report.tcl`` with ``SPEF``). At 1.111 ns the same method gives
+30.5 ps, sign-off's own figure. At 1.0 ns::

    core_clk setup at SS: worst slack -77.2 ps, TNS -14468.3 ps, 520 failing endpoints

    class                        failing   worst_ps       tns_ps  worst path
    block_select                      89      -39.2      -1921.8  port2_hold_queue.state[3]$_SDFF_PN0_/QN -> port2_builder.data_stage[67]$_SDFFE_PN0P_/D
    header                           163      -70.4      -5408.9  u_ep_state.ep_done_entry[1]$_DFFE_PP_/QN -> u_req_in.pe_req_header_room[3]$_SDFF_PN0_/D
    other port*_fifo                   1       -2.1         -2.1  u_core_reset_sync.stage[1]$_DFF_PN0_/QN -> port0_fifo.wr_level[2]$_SDFF_PP1_/D
    other u_dma_in                    71      -52.8      -1764.3  u_dma_in.gen_arbiter[3].count_q[1]$_SDFF_PN0_/QN -> u_dma_in.port1_periodic_ram.u_ram/wd_in[120]
    other u_ep_state                   9      -21.1        -48.8  u_ep_state.stage3_beats_q[0]$_DFF_P_/QN -> u_ep_state.pending_progress_q[63]$_DFFE_PP_/D
    other u_regs                      51      -20.5       -285.9  u_core_reset_sync.stage[1]$_DFF_PN0_/QN -> u_regs.gen_weight[11].u_weight_gate.u_icg/ENA
    other u_sched                    136      -77.2      -5036.4  u_sched.rank_index_q[3]$_SDFF_PN0_/QN -> u_sched.gen_port[3].order_q[4][6]$_DFFE_PP_/D

The -77.2 ps is what the plan estimated for this layout at 1.0 ns. No SRAM read and no west or
north port path fails, even with the tree and the routed wires.

Constraints and the other releases
==================================

The grade's constraints are release 1.0's with ``TXS_CORE_PERIOD=1000``. We resolved the
functional constraints in OpenROAD on route-9's routed database with sign-off's extraction, read
them back with ``write_sdc``, and compared. Release 1.0's file before and after the change gives the
same resolved constraints byte for byte at SS and at FF. With 1000 the resolved constraints differ
only in the core period (1.0 ns), its setup uncertainty (30 ps), the west budgets (450 ps, 292
delays), the ``rx_`` budgets (400 ps, 11 delays), the 50% budgets of the link ports and the core
scan ports (500 ps, 34 delays) and the five 1.0 ns bounds of the crossings and ``core_rst_n``. The
shift constraints do not read the core period.

Releases 1.0 and 1.1 are unchanged: a rebuild of 1.0's synthesis gave route-9's ``1_2_yosys.v``
byte for byte, and its floorplan steps, with the final ``flow/pdn.tcl``, the same DEF. Release
1.1's synthesis from the patch generated again in run bench-1 gave route-9's netlist apart from
the source paths in its attributes (this build folder is a link).

Levers by class
===============

None of these needs an RTL change. Release 1.0 uses 2.6% SLVT against a cap of 28%, so threshold
voltage has room, and it is the first lever the repair reached for in the trial.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Class
     - What limits it
     - Levers
   * - SRAM read
     - Nothing fails. The capture registers stand in the channel beside the macros' pins.
     - None needed. After the tree, keep the SRAM clock pins with their capture registers as
       release 1.0 does.
   * - Block-boundary select
     - Routed: a hold-queue state register through the choice logic into the select's buffer tree
       (BUFx2 and BUFx4f in RVT, up to 28 loads each) across the data staging register.
     - Sizing and LVT or SLVT on the select tree's buffers, cloning its drivers, placing the
       staging registers closer. The one-cycle choice itself stays as it is.
   * - Header path
     - Placed: the DMA enable register with 11 fF on a single SDFHx1 output. Routed: the
       request stage's header room logic from the endpoint state's done entry, 16 levels, mostly
       RVT.
     - A buffer or stronger driver at the enable registers' outputs, threshold voltage swaps on
       the chain, placement of the request stage next to the endpoint state.
   * - West and north ports
     - Nothing fails at 450 and 400 ps. The ports are registered at the edge.
     - None needed.
   * - Other: scheduler rank
     - A ripple of MAJx2 cells in the rank comparison, the routed worst path.
     - Threshold voltage swaps along the ripple (the trial's repair did exactly this). A faster
       comparator from synthesis (an adder map or ABC script) would change the whole netlist.
   * - Other: DMA input
     - Placed: the room computation. Routed: arbiter counts into the payload SRAMs' write data
       through a fanout-64 buffer and two hold buffers (HB4xp67), which the SRAM inputs need for
       hold.
     - Sizing of the fanout buffer, threshold voltage swaps, and taking the hold delay at the SRAM
       pins from faster cells elsewhere on the path.
   * - Other: register block
     - The core reset's synchronized output fanned out to the weight registers' clock gate enables.
     - Sizing or cloning the reset's buffer tree.

Picture
=======

.. image:: img/trial-1.png
   :width: 100%

The registers of the trial's 103 failing endpoints (green) on the placed die
(``grade/trial_image.tcl``). At this resolution the standard cells are not drawn, only the
highlighted registers, the SRAMs (one column of two per port along the north edge, the endpoint
SRAMs in the south-west corner) and the keep-out in the south-east corner. The failing registers
sit in the south of the west strip, among the request and DMA input stages and the scheduler, and
a few in its north-west. The placement itself looks like release 1.0's (``3_place.png`` in the
flow's reports).

One trap for the layout work came out of this: the floorplan step's stock repair puts the lane
output flops in SLVT for reasons that the tree removes, and SLVT makes their hold at FF and the
lane window harder. Setting ``REMOVE_ABC_BUFFERS`` skips that repair, or the lane outputs can be
left out of it. Either changes release 1.0's flow if made in the shared configuration, so it
belongs in the grade's own.

Not run
=======

- No clock tree, routing or hold repair for the grade. Hold at FF, the lane window and the trees'
  insertion delay (design review G2) wait for that work.
- The repair estimate was not legalized or routed, and ran with ideal clocks.
- Release 1.0's routed layout at 1.0 ns is release 1.0's netlist and tree, not the grade's.
