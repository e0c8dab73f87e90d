# fayette-txs

`txs` is the transmit packet scheduler of a four-port USB 3.2 Gen 2 host controller. It takes
payloads from the DMA engine and headers and link commands from the protocol engine, decides what
each root port sends next, frames it into scrambled 128b/132b blocks, holds every header until the
far end acknowledges it, and hands the blocks to four PIPE transmit lanes. It is one flat level in
ASAP7 with 10 SRAM macros and a 900 MHz core clock. The design is described in its
[specification](doc/specification.rst), its ports and registers in the
[interface description](doc/interface.rst), and its placement in a chip in the
[integration notes](doc/integration.rst).

![Routed design, run route-8](runs/img/route-8.png)

The block is **signed off**. Run route-8, one whole `make signoff RECORD=--record` from a clean
clone of c2552c0, gave SIGNOFF PASS with nothing pending, and every own check and hand-off view
passed on its routed database (run [route-8](runs/route-8.rst)). `signoff run --release` on the
same build also gave SIGNOFF PASS. Release 1.0 is that design (see Releases below). What is still
open is listed under Open items.

RTL freeze: the RTL is frozen as of commit cf63fd8, unchanged since. `HOLD_DEPTH` is 4. Synthesis
gives 96,624 cells and 25,391 flops by yosys's count (run route-5). The specification's estimate of
about 50,000 cells was corrected at the first synthesis, with `HOLD_DEPTH` at 4, to the 97,000 that
the limits now hold. The core is 293.8 by 183.6 um (53,934 um2, die 56,015 um2, under the 56,100
um2 bound) at 53.3% utilization at the floorplan. A later RTL change needs a reason from a report,
a review or a failing test, written in its commit and in the run record.

## Targets

Figures are sign-off's, on the routed and extracted database of route-8 (commit c2552c0), unless
the row says otherwise. route-8 gave the same layout and figures as route-7, the run before the
ECO's write was fixed. Figures on paths through the SRAMs are estimates, since the macros have
typical timing only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, SS | 900 MHz, no violation | met, worst +30.5 ps (func) | [route-8](runs/route-8.rst) |
| pipe_clk and hclk setup, SS | 312.5 and 500 MHz | met | route-8 |
| Hold, SS, TT and FF, both modes | no violation | met, worst +6.8 ps at FF, +10.1 ps at TT, +13.7 ps at SS | route-8 |
| Lane pin window, SS and FF | +154/-240 ps at the pins | data from -80.7 to +11.5 ps at SS and -42.5 to +5.3 ps at FF around the falling edge, every lane (`make views`, `make lane-window`) | route-8 |
| Insertion delay and skew, core_clk | 350 ps and 80 ps | 303.4 ps and 68.3 ps at SS over every sink with the SRAM clock pins (`make clock-tree-report`) | route-8 |
| Insertion delay and skew, pipe_clk | 350 ps and 80 ps | 250.2 ps and 53.1 ps | route-8 |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes at every corner; fanout capped at 64 by the flow | route-8 |
| SLVT share | at most 28% | 2.6% (`make vt-share`) | route-8 |
| Static IR drop per rail | at most 3% | 1.98% on the worst rail | route-8 |
| DRC and LVS | a stock block's markers only, LVS clean | met: no marker beyond a stock block's, every pin on its net | route-8 |
| Line rate, bench_cycles_per_block | at most 11.9 | 11.881 on every port, HOLD_DEPTH 4 | route-8 |
| Cells | 97,000, the estimate corrected at the first synthesis | 96,614 at HOLD_DEPTH 4, before scan; 99,992 placed | route-8, [synth-1](runs/synth-1.rst) |
| Die area | at most 56,100 um2 | 56,015 um2 | route-8 |
| Utilization | 53% at the floorplan | 53.3% (core 293.8 x 183.6 um) | route-8 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches, no exclusion | route-8 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | route-8 |
| Power | estimate | 88.6 mW at SS, 69.5 of them in the SRAMs' stated figures | route-8 |

Sign-off on route-8: SIGNOFF PASS, 27 checks passed; lock had nothing to compare in the scratch
clone and was compared in the release run; frozen, antenna, rebuilt, levels, faults and record do
not apply to this block or this run.

## Open items

These are not checks, and none of them is in the pending list.

- The detailed router's first pass needs about 45 GB (route-8: 44.9 GB; the machine has 47), over
  the 40 GB aim. Neither the thread count nor the allocator changes it (run mem-1), and the ECO's
  trial with guides on 419 nets only still reached 29.5 GB at a tenth of its first pass (run
  eco-3), so the memory follows the die that the pass works through, not the nets. We have found
  no setting that bounds it.
- The ECO's second step (inserting cells and routing them) has not run to the end on this machine.
  It routes the whole die again, with the same memory, and it starts from the extracted session,
  whose untouched nets have lost their patches. route-8 needed no repair, so the step did not run.
  `flow/eco_route.tcl` routes only the touched nets, in windows of the routed database, and is not
  yet a stage of the flow. On a test ECO of 30 buffers (60 nets) it routed clean in 3.0 GB and
  under 3 minutes with every untouched wire unchanged; on one of 20 buffers in two opposite corners
  it left 4 M2 shorts under other nets' wires (run [eco-5](runs/eco-5.rst)).

Known weaknesses. One mutant survives the bench, the reset term of port 0's hold-queue head
pointer (`txs_hold_queue.sv:304`). `formal/hold_queue_equiv.py` proves it equal to the original at
every output of the hold queue (ABC's PDR at HOLD_DEPTH 4 and 6, about 80 s; `formal/README.md`
gives its assumptions: both copies from the same state, and the clock gates as their model), so no
bench can catch it. It still counts as a survivor in the mutants check. The bench cannot read `HOLD_DEPTH`, so the slow-acknowledgement run infers it from the headers
in flight. The schedule time never passes its 16-bit wrap in the bench (the deadline_queue case
wraps only a deadline sum), and round robin is tried with two endpoints per port.

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/txs.toml --only lock,design,bench,coverage,mutants` beside the flow
through global placement (`make gp`), then the floorplan and scan check (`make check-floorplan`)
and `signoff run --early` on the globally placed database (`make early`) side by side, both with
`PLACED=gp`. The flow stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply. From a clean clone of b6d0813 with an empty home, `.ci/run`
took 15.8 minutes on this machine, beside the release sign-off of route-8 (the CI run of ee58b77
took 23.8). Synthesis, floorplan and global placement take most of it,
with the early sign-off after them; the bench, coverage and mutants run beside the flow.
Stages are redone when the content of their inputs changes.

`make signoff`, outside CI, builds the block from its sources to GDS (`make final`: clock tree,
lane stage and port buffers, global routing with repair from its parasitics, detailed routing,
fill, the ECO stage, final report and GDS), then runs the whole `signoff run signoff/txs.toml` in
both modes at every corner, with the own checks below on the routed database and `make views`
beside it. `make signoff RECORD=--record` also renews `runs/signoff.csv`. From a clean clone of
c2552c0 it took 1 hour 42 minutes on 15 cores (run route-8). Detailed routing runs on 14 threads
with nothing beside it, since it needs about 45 GB of the machine's 47 (runs route-8 and mem-1).

The ECO stage (`flow/eco.tcl`) extracts the routed database and reads the functional constraints
after the extraction, with the port delays counted from the register that sign-off chooses at FF
(run eco-3: the same worst setup and hold slack as sign-off on route-5's database). It swaps the
driver of a net over a slew or capacitance limit to a faster threshold voltage of the same outline
and pins, which needs no new routing. It then writes `5_4_eco.odb`, which stands in for
`5_route.odb`, from a fresh copy of the routed database with the swaps made again by name, since the
extraction removes the wires' patches from the session's own database (run route-7). Only what the swaps leave, or setup within 5 ps or hold within 2 ps, is repaired by
insertion and routed again. That routing works through the whole die in its first pass whatever
the number of nets, with the first route's memory (runs eco-2, eco-3), and does not fit on this
machine, so make then goes on with the database with the swaps alone and the log says so.

Other targets: `make bench` (the bench alone through sign-off), `make model` (the Murphi models,
outside CI, with Debian's rumur), the flow's stages `make synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `eco` and `final`, `make views` for the hand-off views, `make -k checks` for the
project's own checks below, `formal/hold_queue_equiv.py` for the proof on the surviving mutant, and
`scripts/timing_agreement.py`, which compares the flow's timing of a routed database with a sign-off
run over the worst 100 setup and hold endpoints in each mode at SS and FF (run hold-1).

The testbench (`tb/`) checks every lane's block stream against the reference model in
`tb/txs_ref_model.sv`: it descrambles and decodes each block, checks CRC-16, CRC-5 and CRC-32,
per-endpoint order, sequence numbers and replay, and drains everything at the end. Its eleven runs
take about 22 seconds together. They cover 98.9% of the RTL's lines and 98.0% of its branches with
no exclusion, and catch 29 of 30 mutants and 20 of 20 in control logic (CI run of 513a87a; 99.1%
and 98.2% with the bench of d08d208, run route-1).

## Own checks

Sign-off does not trace scan chains, look for unknown outputs, or measure the trees, the
threshold-voltage mix, the floorplan utilization or the lane pin window, so short scripts in
`scripts/` do. Each exits non-zero when its figure misses, and also when it cannot run: a missing
database or report, an unparsed line, or a tool that crashes or times out. Each was seen failing
once on a deliberately broken copy.

| Target | What it checks | Database |
|---|---|---|
| `scan-shift-sim` | Shift mode simulation of the netlist through all 16 chains, each pattern arriving after exactly its chain's length; every `pipeN_tx_clk` stays low | `3_place.odb`, `6_final.odb` in `make signoff` |
| `xcheck` | Four-state Icarus run of the RTL and the synthesized netlist: no control output unknown after reset | RTL, `1_2_yosys.v` |
| `utilization` | Standard cells and macros over the core at the floorplan, 50% to 56% | `2_floorplan.odb` |
| `vt-share` | SLVT share of standard cells, at most 28% | `3_place.odb`, `6_final.odb` in `make signoff` |
| `clock-tree-report` | Insertion delay (350 ps) and skew (80 ps) of core_clk and pipe_clk at SS over every sink, SRAM clock pins included | `4_cts.odb`, `6_final.odb` in `make signoff` |
| `lane-window` | Each lane's data against the falling edge of its forwarded clock at the pins, within +154/-240 ps, at SS and FF | `6_final.odb` |
| `electrical-report` | Every pin over a slew, capacitance or fanout limit at SS, TT and FF in both modes, each in a session of its own, and the nets that each mode's case analysis holds constant | `6_final.odb` |

Any database can be given on the command line (`SCAN_ODB`, `VT_SHARE_ODB`, `CLOCK_TREE_ODB`,
`LANE_WINDOW_ODB`, `ELECTRICAL_ODB`). The electrical report was seen to fail on route-4's routed
database, where it found the 10 pins of the `scan_mode` net at SS and 3 at FF that sign-off found.
`flow/check_floorplan.tcl` (`make check-floorplan`) holds the placed design to the floorplan and
scan targets (utilization, keep-out, pin sides, macro orientation, chains, routing layers) and
measures the placed density of each port column (run density-1).

The block is one flat level, so timing across a hierarchy does not apply.

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts with the
ASAP7 platform, yosys with its built-in slang front end, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys with ABC for the proof in `formal/`, and Debian's rumur for the models. Nothing from the kit is copied into the repository; the macro model
of fakeram7_128x64 in `tb/models/` is the project's own, since the kit ships an empty stub.

## Releases

| Release | Design | Sign-off | Tag |
|---|---|---|---|
| 1.0 | RTL, constraints and flow of c2552c0, with the documents and run records of the tagged commit | route-8: `make signoff` SIGNOFF PASS, `signoff run --release` SIGNOFF PASS (29 checks) | `v1.0` |

The hand-off views of 1.0 (GDS, LEF, Liberty abstracts of both modes at SS, TT and FF, the
scan-inserted netlist, SPEF at each corner, SDC for `func` and `shift`, and the per-lane pin window
report) are built by `make views` after `make final` and are not committed. The integration notes
are in [Integration notes](doc/integration.rst).

