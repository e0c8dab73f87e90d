# fayette-txs

`txs` is the transmit packet scheduler of a four-port USB 3.2 Gen 2 host controller. It takes
payloads from the DMA engine and headers and link commands from the protocol engine, decides what
each root port sends next, frames it into scrambled 128b/132b blocks, holds every header until the
far end acknowledges it, and hands the blocks to four PIPE transmit lanes. It is one flat level in
ASAP7 with 10 SRAM macros and a 900 MHz core clock. The design is described in its
[specification](doc/specification.rst), its ports and registers in the
[interface description](doc/interface.rst), and its placement in a chip in the
[integration notes](doc/integration.rst).

![Release 1.1 on the routed die, its 16 cells and their nets highlighted, run route-9](runs/img/route-9.png)

Release 1.0 is **signed off**: run route-8, one whole `make signoff RECORD=--record` from a clean
clone of c2552c0, gave SIGNOFF PASS with nothing pending, and every own check and hand-off view
passed on its routed database (run [route-8](runs/route-8.rst)). `signoff run --release` on the same
build also gave SIGNOFF PASS.

Release 1.1 is a functional ECO on 1.0's routed database: an AHB transfer to an address that the
register map does not list gets the ERROR response, and ID reads 0x7458_0101 (see Releases). Run
[route-9](runs/route-9.rst), one whole `make signoff RECORD=--record` from a clean clone of
99d61be, built 1.0 again with the same layout and gave it SIGNOFF PASS, and took the ECO to GDS and
through its own sign-off, which gave SIGNOFF OPEN. Every check of the ECO passed, frozen included,
except equivalence, which leaves 119 registers undecided at its SAT step's conflict limit. That is
a fault of the command, listed in `signoff/pending`, and `scripts/equiv_bdd` stands in: the
miter that the check leaves for those registers is constant 0 as a BDD. **Release 1.1 is therefore not signed off.** Every own check and
view check passed on the ECO's database. What else is open is listed under Open items.

Release 1.2 is the 1 GHz speed grade: release 1.1's function, laid out again from its patched RTL
with `core_clk` at 1.0 ns, in release 1.0's outline, pins, pin order and M8/M9 supply straps, so
that it takes 1.0's place in a chip (specification, section 1 GHz speed grade). Its flow variant
(`grade/`, `make grade-final`) takes it from synthesis to GDS on a grid with 96.6% fewer M1-M2
rail cuts (run [grid-1](runs/grid-1.rst)), with a `pipe_clk` lane tree step of its own
(`grade/lane_tree.tcl`), and a route repair stage that routes again the nets of any spacing
marker that the detailed router leaves unreported (`grade/route_check.tcl`,
`grade/route_repair.tcl`, run [grade-4](runs/grade-4.rst)). Run [route-11](runs/route-11.rst), one
whole `make signoff RECORD=--record` from a clean clone of 4f7a31e, built it to GDS beside releases
1.0 and 1.1. The grade's sign-off in that make was killed for memory, beside the ECO's; run again
alone on the same build it gave SIGNOFF PASS (29 checks), and `signoff run --release` on that build
also gave SIGNOFF PASS (30 checks, record included), with setup +22.9 ps at SS at 1.0 ns, hold
+8.7 ps at FF, power 98.3 mW, and no change to release 1.0's ports, pins, pin order, outline or
M8/M9 straps. Every own check and view check passed, the trees among them: `pipe_clk` 255.9 ps at
SS and 163.8 ps at FF and `core_clk` 310.9 and 214.3 ps, within the 15 ps of release 1.0's that
design review row G2 sets. **Release 1.2 is signed off** on that build, with the sign-off step run
outside the make as said; the make's order was fixed after it and has not yet been run whole (see
Open items).

**Releases 1.0, 1.1 and 1.2 carry four faults.** A port that passes through RECOVER to RESYNC
within one block time (a fall of `link_up` of two core cycles is enough) sends its SYNC block
before the END block with abort of a data packet in progress, so the far end sees a packet without
its end. A core reset shorter than one `pipe_clk` or `hclk` cycle can be missed by those domains,
so an AHB read in flight can end with OKAY and stale or reset data, and a lane can send blocks from
before the reset after the new stream has begun. A payload buffer frees its space only in the
packets' arrival order, so a port loses line rate when the scheduler sends later packets of one
endpoint ahead of an older one of another (24 idle blocks in 32 us with 1024-byte payloads at
weights 3 and 0). And the header room bit also guards two descriptor rings per port that retire
headers only in arrival order, so a packet waiting behind 26 or more newer ones of its class (a
periodic packet due in the next service interval) stops the port's headers until it has been
acknowledged (31 idle blocks in two rounds of one such packet and 40 short ones at 900 MHz).
Release 1.3 repairs all four: the SYNC block waits for the payload in progress; the core reset is
caught in the pipe and AHB domains by synchronizers that it asserts asynchronously and retimed
there, while the bridge's core side stays in reset 11 core cycles longer and answers a request
that reaches it then with an error, so that an AHB transfer gets OKAY exactly when the core made
it; each payload buffer is 32 pages of 8 beats, a payload takes whole pages, and its pages are
freed as soon as it is released, in any order; and a payload is named by its first page from its
pairing on, so the rings are gone and the header room bit follows the header queue alone
(specification, sections Block order, Resets, Payload buffers and Header room). Its patch,
`eco/release_1_3.patch`, goes over release 1.1's and carries the RTL change and the bench cases
that find each fault, and release 1.3 is laid out by the grade's flow at 1.0 ns in 1.0's outline,
pins and straps (`repair/repair.mk`, `make repair-final`, `signoff/txs_repair.toml`). In run
[repair-1](runs/repair-1.rst) the first two faults' cases failed on release 1.1's RTL and passed on
1.3's first RTL. The review of that RTL (design review rows S1 to S4) found that a write could get
ERROR and still be made after a short core reset, and that the caught reset reached many flops
unretimed; run [repair-2](runs/repair-2.rst) mended both and took that RTL to GDS, and its whole
sign-off gave 28 checks passed with the rtl check failed (synthesis had merged the lanes' reset
synchronizers crosswise, which the check's register pairing cannot follow) and every own check
passed. Run [repair-3](runs/repair-3.rst) added the paged payload buffers (case
out_of_order_reclaim) and kept the lanes' synchronizers apart. Run [repair-4](runs/repair-4.rst)
removed the rings (case periodic_short_overtake, which fails on repair-3's RTL and passes now);
its function checks pass at 1.0 ns. Its layout, with each lane's FIFO and gearbox held in a region
above its pins during global placement, reached global routing with no overflow and -49.4 ps of
setup at SS on one endpoint, but with `core_clk` at 441.0 ps of insertion delay and 153.9 ps of
skew there, since the regions leave most of their area empty and pack the rest of the logic
27% longer in wire; it was not routed. The flow now holds the lane cells in fixed blocks above
their pins instead, which gave 15% less wire, +19.5 ps of setup and `core_clk` at 398.7 ps with
119.2 ps of skew at global routing, still over its limits. Its utilization at the floorplan,
56.2%, misses the specification's 53% and stands in `signoff/pending`. **Release 1.3 is not
signed off, and no layout of its present RTL has been routed.**

RTL freeze: release 1.0's RTL is frozen as of commit cf63fd8, unchanged since, and `rtl/` holds it
byte for byte. Release 1.1's RTL and testbench changes are the patch `eco/release_1_1.patch`, which
make applies to a copy in `build/eco/src`, and release 1.3's are `eco/release_1_3.patch`, which
make applies over it in `build/repair/src`. `HOLD_DEPTH` is 4. Synthesis gives 96,624 cells and
25,391 flops by yosys's count (run route-5). The specification's estimate of about 50,000 cells was
corrected at the first synthesis, with `HOLD_DEPTH` at 4, to the 97,000 that the limits now hold.
The core is 293.8 by 183.6 um (53,934 um2, die 56,015 um2, under the 56,100 um2 bound) at 53.3%
utilization at the floorplan. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit and in the run record.

## Targets

Figures are sign-off's, on the routed and extracted databases of route-9 (commit 99d61be), unless
the row says otherwise. route-9's release 1.0 gave the same layout and figures as route-8. Figures
on paths through the SRAMs are estimates, since the macros have typical timing only.

| Target | Specification | Release 1.0 | Release 1.1 (ECO) | Release 1.2, 1 GHz ([route-11](runs/route-11.rst)) | Run |
|---|---|---|---|---|---|
| core_clk setup, SS | 900 MHz, no violation | met, worst +30.5 ps (func) | met, worst +30.5 ps (func) | 1 GHz: met, worst +22.9 ps (func) | [route-9](runs/route-9.rst) |
| pipe_clk and hclk setup, SS | 312.5 and 500 MHz | met; hclk worst +535.3 ps | met; hclk worst +328.1 ps, through the new address decode | met | route-9 |
| Hold, SS, TT and FF, both modes | no violation | met, worst +6.8 ps at FF, +10.1 ps at TT, +13.7 ps at SS | the same | met, worst +8.7 ps at FF, +14.7 ps at TT, +20.0 ps at SS | route-9 |
| Lane pin window, SS and FF | +154/-240 ps at the pins | data from -80.7 to +11.5 ps at SS and -42.5 to +5.3 ps at FF around the falling edge, every lane | the same | -111.9 to -20.9 ps at SS and -57.5 to -8.3 ps at FF, every lane | route-9 |
| Insertion delay and skew, core_clk | 350 ps and 80 ps | 303.4 ps and 68.3 ps at SS over every sink with the SRAM clock pins | the same | 310.9 ps (+7.5 from 1.0) and 70.0 ps at SS, 214.3 ps (-1.2) at FF, within 15 ps | route-9 |
| Insertion delay and skew, pipe_clk | 350 ps and 80 ps | 250.2 ps and 53.1 ps | the same | 255.9 ps (+5.7) and 53.9 ps at SS, 163.8 ps (+5.0) at FF, within 15 ps | route-9 |
| Slew, capacitance, fanout | Liberty and SDC limits | met in both modes at every corner; fanout capped at 64 by the flow | met | met | route-9 |
| SLVT share | at most 28% | 2.6% | 2.6% | 3.0% | route-9 |
| Static IR drop per rail | at most 3% | 1.98% on the worst rail | 1.98% | 2.47% with 5.6 and 2.3 mW SRAMs | route-9 |
| DRC and LVS | a stock block's markers only, LVS clean | met | met | met (after the route repair stage; grade-3 left one M3 corner spacing marker) | route-9 |
| Line rate, bench_cycles_per_block | at most 11.9 | 11.881 on every port, HOLD_DEPTH 4 | 11.881 | 13.2 at 1.0 ns (at most 13.22) | route-9 |
| Cells | 97,000, the estimate corrected at the first synthesis | 96,614 at HOLD_DEPTH 4, before scan; 99,992 placed | 16 added, none moved or removed | 96,679 before scan; 100,884 placed | route-9, [synth-1](runs/synth-1.rst) |
| Die area | at most 56,100 um2 | 56,015 um2 | the same outline | release 1.0's outline | route-9 |
| Utilization | 53% at the floorplan | 53.3% (core 293.8 x 183.6 um) | the same floorplan | release 1.0's floorplan | route-9 |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.2% of branches, no exclusion | 99.1% of lines, 98.2% of branches, no exclusion | 99.1% of lines, 98.2% of branches | route-9 |
| Mutants | 85% of all, 70% in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 (the same survivor) | 28 of 30, 20 of 20 (a second survivor, see Known weaknesses) | route-9 |
| Power | estimate | 88.6 mW at SS, 69.5 of them in the SRAMs' stated figures | 88.6 mW | 98.3 mW at SS, 77.6 of them in the SRAMs' stated figures | route-9 |

Release 1.2's column is from run route-11 (clean clone of 4f7a31e), the grade's sign-off run again
alone on that build; grade-3 and grade-4 gave the same figures to within 0.1 ps. In route-11
release 1.0 gave SIGNOFF PASS again, 28 checks, with the same figures. Sign-off in route-9: release 1.0 SIGNOFF PASS, 28 checks passed (lock included); frozen, antenna,
rebuilt, levels, faults and record do not apply to it or to a recording run. Release 1.1 SIGNOFF
OPEN, 28 checks passed, frozen among them, and equiv open on its `tool:` row; antenna, rebuilt,
levels, faults and record do not apply.

## Open items

- Release 1.1's equivalence check (`txs_eco:equiv:registers`, a `tool:` row in `signoff/pending`).
  After any RTL change, synthesis maps the flat netlist anew, so the CRC terms of the builders and
  three scrambler bits of the gearboxes, all wide XOR trees, have other shapes than in the routed
  netlist. The check's SAT step stops at 50,000 conflicts whatever the patience, and leaves 119
  registers undecided. The miter it leaves is constant 0 as a BDD in about 2 s, which
  `scripts/equiv_bdd` shows in `make signoff` (run [eco-7](runs/eco-7.rst)). That proof rests on
  the command's own miter. The check was tried again on route-9's and route-10's builds with the
  same signoff 1.6d and left the same 119 registers undecided.
- Release 1.0's detailed router needs about 45 GB in its first pass (route-8: 44.9 GB, route-9:
  44.7 GB; the machine has 47), over the 40 GB aim. A heap profile (run [heap-1](runs/heap-1.rst))
  shows each finished route box keeping its own DRC engine until its batch of about 900 boxes ends,
  and the 4.0 million V1 cuts between the M1 and M2 rails are 91% of the V1 shapes the engines
  hold. Release 1.0's grid stays as it is. Release 1.2's grid spaces those cuts 1.08 um apart
  (134,120 cuts). On release 1.0's placement with that grid the router's whole first pass on 14
  threads peaked at 31.0 GB instead of 42.4 GB, with as many violations after it, and the IR drop
  read 2.24% (run grid-1). The grade's whole route on that grid peaked at 33.2 GB, with 0
  violations at its end (run grade-1).
- Release 1.2's M3 corner spacing marker of grade-3, which the detailed router left while reporting
  0 violations, is cleared by the grade's route repair stage (run grade-4). The stage's first
  attempt stops on an untouched pin without access (DRT-1231), and the second, with that pin's net
  added, routes the three nets clean in 16 minutes at 33.2 GB, with the detailed router working
  over the whole die. Inside the whole run route-11 it did the same, the second attempt taking
  21 minutes at 33.7 GB. Its route check keeps only markers seen at two gcell grids. The 68 that one grid
  alone showed around the repaired nets were examined afterwards: each follows the grid, the
  database holds whole wires across the same-net ones, and the kit's deck on clips of the final
  GDS finds nothing there in the rules that sign-off judges (run grade-4). The router's own check
  is therefore not exact at any one grid.
- Release 1.2's `pipe_clk` tree is closed by the grade's own lane tree step (run grade-3), after
  the tree builder had missed twice (runs [grade-1](runs/grade-1.rst) and
  [grade-2](runs/grade-2.rst), +21.2 and +24.4 ps at SS). Trees are judged after global routing
  (`make grade-tree-estimate`), whose figure read 38.9 to 43.0 ps over the routed one at SS in the
  grade's three runs.
- One whole `make signoff` from a clean clone has not yet ended with status 0 (now of all four
  releases by default). In run route-11 (4f7a31e) it built all three and gave release 1.0 SIGNOFF PASS and
  release 1.1 SIGNOFF OPEN on its `tool:` row, but the grade's sign-off, started beside the ECO's
  sign-off and both releases' checks, was killed for memory; it passed when run again alone on the
  same build. Since then the grade's sign-off waits for the whole ECO branch and 1.0's checks and
  views (about 40 minutes more), an order not yet run whole. Run [route-12](runs/route-12.rst)
  (cdf9f59) was stopped in 1.0's detailed routing, on a machine where every stage took about twice
  as long as in route-11, so that a whole run of the three releases would take about eight hours.
- Release 1.3 is not signed off. Its present RTL (payload pages, no descriptor rings) was routed
  in run [repair-5](runs/repair-5.rst) with no violation, but its clock trees miss design review
  row G2: `core_clk` reads 323.5 ps at SS and 236.2 ps at FF, 20.1 and 20.7 ps over release 1.0's,
  with 90.4 ps of skew at SS, and `pipe_clk` 276.5 ps at SS, 26.3 ps over (169.0 ps at FF, within
  15 ps). The flow's tree step for 1.3 moves `core_clk`'s drivers of levels 3 and up halfway
  towards their feed (`grade/core_tree.tcl`), which took the tree from 398.7 to 341.7 ps after
  global routing, and adds three small buffers after the `pipe_clk` port (`grade/pipe_delay.tcl`).
  Both were sized with the grades' offset of about 40 ps from global routing to the routed tree,
  but this layout's trees read only 18 ps less once routed, since the moved drivers and the lane
  blocks left few of the long clock wires whose delay global routing overstates. The flow now also
  spaces the trunk repeaters again for the moved top driver (none are left) and keeps one
  `pipe_clk` buffer. A trial of that from the same placement, not routed, read `core_clk` 326.9 ps
  and `pipe_clk` 261.5 ps at SS after global routing, which the run's offsets put within G2's 15 ps
  at both corners, but the `core_clk` skew stays at about 90 ps, and the earliest branches, near
  the die's centre, still need slowing. The ECO stage's routing of hold cells from its extracted
  session did not finish (2.3 million violations at 45 GB) and the split stage does not take hold
  cells, so the run has no final database. Before the lane blocks, lane 0's FIFO and gearbox were
  placed beside port 0's builder, 80 um north of their pins (run repair-3), and placement regions
  for them lengthened the wire by 27% (run repair-4). Release 1.3's floorplan utilization is
  56.2%, since it keeps release 1.0's outline with a larger netlist; this misses the
  specification's 53% and the floorplan check's 51.5 to 54.5%, and stands in `signoff/pending`
  (`repair_utilization`). Run repair-2 took the RTL before the payload pages to GDS; its whole
  sign-off gave every check but rtl, whose register pairing could not follow the lanes' reset
  synchronizers that synthesis had merged crosswise (they are now kept per lane, and rtl passed
  on repair-3's placed database), and every own check passed.
  Its frozen comparison reads release 1.0's floorplan database rather than its final one (see
  Release 1.3 below). Design review rows S2 and S3 (a caught reset read unretimed by many flops)
  are closed by the RTL's structure alone, since a zero-delay simulation cannot show them.
  The grade's synthesis is flat like 1.0's. Keeping the builders and gearboxes as modules through
  mapping would leave them byte-identical after a one-bit change elsewhere, for 4.4% more cells (run
  [synth-2](runs/synth-2.rst)), which a later ECO's equivalence check may need.
- `flow/eco.tcl`'s second step (inserting cells and routing them) has never run to its end on this
  machine. It routes the whole die with the first route's memory, and it starts from the extracted
  session, whose untouched nets have lost their patches. Neither route-8 nor release 1.1 needed a
  repair. On the grade it was needed for one net over its slew limit at FF, and it stopped with a
  connectivity error and a segmentation fault (run grade-1). The grade therefore repairs such
  loads in a stage of its own (`make grade-split`, `grade/eco_split.tcl`), which buffers them on
  the database read fresh and routes them in windows. Release 1.0's ECO stage is unchanged. Release 1.1's own change is routed by `flow/eco_route.tcl`, which routes only the touched
  nets in windows of the routed database (runs [eco-5](runs/eco-5.rst), [eco-6](runs/eco-6.rst)),
  with `flow/eco_route_check.tcl` checking their spacing in the whole database afterwards, since
  the router does not see corner spacing against the nets it holds fixed (run eco-7). The windowed
  router leaves a net with a non-default rule unrouted (the script stops), and applies no clock
  layers.

Known weaknesses. One mutant survives the bench, the reset term of port 0's hold-queue head
pointer (`txs_hold_queue.sv:304`). `formal/hold_queue_equiv.py` proves it equal to the original at
every output of the hold queue (ABC's PDR at HOLD_DEPTH 4 and 6, about 80 s; `formal/README.md`
gives its assumptions: both copies from the same state, and the clock gates as their model), so no
bench can catch it. It still counts as a survivor in the mutants check. The bench cannot read
`HOLD_DEPTH`, so the slow-acknowledgement run infers it from the headers in flight. The schedule
time never passes its 16-bit wrap in the bench (the deadline_queue case wraps only a deadline sum),
and round robin is tried with two endpoints per port. Release 1.1's case for an unlisted transfer
around the core reset's release finds the release cycle from the pins and assumes that every
release lands at the same phase against both clocks; at another core period two releases could
differ by a cycle, and the case would then fail without saying why (run bench-1). The grade's
mutant run at 1.0 ns (`txs_1ghz`) leaves a second survivor, bit 5 of `command_progress_q` in
`txs_ep_state` inverted, which the bench catches at 1.111 ns. The check inverts the flop's output
for its own hold path too, so the bit flips on every core cycle until stage 3 takes it, and the
write is right or wrong by the slot phase at which the command arrives. At exactly 1.0 ns hclk is
two core periods and the bench releases the core reset at a fixed offset from an hclk edge, so
every register command arrives in the phase that hides it; at 0.999 and 1.001 ns the hclk reset
case catches it (run [mutant-1](runs/mutant-1.rst)). The locked bench is not changed for it. Release 1.3's bench runs took 87 s together at 1.0 ns
(sign-off's note, run repair-4, beside the layout; 55 s alone in run repair-3), over the 40 s aimed
at, mostly in the three long cases that find the payload buffer's and the header room's faults
(out_of_order_reclaim, page_link_under_release, periodic_short_overtake). A DMA engine that
sets `dma_wr_last` on a wrong beat is not detected in release 1.3: its payloads take the wrong
pages (design review row P1).

## Testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/txs.toml --only lock,design,bench,coverage,mutants`, release 1.1's
`signoff run signoff/txs_eco.toml --only lock,design,bench` on the patched copy (`make eco-bench`)
the 1 GHz grade's `signoff run signoff/txs_1ghz.toml --only lock,design,bench`, the same
patched bench at 1.0 ns (`make grade-bench`), and release 1.3's `signoff run
signoff/txs_repair.toml --only lock,design,bench` at 1.0 ns (`make repair-bench`), beside the flows of release 1.0 and of the grade
through global placement (`make gp`, `make grade-gp`), each then with the floorplan and scan check
(`make check-floorplan`, `make grade-check-floorplan`) and `signoff run --early` on its globally
placed database (`make early`, `make grade-early`) side by side, all with `PLACED=gp`. The flow stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply. From a clean clone with an empty home,
`.ci/run` passed in 14.7 minutes at 2078e03, beside the grade's trial placement, and in 20.4
minutes at 7d043f3 with nothing else running; in the second, synthesis took 4.2 minutes against
2.2 in route-9 and global placement 7.5 against 5.4, beside the benches and mutants. At 17522a0 it
passed in 14.6 minutes beside release 1.0's and the grade's flows, both then in synthesis and
placement on 8 threads each, and at e1735d1 in 15.3 minutes (918 s) beside three clock tree
trials. With the grade's flow added it passed at bf705a0 in 18.3 minutes (1,097 s), beside a
routing repair trial of the grade on 8 threads. At 4504445, with release 1.3's bench added, it
passed in 30.9 minutes (6 passed) with nothing beside it, on the machine of run route-12, where
every flow stage takes about twice as long as before, at 96e1cd9 in 27.5 minutes (1,648 s, 6
passed) from a clean clone with an empty home and nothing beside it, and at d19d16d in 30.2
minutes (1,814 s, 6 passed) the same way, beside a clock tree trial on 8 threads. Synthesis,
floorplan and global placement take most of it, with the early sign-off after them, and the
benches, coverage and mutants run beside the flow. Stages are redone when the content of their
inputs changes.

`make signoff`, outside CI, builds release 1.0 from its sources to GDS (`make final`: clock tree,
lane stage and port buffers, global routing with repair from its parasitics, detailed routing,
fill, the ECO stage, final report and GDS), then runs the whole `signoff run signoff/txs.toml` in
both modes at every corner, with the own checks below on the routed database and `make views`
beside it. Beside these it builds release 1.1 (`make eco-synth eco-layout`, see Release 1.1's ECO
below), runs the whole `signoff run signoff/txs_eco.toml`, `scripts/equiv_bdd` on its equivalence
check, and the own checks and views on the ECO's database (`make eco-checks eco-views`).
It also builds release 1.2 (`make grade-grt`, `grade-route` with its route repair stage,
`grade-final`, `grade-signoff` with `grade-checks`, then `grade-views`). Both flows run to global
routing side by side, release 1.0's detailed routing runs alone, the grade's beside 1.0's last
stages, 1.0's and the ECO's sign-offs with their checks and views side by side, and the grade's
sign-off and views last, once 1.0's sign-off, checks and views and the whole ECO branch have
ended. Release 1.3 goes to global routing beside the other flows, and takes its routing
(`repair-final`), sign-off with its checks (`repair-signoff`) and views (`repair-views`) alone
after everything else has ended, which adds about its own flow's time to the run (not yet run
whole). `RELEASES="1.0 1.2"` (say) builds fewer; the default is all four, and release 1.0 is
always built, since the ECO starts from its routed database and the grade's and 1.3's frozen
checks read its databases. `make signoff
RECORD=--record` also renews `runs/signoff.csv`. From a clean clone of 99d61be it took 2 hours 7
minutes for releases 1.0 and 1.1 on 15 cores (run route-9). From a clean clone of 4f7a31e, with all
three releases, it ran 4 hours 1 minute and ended with status 1 (run [route-11](runs/route-11.rst)):
the grade's sign-off, then held back only until 1.0's had ended, started beside the ECO's sign-off
and was killed for memory. The order above, which waits for the ECO branch too, adds about 40
minutes and has not yet been run whole. Detailed routing runs on 14 threads with
nothing beside it, since release 1.0's needs about 45 GB of the machine's 47 (runs route-8,
heap-1 and mem-1); the grade's needs 33.4 GB (run grade-3).

The ECO stage (`flow/eco.tcl`) extracts the routed database and reads the functional constraints
after the extraction, with the port delays counted from the register that sign-off chooses at FF
(run eco-3: the same worst setup and hold slack as sign-off on route-5's database). It swaps the
driver of a net over a slew or capacitance limit to a faster threshold voltage of the same outline
and pins, which needs no new routing. It then writes `5_4_eco.odb`, which stands in for
`5_route.odb`, from a fresh copy of the routed database with the swaps made again by name, since the
extraction removes the wires' patches from the session's own database (run route-7). Only what the swaps leave, or setup within 5 ps or hold within 2 ps, is repaired by
insertion and routed again. That routing works through the whole die in its first pass whatever
the number of nets, with the first route's memory (runs eco-2, eco-3), and does not fit on this
machine, so make then goes on with the database with the swaps alone and the log says so. This
second step has never run to its end.

Release 1.1's ECO (`eco/eco.mk`) leaves 1.0's sources, scripts and build as they are. `make
eco-sources` copies `rtl/` and `tb/` to `build/eco/src` and applies `eco/release_1_1.patch`, and
`make eco-synth` synthesizes the patched RTL with 1.0's settings in `build/eco/synth`; that netlist
is what equivalence compares with. `make eco-layout` works on a copy of 1.0's `6_final.odb` in the
flow variant `eco`: `eco/release_1_1.tcl` adds the 16 cells, found and connected by name, in filler
sites next to the logic they join, with no other cell moved; `flow/eco_route.tcl` routes the 31
nets whose pins changed in windows of the database, `flow/eco_route_check.tcl` checks them in the
whole database and hands any marker back as an obstruction for another round; then 1.0's ECO stage
(`flow/eco.tcl`), finishing and GDS. `signoff/txs_eco.toml` names the patched design and bench,
includes the same limits, freezes ports, pins, pin order, outline, placement and clock tree against
1.0's final database, and holds the ECO's own goals (cells added, removed, moved and resized, nets
routed again), set from the change script's count before its first sign-off run.

Release 1.3 (`repair/repair.mk`) runs the grade's targets with its own build folder
(`build/repair`), design file (`repair/design.json`), patches (`eco/release_1_1.patch`, then
`eco/release_1_3.patch`) and sign-off configuration (`signoff/txs_repair.toml`, the grade's
limits), so `make repair-NAME` is `make grade-NAME` for release 1.3: `repair-bench`,
`repair-final`, `repair-checks`, `repair-views` and the stages between. `make repair-signoff` is
the grade's sign-off step, except that its frozen comparison reads release 1.0's floorplan
database (`2_floorplan.odb`), where 1.0's FIRM pins and M8/M9 mesh are made; its later stages
route on M1 to M7 only, and its floorplan and globally placed databases hold the same 731 pin
boxes and 122 M8/M9 shapes. Routing 1.0 for its final database takes the machine's memory alone
for about two hours on a slow machine, so `make repair-signoff` builds 1.0 only to its floorplan.
Release 1.3's flow also splits each `core_clk` driver of the two levels above the taps whose loads
span more than 120 um, after release 1.0's tree step (`grade/core_tree.tcl`, with
`GRADE_CORE_SPLIT_UM=120` from `repair/repair.mk`), then moves the drivers of levels 3 and up
halfway towards their feed and spaces the trunk repeaters again, and delays `pipe_clk`'s root by the buffers in `GRADE_PIPE_DELAY`
(`grade/pipe_delay.tcl`); release 1.2's flow leaves these off (runs [repair-2](runs/repair-2.rst)
and [repair-5](runs/repair-5.rst)). It also puts each lane's FIFO and gearbox cells in a block above
the lane's pins and holds them there during global placement (`grade/lane_blocks.tcl`, with
`GRADE_LANE_BLOCK="20 0.7"`, run [repair-4](runs/repair-4.rst)); `grade/lane_regions.tcl`
(`GRADE_LANE_BAND`), which did the same with placement regions, stays in the tree unused; it runs
with `GRADE_LANE_BAND="20 60"` as at commit 3860854 (runs repair-3 and repair-4).

Other targets: `make bench` (the bench alone through sign-off), `make model` (the Murphi models,
outside CI, with Debian's rumur), the flow's stages `make synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `eco` and `final`, `make views` for the hand-off views, `make -k checks` for the
project's own checks below, `formal/hold_queue_equiv.py` for the proof on the surviving mutant, and
`scripts/timing_agreement.py`, which compares the flow's timing of a routed database with a sign-off
run over the worst 100 setup and hold endpoints in each mode at SS and FF (run hold-1).

The testbench (`tb/`) checks every lane's block stream against the reference model in
`tb/txs_ref_model.sv`: it descrambles and decodes each block, checks CRC-16, CRC-5 and CRC-32,
per-endpoint order, sequence numbers and replay, and drains everything at the end. Its eleven runs
take about 20 seconds together, and cover 99.1% of the RTL's lines and 98.2% of its branches with
no exclusion, catching 29 of 30 mutants and 20 of 20 in control logic (run route-9). Release 1.1's
patched bench adds an AHB response monitor to every run and a twelfth run, `+test=unlisted`, which
sweeps every word of the map with reads and writes, IDLE and BUSY at both ends of every gap,
back-to-back and uncancelled transfers around an ERROR, and unlisted transfers around each reset.
On the patched RTL it gives the same coverage and mutant figures (run route-9), and its unlisted
and registers runs fail on 1.0's RTL. Release 1.3's patch adds a short retraining in a data packet
to the link run, and short core resets across an AHB read, across an AHB write and between
`pipe_clk` edges to the core reset run. Both runs fail on release 1.1's RTL (run
[repair-1](runs/repair-1.rst)), the write case also on 1.3's first RTL, and all pass on 1.3's.
It also adds out_of_order_reclaim and page_link_under_release to the schedule and format runs (run
[repair-3](runs/repair-3.rst)) and periodic_short_overtake to the schedule run (run
[repair-4](runs/repair-4.rst)), each failing on the RTL before its repair. On release 1.3's
present RTL the bench covers 99.2% of lines and 98.5% of branches and catches 28 of 30 mutants and
20 of 20 in control logic at 1.0 ns (run repair-4).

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
| `scripts/equiv_bdd` | The miter of the compare points that release 1.1's equivalence check leaves undecided, ORed and collapsed to a BDD, must be constant 0; it stands in for the check's pending row | the check's folder in `make signoff` |

Any database can be given on the command line (`SCAN_ODB`, `VT_SHARE_ODB`, `CLOCK_TREE_ODB`,
`LANE_WINDOW_ODB`, `ELECTRICAL_ODB`, `UTILIZATION_ODB`, and `XCHECK_DESIGN` with `XCHECK_NETLIST`).
`make grade-checks` runs them all on release 1.2's final database at 1.0 ns, with the clock tree
report also at FF and each tree's insertion delay held within 15 ps of release 1.0's
(`CLOCK_TREE_REFERENCE`). `make grade-tree-estimate` runs the clock tree report and
`scripts/lane_tree_report.tcl` (each lane's leaves and stages) after global routing; it is a
report to judge a tree before routing, not a check.
`make eco-checks` runs them all on release 1.1's final database, with xcheck on the patched RTL and
its synthesized netlist and the scan chains of 1.0, which the ECO leaves as they are. The electrical report was seen to fail on route-4's routed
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

| Release | Design | Sign-off |
|---|---|---|
| 1.0 | RTL, constraints and flow of commit c2552c0; at 99d61be only comments and options with 1.0's defaults changed, and route-9 rebuilt the same netlist and DEF | route-8: `make signoff` SIGNOFF PASS, `signoff run --release` SIGNOFF PASS (29 checks); route-9 rebuilt it with the same layout and figures, SIGNOFF PASS |
| 1.1 | 1.0 with the ECO of commit 99d61be (`eco/`) | route-9: SIGNOFF OPEN, equivalence pending as a fault of the command (see Open items); not signed off |
| 1.2 | 1 GHz speed grade of 1.1's function (`grade/`), built at 4f7a31e in route-11 | route-11: the make's grade sign-off killed for memory; run again alone on the same build SIGNOFF PASS (29 checks), `signoff run --release` SIGNOFF PASS (30 checks); every own check and view check passed; signed off |
| 1.3 | 1.2 with the four faults repaired (`eco/release_1_3.patch` over 1.1's, laid out by the grade's flow in `build/repair` with `grade/core_tree.tcl`, `grade/pipe_delay.tcl` and `grade/lane_blocks.tcl`) | repair-5: bench, coverage and mutants PASS at 1.0 ns; routed with no violation, but the clock trees miss design review row G2 (`core_clk` +20.1 ps at SS with 90.4 ps of skew, `pipe_clk` +26.3 ps); utilization 56.2% listed in `signoff/pending`; not signed off. repair-2's layout of the RTL before the payload pages and rings passed every sign-off check but rtl, and every own check |

A release is named by its commit; the repository holds no tags. The hand-off views (GDS, LEF,
Liberty abstracts of both modes at SS, TT and FF, the scan-inserted netlist, SPEF at each corner,
SDC for `func` and `shift`, and the per-lane pin window report) are built and checked by `make
views` for 1.0, `make eco-views` for 1.1 and `make grade-views` for 1.2, and are not committed. The integration notes, with
what release 1.1 changes for the integrator, are in [Integration notes](doc/integration.rst).
