=====================================================================
mutant-1: the grade's second surviving mutant, at 05121c7
=====================================================================

The 1 GHz grade's mutants check leaves a second survivor that release 1.0's check catches:
``u_ep_state.command_progress_q[5] inverted (Yosys's $dff, pin Q, bit 5 of 64)``, at
``txs_ep_state.sv:108``. We looked for the cause in a clone of 05121c7 outside the repository, with
signoff 1.6d and Verilator 5.046 on two threads. The bench is locked and was not changed.

Cause
=====

The check mutates the design as Yosys reads it. There ``command_progress_q`` is a plain flop whose
D input is a hold mux (``ep_cmd_valid ? ep_cmd_progress : command_progress_q``), and the mutant
inverts bit 5 of its Q for every reader, the hold mux included. After a load the bit therefore
flips on every core edge, and stage 3 of the endpoint pipeline gets the true or the inverted bit
depending on how many core edges lie between the load and the edge where stage 3 takes it. A
command waits for the next read slot, and an enqueue that wins a slot adds two cycles, so only the
slot phase (``read_slot_q``) at the load decides. A command loaded in one phase reaches stage 3
after 4 or 6 cycles and is written correctly. One loaded in the other phase takes 3 or 9 cycles and
writes bit 5 inverted, and the endpoint's data sequence then reads back 2 too high.

At 1.111 ns, hclk (2.0 ns) and ``core_clk`` line up only every 10 ns, so register commands arrive
in both phases. At exactly 1.0 ns, hclk is two core periods, every request toggle from the hclk
side is first sampled on a core edge of the same parity, and the bench releases the core reset at a
fixed offset from an hclk edge. Every command then lands in the phase that hides the mutant. No
case is skipped. The mutant is observable in principle, since the three clocks are asynchronous in
a chip, and the only output that it reaches is the read data of EP_PROGRESS_LO after an endpoint
read command (read from the RTL, not run).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/txs_1ghz.toml -j 2 --only mutants`` (644 s)
     - survivors 4 (the known hold-queue one) and 6, this mutant
   * - ``signoff run signoff/txs.toml -j 2 --only mutants`` (562 s)
     - the same mutant drawn as number 6, caught by ``+test=reset +domain=hclk``
   * - the grade's mutated bench, ``+signoff_mutant=6``, at 1.111 ns
     - 9 of 12 runs fail (registers, link, slow_ack and unlisted pass)
   * - the same at 1.0 ns
     - all 12 runs pass
   * - the same at 0.999, 1.001 and 1.005 ns
     - ``reset,domain=hclk`` fails with 8 endpoint errors each time, and ``registers`` also at
       1.005 ns; without the mutant both pass at all three periods

Each bench run used ``+verilator+seed+1 +verilator+rand+reset+1 +test=... +period_ns=P``, as the
check does. The release's catching run reports::

    [7116.770 ns] ERROR: endpoint 0 progress 000001c000070098, expected 000001c000070078

A copy of ``txs_ep_state.sv`` that models the mutant as the check builds it and prints each
endpoint write gave, for the hclk reset case, 15 writes loaded with ``read_slot_q`` at 0 and 4
cycles to stage 3 at 1.0 ns (no error), and 15 loaded at 1 with 3 cycles at 1.111 ns (16 errors,
at the same times as the check's netlist). A copy that inverts bit 5 only where stage 3 reads the
register is another mutant, and ``+test=registers`` catches it at both periods.

Not checked
===========

The fixed phase at 1.0 ns was read from the bench's clock and reset code and agrees with the
traces, but the phase was not printed at every reset of every run. Release 1.1's configuration was
not run, and no other draw of mutants was tried. The survivor stays listed under the README's known
weaknesses.
