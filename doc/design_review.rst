=================
txs design review
=================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Rows R1 to R11 are the faults found then.
Rows N1 to N6 are cases found later by reading the plan, and were fixed the
same way. Each row gives the failing case, its severity, the fix now in the
specification or the interface document, and the test or run that covers it.

The column "Covered by" names the testbench runs by their plusargs, the cases
inside them (each announced in the run's log as ``case`` and its name), the
Murphi models (``make model``) and our own scripts. All eleven testbench runs
pass, and both models run without error. A row is closed once everything that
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
