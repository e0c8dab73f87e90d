# Hold queue against its reset mutant, at the top's HOLD_DEPTH and the module default

[tasks]
depth4 single_clock
depth6 single_clock
multiclock

[options]
mode prove
timeout 600
multiclock: multiclock on

[engines]
abc pdr

[script]
depth4: read_slang --top hold_queue_miter -G HOLD_DEPTH=4 txs_pkg.sv ICGx2_ASAP7_75t_R.sv txs_clock_gate.sv txs_hold_queue.sv txs_hold_queue_mutant.sv hold_queue_miter.sv
depth6: read_slang --top hold_queue_miter -G HOLD_DEPTH=6 txs_pkg.sv ICGx2_ASAP7_75t_R.sv txs_clock_gate.sv txs_hold_queue.sv txs_hold_queue_mutant.sv hold_queue_miter.sv
multiclock: read_slang --top hold_queue_miter -G HOLD_DEPTH=4 -D MULTICLOCK txs_pkg.sv ICGx2_ASAP7_75t_R.sv txs_clock_gate.sv txs_hold_queue.sv txs_hold_queue_mutant.sv hold_queue_miter.sv
prep -top hold_queue_miter

# Entry clock gates as enables
# The single-clock tasks turn each gate's latch and AND into an enable on clk, so that a step is
# one clk cycle. We stop if a latch or a flop off clk is left, since the model would then be wrong.
single_clock: flatten
single_clock: formalff -declockgate
single_clock: opt_clean
single_clock: select -assert-none t:$dlatch t:$adlatch t:$dlatchsr
single_clock: select -assert-none t:$*ff* w:clk %co1:+[CLK] %d

[files]
../rtl/txs_pkg.sv
../rtl/txs_clock_gate.sv
../rtl/txs_hold_queue.sv
../sim/models/ICGx2_ASAP7_75t_R.sv
hold_queue_miter.sv
txs_hold_queue_mutant.sv $HOLD_QUEUE_MUTANT
