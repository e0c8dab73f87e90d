# Formal checks

## Hold-queue head reset mutant

The one mutant that survives the bench, `'!rst_n' stuck at 0` in the logic of the hold queue's
`head` pointer (`rtl/txs_hold_queue.sv:304`), is proved invisible at the outputs of
`txs_hold_queue`:

    formal/hold_queue_equiv.py

It prints PASS or FAIL and exits 0 or 1. It takes about 80 s on two cores (depth4 30 s and depth6
80 s, run side by side).

The script writes the mutant from the RTL in the checkout into a work folder (a new temporary
folder, or `--work DIR`). In the mutant the module is renamed `txs_hold_queue_mutant`, and the
register's normal update is added where only `!rst_n` would have reset it. Then
`hold_queue_miter.sby` runs ABC's PDR on `hold_queue_miter.sv`, which drives both copies from the
same inputs and asserts every output equal on every cycle. PDR gives a full proof or a
counterexample. A timeout (600 s), an error or a missing status is a FAIL.

Tasks:

- `depth4`, `depth6`: HOLD_DEPTH of the top and the module default, one step per `clk` cycle
- `multiclock`: depth 4 with the clock gates as the latch and AND of
  `sim/models/ICGx2_ASAP7_75t_R.sv` and a free clock, about 105 s, to be run with
  `--task multiclock` after a change to the clock gate or its model

What the proof assumes:

- Both copies start from the same state, any state, including the entries and the flops that have
  no reset. Nothing else is assumed about the inputs. `rst_n` is free, so the proof holds for a
  reset of one edge or many, at power-up or in the middle of traffic, in functional mode and with
  `scan_mode` driving it from the pin.
- The entry clock gates behave as the simulation model. The single-clock tasks turn them into
  enables with `formalff -declockgate` and stop if a latch or a flop off `clk` is left.

Since the rest of `txs` is the same in both designs and meets the hold queue only at its ports,
equal outputs for every input sequence mean equal top ports as well. We did not need the two-edge
reset that `txs_reset_sync` gives in functional mode.

The proof does not cover four-valued simulation, where the original and the mutant are both X
before the first reset, nor the scan chains, which synthesis adds later.

## Other registers of the block

`--register NAME` makes the same mutant of another register reset at line 304. With depth 4:

| Register | Result |
|---|---|
| head, tail, oldest, unacked, oldest_seq | PASS, equal at every output |
| next_seq | FAIL, `alloc_seq` differs the cycle after a reset edge out of REPLAY_WAIT |
| occupied | FAIL, `release_class` differs after a stale entry retires in DOWN |

The counterexample is printed as a table of inputs per cycle, with the trace in the work folder.
It may start from a state the design never reaches, since the start state is free, so look at the
first row before calling a FAIL visible at the ports.
At depth 6 yosys-witness cannot yet write the trace (an unmapped initial-value input), so a failing
depth6 task reports FAIL with its log instead.
