=====================================================
route-2: whole make signoff from a clean checkout
=====================================================

The RTL of cf63fd8 and the flow of c3a71db were built in a fresh clone with an empty build folder on
8 threads. Synthesis and placement came from a ``make signoff`` of 119cc0d (same inputs), and the
clock tree, global and detailed routing from ``make route`` of c3a71db. ``make signoff
RECORD=--record`` of e353e94 then ran in the same clone and found every earlier stage up to date by
the content of its inputs. The machine was replaced while that sign-off ran, after the final report
and the GDS, and the build folder and its logs were lost with it, so this run has no sign-off
report.

What changed against route-1:

- global routing has less room on M2 to M4 (adjustments 0.50, 0.40, 0.30, and 0.15 above)
- the tree's repair takes 20 ps of setup margin
- the three ports without a buffer get one before global routing (flow/port_buffers.tcl)
- slew, setup and hold are repaired again from the global route's parasitics, with the kit's delay
  cells freed for hold and buffer removal off, and with the lane outputs left out

Two attempts on the way
=======================

A hold margin of 30 ps after the tree (119cc0d) was stopped after 15 minutes of hold repair,
at 9,000 delay cells and still rising, held at -29.0 ps by the same endpoints that route-1 left::

    23100 |       1 |    1015 |            0 |    +7.3% | -29.032 | -3772.876 | port3_builder.slot_body_q[44]$_DFF_P_/SI

The hold margin went back to 15 ps (fcafcdb). The first repair after global routing (942a074) then
stalled the same way on a lane output, whose hold and setup the two-corner session misjudges::

     1350 |       0 |      33 |            0 |    +0.4% | -11.675 | -771.286 | pipe2_tx_data[15]

so the lane outputs are now left out of that repair (c3a71db). Both runs were stopped by hand and
their stages built again.

Clock tree and global route
===========================

The tree and its repair match route-1's (6,875 hold cells against 6,883). Global routing had no
overflow. The new adjustments moved little wire up::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              686047        275060           40.09%             0 /  0 /  0
    M3             1132734        406213           35.86%             0 /  0 /  0
    M4             1016042        298314           29.36%             0 /  0 /  0
    M5             1375178        107127            7.79%             0 /  0 /  0
    M6             1018857        116288           11.41%             0 /  0 /  0
    M7             1095617           714            0.07%             0 /  0 /  0

M5 rose from 4.5% to 7.8% and M6 from 9.4% to 11.4% of a smaller capacity, but M7 stayed empty
and the wire length is the same (905,426 um). Why the router leaves M7 unused is still open.

The repair after global routing added 29 buffers for slew, took setup from -33.6 to +21.0 ps and
inserted 688 delay cells for hold, in 27 minutes (the margin chase is most of it). The flow's
report at the end of the stage (both corners loaded, global-route parasitics)::

    clock      check  corner     wns_ps       tns_ps  failing
    core_clk   setup  slow         17.4          0.0        0
    core_clk   hold   slow         37.9          0.0        0
    core_clk   hold   fast         14.3          0.0        0
    pipe_clk   setup  slow        817.4          0.0        0
    pipe_clk   hold   fast         15.0          0.0        0
    hclk       hold   fast         15.7          0.0        0

The lane outputs read -67 to -79 ps of setup and down to -11 ps of hold in that session. They are
judged one corner at a time by the lane window report and sign-off below.

Detailed route
==============

Detailed routing took 3 hours 5 minutes on 8 threads (23 CPU hours) and peaked at 42.8 GB, with a
clock tree study of at most 3 GB beside it. Its passes compare with route-1's as follows.

.. list-table::
   :header-rows: 1

   * - Pass
     - route-1 violations, minutes
     - route-2 violations, minutes
   * - 0
     - 37,909, 49
     - 32,298, 46
   * - 1
     - 4,905, 63
     - 3,783, 64
   * - 2
     - 3,066, 45
     - 2,408, 41
   * - 3
     - 109, 22
     - 47, 18
   * - last
     - 1
     - 1

The wire per layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - route-1 (um)
     - route-2 (um)
   * - M2
     - 163,886
     - 138,672
   * - M3
     - 275,792
     - 245,206
   * - M4
     - 176,930
     - 183,246
   * - M5
     - 27,432
     - 56,641
   * - M6
     - 47,910
     - 67,072
   * - M7
     - 78
     - 398
   * - All
     - 692,031
     - 691,235

About 55,000 um moved from M2 and M3 to M5 and M6, which shortened the first passes a little.

The one violation left is the same as route-1's, so it comes from the floorplan and not from the
router's luck::

    violation type: Metal Spacing
        srcs: inst:u_ep_state.ep_progress_ram.u_ram net:u_ep_state.ep_schedule_ram.rdata\[0\]
        bbox = (18.8560, 23.7600) - (18.8800, 23.8080) on Layer M4

A read-data wire of the endpoint schedule SRAM passes too close to the progress SRAM's M4
obstruction, where the two stand one above the other in the west strip. More room between them
is the fix for the next floorplan.

Outcome
=======

The run decided two things. The one router violation comes from the floorplan, so the endpoint
SRAMs now stand 4 um apart (135f8cc). The repair after global routing brings setup and hold to
positive slack at global route without stalling, so it stays. Sign-off was not measured on this
run. The next whole run, route-3, repeats it from a clean checkout with the denser grid and the
synthesis hook of 43622d6 and that floorplan change.
