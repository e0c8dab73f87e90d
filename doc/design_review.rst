=================
txs design review
=================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Rows R1 to R11 are the faults found then.
Rows N1 to N6 are cases found later by reading the plan, and were fixed the
same way. Rows E1 and E2 are the changes of release 1.1 to the register port,
whose hazards are reviewed in the section Release 1.1 register port. Rows G1
to G5 are the findings of the review of the 1 GHz speed grade's plan (release
1.2), made before its testbench is frozen and its layout begins. Rows S1 to
S4 are the findings of the review of release 1.3's change, in the section
Release 1.3 reset crossings, and rows P1, P2 and H1 to H6 those of its payload
pages and header room, in the sections that follow it. Each row gives the
failing case, its severity, the fix now in the specification or the
interface document, and the test or run that covers it.

The column "Covered by" names the testbench runs by their plusargs, the cases
inside them (each announced in the run's log as ``case`` and its name), the
Murphi models (``make model``) and our own scripts. All eleven testbench runs
of release 1.0 pass, and both models run without error. A row is closed once everything that
covers it passes, and open otherwise, with the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With one ``ready`` per west interface, port 2's far end withholds
       credits and its header queue fills. The next port-2 request then holds
       ``pe_req_ready`` low, ports 0, 1 and 3 get no headers and their links
       go to recovery. The DMA side stalls the same way, and the two
       interfaces can deadlock on each other.
     - high
     - Room bits per queue and payload buffer, ``ready`` low only in reset
       (and one cycle in eight for DMA, see N1), disabled ports drain and
       count. Specification, section Queues and room.
     - ``+test=review``, cases r1_credit_starve and r1_cross_deadlock (run
       together)
     - closed
   * - R2
     - Header 4 is allocated and on its way when a bad acknowledgement for 3
       arrives, so 4 is sent twice or out of order after the retry. With 3, 4
       and 5 held and the acknowledgements of 3 and 4 lost, a timeout replays
       3 while the far end acknowledges 4, which strict in-order checking
       rejects forever.
     - high
     - Allocation at the pending slot, which a bad acknowledgement empties.
       Replay from the oldest held header. Cumulative acknowledgements in the
       held window, duplicates ignored, others counted. Specification,
       section Hold queue and replay.
     - ``make model`` (message model), ``+test=review``, cases
       r2_bad_ack_in_flight and r2_lost_acks (the latter also in
       ``+test=link``)
     - closed
   * - R3
     - The endpoint-state SRAMs have one port, so a stage-1 read and a stage-3
       write cannot share a cycle, and two operations on one endpoint two
       cycles apart lose an update (a deadline not advanced, a periodic
       endpoint served twice).
     - high
     - Alternating read and write slots, one operation every second cycle, and
       a bypass into stage 2 from stage 3 and the pending write.
       Specification, section Endpoint state.
     - ``make model`` (pipeline model), ``+test=review`` and
       ``+test=schedule``, case r3_endpoint_back_to_back
     - closed
   * - R4
     - At a 400 ns round trip an entry lives about 470 ns, against 475 ns of
       64-byte packets held at depth 6. Depths 4 and 5 fall to 17.7 and 14.1
       cycles per block, so choosing the depth by cell count could miss line
       rate.
     - high
     - A nominal 200 ns round trip, the builder keeping two blocks in the FIFO,
       and a table of the longest round trip each depth sustains.
       Specification, section Depth against round trip.
     - ``+test=workload`` (``FIGURE cycles_per_block``) and
       ``+test=slow_ack``
     - closed: both runs pass at HOLD_DEPTH 4, the workload at 11.881 cycles
       per block on every port
   * - R5
     - An ASAP7 ICG passes the clock whenever its test enable is high, so with
       ``scan_en`` on all gates the forwarded clocks toggle at 100 MHz in
       shift.
     - high
     - Lane gates with their test enable tied low and ``lane_enable &
       ~scan_mode`` on their enable. No forwarded clock in the shift
       constraints. Specification, section Modes.
     - ``scripts/scan_shift_sim``, which asserts that each ``pipeN_tx_clk``
       stays low in shift
     - closed: passed on the placed database of run place-7, all 16 chains
       with no wrong bit and no forwarded-clock edge in shift
   * - R6
     - A DMA beat waits in its column register behind a builder read, and the
       next beat, already accepted, has nowhere to go. ``dma_wr_ready`` would
       have to fall in the same cycle across 200 um, which cannot close.
     - medium
     - A two-entry write buffer beside each payload SRAM, read first unless the
       buffer is full, and a builder that reads one beat ahead.
       Specification, section Write buffer and SRAM arbitration.
     - ``+test=review``, case r6_write_read_collision (run together with
       n1_dma_burst_one_sram)
     - closed
   * - R7
     - A data packet header takes sequence number 5 while a 65-block payload
       is still being sent. A transaction packet then takes 6 and is inserted
       first, and the far end sees a sequence error.
     - medium
     - Sequence numbers allocated at the single pending slot, in transmit
       order. A data packet header enters the slot only after the last beat
       of the payload before it has been read. Specification, sections Header
       path and Builder.
     - ``+test=review`` and ``+test=format``, case
       r7_insert_in_long_payload (also checks the six-cycle header path)
     - closed
   * - R8
     - An RVT ``core_clk`` tree of this size comes to about 365 ps, over the
       350 ps insertion limit.
     - high
     - Faster clock cells than RVT, wires estimated on M5. The tree
       builder's LVT tree missed, so ``core_clk``'s tree is now built by our
       own script in SLVT with the same number of stages to every register.
       ``pipe_clk`` keeps the tree builder's LVT tree. Specification, section
       Clock trees.
     - ``scripts/clock_tree_report.tcl`` after the tree and after routing,
       sign-off timing
     - closed: our own tree has 307.0 ps of insertion delay and 78.4 ps of
       skew on ``core_clk`` after routing, SRAM clock pins included, and
       ``pipe_clk`` 248.6 and 50.8 ps (run route-4). The tree builder's LVT
       tree of route-1 had 532 and 165 ps, because it balanced the ungated
       registers against about 440 gated branches with delay buffers
   * - R9
     - An SRAM clock pin joined to a leaf 65 um away after tree synthesis
       arrives about 55 ps late with about 84 ps of slew, over the 60 ps
       limit.
     - medium
     - Each SRAM clock pin hangs on the ungated branch of its capture
       registers through as many buffers as those registers have stages, the
       last beside the pin, and macro pins are counted in the skew script.
       Specification, section Clock trees.
     - ``scripts/clock_tree_report.tcl``, sign-off timing (clock slew)
     - closed: the SRAM pins are within the 78.4 ps skew of the routed tree,
       and no clock pin is among sign-off's slew misses (run route-4)
   * - R10
     - The lane window at the pins is +154/-240 ps around the forwarded clock's
       falling edge, not 250 ps either way, and the launch flop already lags
       the clock gate by about 93 ps at SS.
     - medium
     - Data aimed at the middle of the window with a matched delay on the
       forwarded clock, and each lane's launch flops, gate and delay in one
       cluster on one leaf. Specification, section Lane timing.
     - ``scripts/lane_window.tcl`` at SS and FF, sign-off timing (output
       setup and hold per lane)
     - closed: each lane's gate joins its launch flops' leaf and takes a
       delay chain of 3 or 4 cells before global routing
       (``flow/lane_clock.tcl``). In the whole run route-4 the lane window
       report passes at SS (data from -82.7 to +11.3 ps) and FF (-42.2 to
       +6.4 ps), and sign-off's output setup and hold pass in both modes at
       every corner
   * - R11
     - The keep-out leaves column 3 about 84% full after scan and the clock
       tree, while a 14 um band along the north edge holds almost nothing.
       The west strip and four columns add up to 249.8 um against a 249 um
       core, and the macro area is 11,958 um2 by the LEFs, not 11,730.
     - medium
     - Macros flush with the north edge, ``rx_`` registers at the channel
       mouths and ``ahb_`` registers in the west strip, and the outline
       recomputed from the LEF areas and the first synthesis. Specification,
       section Floorplan.
     - ``flow/check_floorplan.tcl`` (``make check-floorplan``), which
       measures the placed density of each column (run density-1)
     - closed: 48.6, 44.0, 39.7 and 37.0% in columns 0 to 3 on route-4's
       placed database, the check seen to fail on a crowded copy
   * - N1
     - A DMA burst into one payload SRAM while its builder reads it. Since
       ``ready`` never drops, write priority starves the reads and read
       priority overflows the two-entry write buffer.
     - high
     - ``dma_wr_ready`` low one cycle in eight, so a read waits at most 8
       cycles and each SRAM is at most 0.96 busy. Specification, section Write
       buffer and SRAM arbitration.
     - ``+test=review``, case n1_dma_burst_one_sram
     - closed
   * - N2
     - A port disabled in the middle of a packet and enabled again. Its
       leftover beats or header pair with the partner of a new packet, because
       pairing is by arrival order only.
     - high
     - The port is flushed on disable and a payload in progress ends with an
       aborted END block. Before an enable, and after a core reset, both
       engines must abandon all partly delivered packets for the port.
       Interface document, sections Disabled ports and Enabling a port.
     - ``+test=review``, case n2_disable_mid_packet
     - closed
   * - N3
     - Room bits that count only the entries in a queue. An engine that makes
       its 4 extra transfers while a request is still in the input register
       overflows the queue by one.
     - high
     - The room rule counts all transfers in the input stages, including the
       one accepted at the edge. Interface document, section Room bits.
     - ``+test=review``, case n3_room_extra_transfers
     - closed
   * - N4
     - A whole window of headers is lost. No acknowledgement ever comes back,
       and the port hangs with its hold queue full, or replays numbers the far
       end may already have.
     - high
     - A timeout raises ``link_recover_req``, the link is retrained, a SYNC
       block is sent, and the first acknowledgement after it is taken as the
       last number the far end received. The replay starts from there.
       Specification, sections Timeout and Port link states.
     - ``make model`` (message model), ``+test=review`` and ``+test=link``,
       case n4_lost_window
     - closed
   * - N5
     - The replay does not say what happens to the payload in progress when a
       bad acknowledgement arrives, nor what follows a replayed data packet
       header, so a replayed header could go out without its payload or its
       beats be freed first.
     - high
     - The payload in progress ends normally, then RETRY. Each replayed data
       packet header is followed by its whole payload again, read from the
       SRAM, and beats are freed only on acknowledgement. Specification,
       section Replay.
     - ``make model`` (message model), ``+test=review``, case
       n5_bad_ack_mid_payload
     - closed
   * - N6
     - A core reset while the far end stays connected. The block restarts its
       scrambler and sequence numbers while the far end keeps its own, so
       everything sent afterwards is discarded.
     - high
     - A core reset clears all enables. Enabling a port retrains the link,
       and the port restarts its scrambler, sequence numbers and credits in
       step with the far end. Specification, section Port link states.
     - ``+test=review`` and ``+test=reset +domain=core``, case
       n6_core_reset_connected
     - closed
   * - E1
     - In release 1.0 a word transfer to an address that the register map does
       not list (0x01C, 0x070 to 0x07C, 0x098 to 0x0FC, 0x140 to 0xFFC) gets
       OKAY, a read returning 0 and a write being ignored, so a stray access
       by software is not reported on the bus.
     - low
     - From release 1.1 such a transfer gets the two-cycle ERROR and has no
       effect. ``address_listed``, a decode of ``haddr[11:2]`` in the bridge,
       is ANDed into the size check at the address phase, for a transfer
       taken at once and for one kept during the ``hclk`` reset. Nothing new
       crosses into the core and no register is added. Interface document,
       sections Listed addresses and AHB behaviour.
     - ``+test=unlisted`` and ``+test=registers`` of release 1.1, release
       1.1's sign-off (equivalence and timing), hazards U1 to U10 below
     - closed for the function: ``+test=unlisted`` and every other run pass on the patched
       RTL and on the ECO's netlist (run route-9). Release 1.1's equivalence check is
       open, see the README
   * - E2
     - With one ID value for both releases, software cannot tell whether an
       unlisted address gets OKAY (1.0) or ERROR (1.1).
     - low
     - ID reads 0x7458_0101 from release 1.1. Interface document, section
       Registers.
     - ``+test=registers``, ``+test=reset +domain=hclk`` and
       ``+test=unlisted`` of release 1.1, which expect the new value
     - closed (run route-9)
   * - G1
     - Some testbench bounds are core cycles derived from times at 1.111 ns.
       The review run's credit-starvation case fails above 11.9 cycles per
       block, yet a port at line rate gives 13.2 at 1.0 ns (8 blocks in 33
       ``pipe_clk`` cycles, 105.6 ns), so a correct grade prints BENCH FAIL,
       and with it the bench, coverage, mutants and gate simulation. The
       timeout check allows 45 cycles below ACK_TIMEOUT for a lane delay of
       about 44.4 ns, less than one cycle of margin at 1.0 ns.
     - high
     - Every bound that comes from a time is stated in time, and every count
       stays a count. No bound is looser at 1.111 ns than before.
       Specification, section Verification plan.
     - every run at ``+period_ns=1.111`` and ``+period_ns=1.0`` on release
       1.0's and release 1.1's RTL, and the line-rate bound seen failing at
       1.0 ns on a planted slow port (run bench-1); the grade's bench in CI
     - closed: every run passes at both periods on both releases, and the
       restated bound fails on a planted slow port (run bench-1)
   * - G2
     - A chip balances its tree to the block's insertion delay (``core_clk``
       303.4 ps at SS). A grade whose tree comes out at 343 ps passes the
       350 ps limit yet shifts every register 40 ps against the neighbours,
       taking 40 ps of hold at the west and north inputs and 40 ps of the
       neighbours' 450 ps.
     - medium
     - ``core_clk`` and ``pipe_clk`` insertion delay within 15 ps of release
       1.0's at SS and FF (303.4 and 250.2 ps at SS, 215.5 and 158.8 ps at
       FF). Specification, section 1 GHz speed grade, Clock trees.
     - ``scripts/clock_tree_report.tcl`` at SS and at FF
       (``CLOCK_TREE_CORNER=fast``) on the grade's final database
     - closed on the grade's own tree step: core_clk 310.9 ps at SS (+7.5)
       and 214.3 ps at FF (-1.2), pipe_clk 256.0 ps at SS (+5.8) and
       163.8 ps at FF (+5.0) (run grade-3). The tree builder alone had
       missed on pipe_clk (271.4 ps at SS, +21.2, run grade-1; 274.6 ps,
       +24.4, run grade-2). Release 1.0's FF figures were measured on
       route-9's database
   * - G3
     - ACK_TIMEOUT resets to 3000 core cycles (3.3 us at 900 MHz, 3.0 us at
       1 GHz) and SCHEDULE_TIME ticks every 64 core cycles (71.1 ns, then
       64 ns). A driver that converts a 125 us service interval at 71.1 ns a
       tick serves the endpoint 10% early on the grade, and both releases read
       ID 0x7458_0101.
     - medium
     - The documents give every time that counts core cycles at both
       periods, and say that software takes the core frequency from the chip.
       Specification, section 1 GHz speed grade, Times at 1.0 ns; interface
       document, section Core clock and times; integration notes, section
       Release 1.2, 1 GHz.
     - the documents; the function does not change
     - closed
   * - G4
     - 2.0 mW times 1000/900 is 2.22 mW, and the draft had 2.2 while the
       256x128 figure was rounded up to 5.6. The 128x64 macros are where the
       drop peaks (``ep_progress_ram``, run ir-1).
     - low
     - 2.3 mW in the grade's limits.
     - sign-off's IR check of ``txs_1ghz``; run grid-1 estimates the drop
       with the grade's grid and figures on release 1.0's layout
     - closed: 2.47% on VDD and 2.24% on VSS on the grade's layout (run
       grade-1)
   * - G5
     - ``die_area_um2`` at most 56,100 also passes a 250 by 224 um die.
     - low
     - Goals with a minimum and a maximum on the die's and the core's widths
       and heights at release 1.0's figures in the grade's limits, and the
       flow gives the floorplan release 1.0's core size.
     - sign-off's goals and frozen checks of ``txs_1ghz``; the trial
       placement's floorplan (run trial-1)
     - closed: the ten goals pass on the grade's layout, and the frozen
       check finds no change to ports, pins, pin order, outline, M8 or M9
       (run grade-1)


Release 1.1 register port
=========================

We worked row E1 through ``txs_ahb_bridge`` as release 1.1 patches it, one
``hclk`` edge at a time. Besides adding the decode, the patch changes two
lines::

   reset_size_ok_q <= size_ok && address_listed;   // address phase in reset
   take_size_ok = reset_pending ? reset_size_ok_q : (size_ok && address_listed);

An unlisted transfer therefore takes the path that a transfer of the wrong size
takes in release 1.0. At the edge that ends its address phase, the idle branch
of the state machine goes to STATE_ERROR with ``hresp`` set and ``hreadyout``
cleared. STATE_ERROR raises ``hreadyout`` at the next edge, and the idle branch
also handles STATE_LAST_ERROR. The transfer never reaches STATE_DATA, which is
the only state that flips the request toggle, so it cannot start a core
access. The decode is only looked at in a cycle with an address phase, either
through ``take_size_ok`` or when it is stored in ``reset_size_ok_q``.

The case to watch is a master that leaves its next transfer on the bus
through the ERROR, which AHB-Lite allows. Here U is unlisted and L is
a listed write presented with U's data phase:

.. list-table::
   :header-rows: 1
   :widths: 10 36 20 17 17

   * - Cycle
     - Bus
     - ``state``
     - ``hreadyout``
     - ``hresp``
   * - 0
     - address phase of U
     - IDLE
     - 1
     - 0
   * - 1
     - L held, ``hready`` low
     - ERROR
     - 0
     - 1
   * - 2
     - address phase of L taken
     - LAST_ERROR
     - 1
     - 1
   * - 3
     - write data of L
     - DATA
     - 0
     - 0

At the edge that ends cycle 2 the idle branch sees L's address phase, loads
``hold_addr`` and ``hold_write`` (their enables include STATE_LAST_ERROR), and
goes to STATE_DATA with ``hresp`` cleared. L then runs as from STATE_IDLE.
Had L been unlisted, the branch would go to STATE_ERROR with ``hresp`` still
high, which gives a second two-cycle ERROR directly behind the first. Had the
master cancelled L, the branch returns to STATE_IDLE with ``hresp`` cleared and
``hreadyout`` high.

For an address phase during the ``hclk`` reset, take ``hresetn`` rising just
after edge 0 and U presented at once, so it is sampled at edge 1 while
``hrst_n`` is still low. Edge 1 shifts it into ``reset_phase_q``, stores
``reset_size_ok_q`` = 0 and clears ``hreadyout``. At edge 2, still in reset,
the history keeps ``hreadyout`` low. At edge 3, the first out of reset (edge 4
when the synchronized reset ends an edge later), the state is IDLE with
``hreadyout`` low, so ``reset_pending`` selects ``reset_size_ok_q`` and U goes
to STATE_ERROR. The master sees two or three OKAY wait states and then the
two-cycle ERROR.

We found no fault. The cases and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 5 24 9 32 20 10

   * - #
     - Case
     - Severity
     - What the design does
     - Covered by
     - Status
   * - U1
     - IDLE or BUSY at an unlisted address, from STATE_IDLE or in an ERROR's
       second cycle
     - no fault
     - ``address_phase`` needs ``htrans[1]``, so the decode is not looked at.
       The idle branch stays in or returns to STATE_IDLE with ``hresp``
       cleared and ``hreadyout`` high, a zero-wait OKAY.
     - ``+test=unlisted``, case unlisted_idle_busy (both ends of every gap)
     - closed (run route-9)
   * - U2
     - An unlisted address phase in the first cycles after ``hresetn`` rises,
       kept through ``reset_phase_q`` and ``reset_size_ok_q``
     - no fault
     - Wait states until the bridge's reset ends, then the two-cycle ERROR, as
       worked through above. ``reset_size_ok_q`` is only read when
       ``reset_pending`` is set, which needs an address phase in the last
       reset edges, and that edge loaded it.
     - ``+test=unlisted``, case unlisted_hclk_reset (address phase 0 to 3
       cycles after the rise, each followed by listed transfers)
     - closed (run route-9)
   * - U3
     - The first transfer after the core reset ends, unlisted
     - no fault
     - ERROR whether ``hclk_core_rst_n`` is still low or already high,
       because both terms lead to STATE_ERROR. The transfer never waits for
       ``handshake_idle`` and leaves the request toggle alone, so the core
       side's realignment after its reset is not disturbed. The 8-cycle
       window in which a listed transfer may get ERROR does not apply.
     - ``+test=unlisted``, case unlisted_core_reset for the core domain in
       reset, and case unlisted_core_release, which finds the release cycle
       from the pins with listed ID reads and then makes an unlisted transfer
       at each of the ``hclk`` edges 0 to 7 after it (the first OKAY came at
       edge 3), at both core periods. It fails on a planted fault that
       skips the checks in the first cycle after the release (run bench-1).
     - closed (run bench-1)
   * - U4
     - An unlisted transfer during or after a pipe reset
     - no fault
     - No pipe-domain signal reaches the bridge or ``txs_regs``, and the
       response is as at any other time.
     - no test needed
     - closed
   * - U5
     - An unlisted transfer while the core domain is in reset
     - no fault
     - ERROR, as for every transfer in the core reset, with the same two
       cycles.
     - ``+test=unlisted``, case unlisted_core_reset
     - closed (run route-9)
   * - U6
     - An unlisted transfer in its ERROR when ``hresetn`` is asserted
     - no fault
     - The reset returns the state to IDLE with ``hresp`` cleared. Nothing
       had reached the core.
     - ``+test=unlisted``, case unlisted_error_hclk_reset: ``hresetn``
       falls early and late in each of the ERROR's two cycles, with a listed
       write waiting on the bus. The outputs must be idle from the fifth reset
       edge, no ERROR cycle may be left after it, and the waiting write must
       have no effect. It fails on a planted fault that leaves ``hresp``
       through the reset (run bench-1).
     - closed (run bench-1)
   * - U7
     - An unlisted write loads ``hold_addr`` and ``hold_write`` on its way to
       STATE_ERROR, as a transfer of the wrong size does in 1.0
     - no fault
     - Every transfer loads them at the same edge, listed or not, as in
       release 1.0, so the change adds no new load time. The core reads them
       only after a toggle edge, which only STATE_DATA makes. Should it ever
       read an unlisted ``hold_addr``, that address selects no register in
       ``txs_regs``.
     - ``+test=unlisted``, cases unlisted_sweeps (all-ones and zero written
       to every unlisted word, then the whole map read) and
       unlisted_hclk_reset
     - closed (run route-9)
   * - U8
     - A transfer that the master does not cancel after an ERROR
     - no fault
     - Taken in STATE_LAST_ERROR and served as from STATE_IDLE, as in the
       table above.
     - ``+test=unlisted``, cases unlisted_back_to_back, unlisted_sweeps and
       unlisted_core_reset
     - closed (run route-9)
   * - U9
     - Unlisted and listed transfers back to back, in either order
     - no fault
     - After a listed transfer the bridge is in STATE_IDLE with
       ``hreadyout`` high in its last cycle, so the unlisted address phase is
       taken there and its ERROR follows at once. The other order is U8.
     - ``+test=unlisted``, case unlisted_back_to_back (each transfer started
       in each of the four ways)
     - closed (run route-9)
   * - U10
     - Timing of the decode on the ``ahb_haddr`` input path (1.0 ns input
       delay in the 2.0 ns ``hclk`` period)
     - none expected
     - The ECO adds 13 decode cells and an AND2 in front of the inverter
       through which the size check reads ``ahb_hsize[1]``, four levels from ``haddr[11:7]`` and five
       from ``haddr[6:2]``. In run route-8 every ``hclk`` path had at least
       +535.3 ps of setup slack at SS (``ahb_hsize[0]`` to ``hresp``), and
       the logic cells on that path take 12 to 53 ps each. Five levels of
       about 50 ps would leave roughly +0.28 ns. This is an estimate. Hold
       only gains, since the paths get longer.
     - sign-off timing of release 1.1 in ``func`` at SS
     - closed: +328.1 ps at SS through the decode, from ``ahb_haddr[6]`` (run route-9)


Release 1.3 reset crossings
===========================

Release 1.3's first RTL held the SYNC block behind a payload in progress and
caught the core reset in the pipe and ``hclk`` domains with a ``txs_reset_sync``
of their own. That change was reviewed in the same way as the plan, from the
requirements, the specification, the interface document and the patch, by
working cases through the RTL one edge at a time, and by bench runs where a
case could be simulated. The review found four faults, all in the second part
of the change, since a reset that now arrives at any moment was still used as
synchronous data. The RTL was changed for each before its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A write to ACK_TIMEOUT hands its request to the core side at an
       ``hclk`` edge, and a 100 ps core reset falls just after it. The AHB
       side sees the reset at once and answers ERROR, but the reset ends
       before the request has crossed the core side's two synchronizer flops,
       so the core makes the write after its reset. The register then reads
       the written value, not its reset value. A PORT_ENABLE write hit this
       way would enable a port that software takes for disabled.
     - high
     - The bridge's core side stays in its reset 11 core cycles past the
       core's release, answers every request that reaches it then with an
       acknowledge marked as an error, and the AHB side answers from that mark
       instead of leaving its wait on the reset. Specification, section
       Resets; interface document, section Requests that meet.
     - ``+test=reset +domain=core``, case short_core_reset_ahb_write (12
       placements over two core phases). On the first RTL it fails 10 of 12
       at 1.0 ns and 12 of 12 at 1.111 ns; case short_core_reset_ahb (reads,
       cases A and B) fails on the mark alone, without the held reset
     - closed: both cases pass at 1.0 and 1.111 ns, every write getting ERROR
       with no effect (run repair-2)
   * - S2
     - The caught reset falls at any moment in an ``hclk`` cycle, and the
       bridge's ``state``, ``hresp``, ``hreadyout``, ``request_toggle`` and
       ``hrdata`` all decide on it at one edge through cones of different
       delay. A fall between their arrival times gives OKAY for a transfer
       that never reached the core, an ERROR three cycles long, or read data
       of two accesses. Timing does not relate the flop's clear-to-output arc
       to ``hclk``, and the crossings check sees an ``hclk`` flop feeding
       ``hclk`` logic.
     - medium
     - The caught reset is retimed by a ``txs_sync``
       (``u_hclk_core_reset_retime``), so the bridge reads a registered
       signal. This alone would let the reset's acknowledge reach the wait
       state before the reset, which the error mark of S1 makes harmless.
     - the RTL's structure; a zero-delay simulation cannot show the case
     - closed by the change
   * - S3
     - The same at a lane's block start: the caught reset reaches
       ``rd_hold`` and through ``rd_valid`` the gearbox, whose header, words,
       idle choice and 23 LFSR flops decide on it at one ``pipe_clk`` edge. The
       lane can send a FIFO block's sync header with words of its local LFSR,
       and leave the LFSR off its sequence. The link is retrained after a core
       reset anyway.
     - low
     - Each lane's caught reset is retimed by a ``txs_sync``
       (``portN_core_reset_retime``). The read side then sees the reset up to
       three edges late, and its zeroed pointer reaches the write side up to
       15.8 ns after the assertion at 1.0 ns, so the write side's restart wait
       grows from 15 to 20 core cycles. Specification, section Resets.
     - the RTL's structure; ``+test=reset +domain=core``, case
       short_core_reset_lane, checks every lane's blocks after the reset
     - closed: the case passes at 1.0 and 1.111 ns (run repair-2)
   * - S4
     - After a two-cycle fall of ``link_up`` in a payload the END block with
       abort leaves while the port is already in RESYNC, but the Port link
       states table gave only one SYNC block for RESYNC, and Block order still
       excepted item 1 from the rule for a missing beat.
     - low
     - The RESYNC row names the END block first, and the exception names
       items 2 and 3. Specification, sections Port link states and Block
       order.
     - the documents; ``+test=link``, case short_retraining_in_payload, shows
       the behaviour
     - closed

The review also worked these cases and found no fault. The SYNC block is held
back only until the END block with abort, which outside UP goes at the next
boundary with room in the FIFO, since a link command needs UP or REPLAY_WAIT
and a header needs UP. START comes only through DOWN and TRAIN, where no
payload is in progress. A payload ends only by an END or SYNC load or a lane
hold, so the END and the SYNC cannot both be skipped. The new asynchronous
reset pins take ``stage[1]`` of the core's synchronizer through the scan mux,
which ``scan_mode`` holds in ``func``, so they cannot glitch, and in shift and
capture they follow the ``core_rst_n`` pin. Their recovery is covered by the
1.0 ns bound on crossings out of ``core_clk``, and a late release costs one
edge of the two-flop release. The scan script swaps only plain flops, so the
asynchronous-reset flops stay out of the chains. The readies still rise at the
third core edge, a pipe reset or an ``hclk`` reset alone does not touch the
new synchronizers, and a stopped ``pipe_clk`` only holds the lane's view of
the core reset low while its read side is held anyway.


Release 1.3 payload pages
=========================

Release 1.3 also keeps each payload buffer in pages of 8 beats, so that a
payload's space is freed as soon as it is released, in any order
(specification, section Payload buffers). Before, a buffer freed its space only
in arrival order, and a port lost line rate when the scheduler sent later
packets of one endpoint ahead of an older one of another. The change was
reviewed from the requirements, the specification, the interface document and
the RTL, by working cases through the RTL one edge at a time and with a short
script of one buffer's page and room equations (300 random runs of 4,000
cycles, an engine using every transfer that the room rule allows and random
releases). It found no fault in the RTL, and two in the documents, both
mended before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - An engine sets ``dma_wr_last`` at the end of each bus burst, or never,
       as the port table still allowed ("used only by the discard counter").
       With an extra flag, a 2-beat payload ends after its first beat, the
       header's second read finds a page slot never written, and the stale
       beat leaves with a correct CRC-32. With no flag, no payload ever
       completes, so the class stalls with its headers queued, counting
       nothing.
     - medium
     - The port table, the pairing rule and the integration notes require the
       flag on exactly the last beat of each payload and say what a wrong
       flag does. Interface document, sections Ports and Pairing payloads
       with headers; integration notes, Release 1.3.
     - the documents; every bench run sets the flag on the last beat only
     - closed
   * - P2
     - The Buffer size paragraph claimed at least 27 payloads of any length,
       but with 9-beat payloads ahead of their headers the room bit falls with
       13 complete, and the integration notes claimed four 1024-byte payloads
       where the room bit and the engine's 4 extra transfers stop at 221
       beats.
     - low
     - The figures follow the page count: about 28 pages, 28 payloads of up
       to 8 beats, 14 of 9 to 16 beats, three and 29 beats of 1024-byte
       payloads. Specification, section Payload buffers; integration notes,
       Release 1.3.
     - the documents; ``+test=format``, case payload_room_after_flush, checks
       the 217 beats at which the bit first falls
     - closed

The review also worked these cases and found no fault. An engine that keeps
the room rule, with its 4 extra transfers and a beat at the same edge, always
finds a free page, also across flushes and pages freed a cycle late. The
committed difference stays between -8 and +31 and its flag is kept. A held payload's
pages and links survive other payloads' releases, so a replay reads it again.
Grants to one builder are at least 4 cycles apart, so the next page is fetched
in time. Waits between the payload room and the header room end through
acknowledgements, since payloads pair in order. Line rate holds for 1024-byte
packets, the sustained workload and the two-endpoint case. The new
unregistered paths between units (``rd_next_page`` and the release compare)
were left to timing. What that review found of the descriptor rings, which
the pages still used then, is left out here, since the rings are gone (see
below).


Release 1.3 header room
=======================

Release 1.3 then removed the descriptor rings, which retired data packet
headers only in arrival order and held a port's header room bit low while an
older packet waited behind many newer ones (specification, section Header
room). A payload is now named by its first page from its pairing on, which a
header takes from a table of the payloads not yet paired, or from the
payload's start event when the header came first. The change was reviewed from
the specification, the interface document, the integration notes and the RTL,
by working cases one edge at a time and with a scratch testbench of
``txs_req_in`` and ``txs_dma_in``. That testbench has a random engine that
keeps the room rule with its 4 extra transfers, a model scheduler that leaves
some headers waiting long, a reader that follows the page links, releases in
random order and random flushes, and it checks every page, count, pick, first
page and read beat each cycle. It ran 12 times for 100,000 to 300,000 cycles,
about 80,000 payloads, without an error, and caught three planted faults. The
review found no fault in the RTL, four in the documents and one in the RTL's
text, and noted that the bench had no case for the fault. All were mended
before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The integration notes quoted an idle-block count for releases 1.0 to
       1.2 that no case in the tree gave, and the bench had no case for the
       fault, so the repair could not be seen to work.
     - medium
     - The bench case periodic_short_overtake: on port 2, two rounds of one
       packet of endpoint 96 (next interval) and 40 of endpoint 97 (this
       interval, burst 48), 64-byte payloads, 200 ns round trip. It gave 31
       idle blocks at 1.111 ns and 30 at 1.0 ns on the RTL with the rings and
       none after. The notes quote it.
     - ``+test=schedule``
     - closed
   * - H2
     - The interface's room-bit table still gave the header queue's capacity
       as 8 requests and 32 data packet headers per class, so a checker built
       from it expects the bit to fall with two headers held behind 40 newer
       ones.
     - medium
     - The capacity is 8 requests. Interface document, section Room bits.
     - the documents; case periodic_short_overtake keeps the bit high
     - closed
   * - H3
     - The first page was said to arrive before the last beat is in the SRAM,
       but for a one-beat payload the start event comes at the edge that
       writes the beat.
     - low
     - Stated as no later than that edge, a cycle before the header can be
       found committed. Specification, section Payload buffers, and the
       comment in ``txs_req_in``.
     - the documents
     - closed
   * - H4
     - Releases 1.0 to 1.2 were said to stop a port's headers behind more than
       26 newer packets, while the bit falls with 26.
     - low
     - "26 or more". Specification, section Header room; integration notes,
       Release 1.3.
     - the documents
     - closed
   * - H5
     - The specification's Release 1.3 section still named three faults and
       the previous RTL's size, and the section above still stated facts of
       the rings.
     - low
     - Four faults and the new size, and the rings' facts taken out above.
     - the documents
     - closed
   * - H6
     - A payload serial register in ``txs_dma_in`` was counted and never read,
       and a comment still said the shared port enable kept pairing and flush
       together.
     - low
     - The register is removed, and the comment names the discard count.
     - lint
     - closed

The review also worked these cases and found no fault. A freed page is taken
again no sooner than two edges after it is cleared, when no release for it is
in flight, and a release never matches a page taken in the same cycle. A
release after a flush finds no page. A place of the first-page table is never
overwritten before its header reads it, since 32 unpaired payloads hold every
page, and the table's bounded difference is right from 8 headers ahead to 32
payloads ahead. Pairing at a payload's start and during its start event,
back-to-back start events of one-beat payloads, and the write buffer's delays
all leave the first page known at least a cycle before the header is
committed. The first page travels through the slot and the hold queue, so a
replay, a bad acknowledgement that empties the slot, RECOVER and both resets
keep it, and each retirement releases once. The 6-bit windows hold, and the
figures of the Buffer size paragraph (217, 25 and 36 beats) match the RTL. The
review did not run synthesis or the four-state check, and it checked the
builder's and hold queue's replay paths and a flush with beats in flight by
hand only.

After the review, the free page pick, the count of released pages and the
first page of the next header to pair were restructured for timing (run
repair-4). The scratch testbench ran again on that RTL, four runs of 3,000 to
300,000 cycles and about 27,000 payloads, without an error, and every run of
the project's bench passed at 1.0 and 1.111 ns.
