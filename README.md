# fayette-txs

`txs` is the transmit packet scheduler of a four-port USB 3.2 Gen 2 host controller. It takes
payloads from the DMA engine and headers and link commands from the protocol engine, decides what
each root port sends next, frames it into scrambled 128b/132b blocks, holds every header until the
far end acknowledges it, and hands the blocks to four PIPE transmit lanes. It is one flat level in
ASAP7 with 10 SRAM macros and a 900 MHz core clock. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and integration in [doc/integration.rst](doc/integration.rst).

![Routed design, run route-4](runs/img/route-4.png)

The block is **not signed off**. Run route-4 was the first whole `make signoff` from a clean
checkout to run to its end: it routed with no violation, wrote the GDS and the hand-off views, and
ran the whole `signoff run` in both modes at SS, TT and FF, with the project's own checks on the
routed database. Sign-off is open on two items, each in [signoff/pending](signoff/pending) with its
figure: one scan input misses hold at FF by 0.4 ps, and the `scan_mode` net, which had no buffer,
breaks the slew limit. The figures below are route-4's, built at 9d64481. The flow has changed
since in two places that no whole run has shown yet: the stitch at global placement groups by
location again in every stripe (16ee826), and `scan_mode` is buffered before global routing
(b3f1cf9, tried through that step on route-4's database).

RTL freeze: the RTL is frozen as of commit cf63fd8, unchanged since. `HOLD_DEPTH` is 4. Synthesis
gives 96,624 cells and 25,391 flops by yosys's count, 96,614 cells by sign-off's (run route-4). The
core is 293.8 by 183.6 um (53,934 um2, die 56,015 um2) at 53.3% utilization at the floorplan (run
route-4). A later RTL change needs a reason from a report, a review or a failing test, written in
its commit and in the run record.

## Targets

Figures are sign-off's, on the routed and extracted database of route-4, unless the row says
otherwise. Figures on paths through the SRAMs are estimates, since the macros have typical timing
only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, SS | 900 MHz, no violation | met, worst +19.6 ps (func) | [route-4](runs/route-4.rst) |
| pipe_clk and hclk setup, SS | 312.5 and 500 MHz | met | [route-4](runs/route-4.rst) |
| Hold, SS, TT and FF, both modes | no violation | -0.4 ps at FF on one scan input, func and shift (missed); +5.9 ps at TT, +15.9 ps at SS | [route-4](runs/route-4.rst) |
| Lane pin window, SS and FF | +154/-240 ps at the pins | data from -82.7 to +11.3 ps at SS and -42.2 to +6.4 ps at FF around the falling edge, every lane (`make lane-window`) | [route-4](runs/route-4.rst) |
| Insertion delay and skew, core_clk | 350 ps and 80 ps | 307.0 ps and 78.4 ps at SS over every sink with the SRAM clock pins (`make clock-tree-report`) | [route-4](runs/route-4.rst) |
| Insertion delay and skew, pipe_clk | 350 ps and 80 ps | 248.6 ps and 50.8 ps | [route-4](runs/route-4.rst) |
| Slew, capacitance, fanout | Liberty and SDC limits | slew over 0.32 ns on the 10 pins of the unbuffered `scan_mode` net, 0.675 ns at SS (missed) | [route-4](runs/route-4.rst) |
| SLVT share | at most 28% | 2.7% (`make vt-share`) | [route-4](runs/route-4.rst) |
| Static IR drop per rail | at most 3% | 1.92% VDD, 1.98% VSS | [route-4](runs/route-4.rst) |
| DRC and LVS | a stock block's markers only, LVS clean | pass, no router violation | [route-4](runs/route-4.rst) |
| Line rate, bench_cycles_per_block | at most 11.9 | 11.881 on every port, HOLD_DEPTH 4 | [route-4](runs/route-4.rst) |
| Cells | about 50,000 | 96,614 at HOLD_DEPTH 4, before scan (missed) | [route-4](runs/route-4.rst), [synth-1](runs/synth-1.rst) |
| Utilization | 53% at the floorplan | 53.3% (core 293.8 x 183.6 um) | [route-4](runs/route-4.rst) |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches, no exclusion | [route-4](runs/route-4.rst) |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | [route-4](runs/route-4.rst) |

Closed at this commit, on route-4: the RTL at full size and frozen, the bench passing on it and at
gate level on the synthesized and final netlists, coverage and mutants in CI, the flow from a clean
checkout to GDS with no router violation, DRC and LVS, equivalence and the rtl check, crossings,
structure, power and IR drop, the constraint checks and the port-register clocks, setup in both
modes at every corner, both clock trees, the lane windows, and the project's own checks. Open,
each in `signoff/pending`: the hold miss on `scan_in[7]` and the slew of `scan_mode`. Also open:
the size against the plan's estimate of 50,000 cells, the ECO stage, which is not yet part of
`make final` because its detailed routing needs as much memory as the first (run eco-1), and the
router's memory, which peaked at 46 GB of the machine's 47 (route-4).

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
illegal macro or an unconnected supply. It took 30.6 minutes on 15 cores from a clean clone of
ced0fc6 with an empty home, beside the synthesis and placement of a whole run and an ECO trial
(44 minutes at 16ee826, when CI still ran detailed placement). Synthesis takes about 7 minutes,
the floorplan 4.5, global placement 13.5 (8.5 of them in the placer itself) and the early
sign-off 5.5; the bench, coverage and mutants take about 6 beside them.
Stages are redone when the content of their inputs changes.

`make signoff`, outside CI, builds the block from its sources to GDS (`make final`: clock tree,
lane stage and port buffers, global routing with repair from its parasitics, detailed routing,
fill, the ECO stage, final report and GDS), then runs the whole `signoff run signoff/txs.toml` in
both modes at every corner, with the own checks below on the routed database and `make views`
beside it. `make signoff RECORD=--record` also renews `runs/signoff.csv`. Detailed routing runs
on 14 threads with nothing beside it: it needs about 46 GB of the machine's 47 (runs route-4 and
mem-1).

The ECO stage (`flow/eco.tcl`) extracts the routed database, times it at both corners, repairs
slew and capacitance to the limits and setup and hold to 5 ps, and writes `5_4_eco.odb`, which
then stands in for `5_route.odb`. When nothing needs repair it copies the routed database on.
When something does, it routes again, and that routing redoes pin access and the whole die in its
first pass, with the first route's memory (run eco-2).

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
