=================================================
hold-1: where route-4's scan_in[7] hold went
=================================================

route-4 signed off with one hold miss at FF in both modes, scan_in[7] into the first flop of chain
7, while the flow's own timing after global routing had given the same path +14.4 ps. We timed the
path again on route-4's routed database in three OpenROAD sessions, with the same libraries and
constraints, changing one thing at a time (scratch script, not committed).

Sign-off's path (timing/func/FF/hold.rpt)::

    0.1751 ^ u_req_in.gen_port[3].gen_entry[4].header_q[63]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0000    0.1751 v input external delay
    0.1956 v port_buffer_scan_in_7_/Y (BUFx2_ASAP7_75t_R)
    0.2160 v u_req_in.gen_port[3].older[5][2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    0.2086 ^ u_req_in.gen_port[3].older[5][2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    -0.0004   slack (VIOLATED)

The input delay counts from a register clock pin near the clock's mean arrival, which the
constraints choose when they are read (``at_mean_arrival``). The pin and its arrival are the only
part of the path that moved between the sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference pin
     - Reference arrival at FF (ps)
     - Data and capture
     - Slack (ps)
   * - Sign-off: FF alone, extracted parasitics read before the constraints
     - ``gen_entry[4].header_q[63]``
     - 175.1
     - as below
     - -0.4
   * - FF alone, the same parasitics read after the constraints
     - ``port0_builder.control_stage[106]``
     - 177.1
     - same to 0.1 ps
     - +1.5
   * - Both corners loaded, as the flow times, sign-off's parasitics at each corner
     - ``u_dma_in.gen_buffer[0].gen_ring[10].beats_q[0]``
     - 184.9
     - same to 0.1 ps
     - +9.3
   * - The flow after global routing (route-4's report)
     - ``port2_hold_queue.release_ring_idx[3]``, chosen at the tree step and carried in the
       constraints that each stage writes for the next
     - not reported
     - global-route parasitics
     - +14.4

So about 10 ps of the 14.8 ps came from the reference pin. The pin nearest the mean over both
corners reaches FF about 10 ps after the pin that sign-off, at FF alone, takes. The flow's own
stages go further, since they keep the pin that the tree step chose from placement estimates.
The other 5.1 ps is the global route's parasitics against extraction. The first flop's leaf and
the port buffer are as sign-off sees them in every session, so neither was the cause, and the
library hold time (-2.3 ps), uncertainty (10 ps) and derates were the same throughout.

Every core_clk port with a zero minimum delay shares the reference, and route-4's next hold
endpoints at FF were ports too (scan_in[10] +2.0 ps, dma_wr_data[95] +3.7 ps).

Fix
===

The functional constraints lower every minimum port delay by ``TXS_PORT_HOLD_MARGIN`` when the
flow sets it, and flow/backend.mk sets 20 ps, so the flow's hold repair (its own 15 ps margin on
top) keeps ports about 20 ps clear of what it reads. Sign-off reads the delays as written, zero.
The next whole run shows the effect.

Agreement with sign-off
=======================

``scripts/timing_agreement.py`` takes sign-off's worst 100 setup and worst 100 hold endpoints in
each mode at SS and FF from route-4's sign-off run, times the same endpoints as the flow's ECO
stage does (both corners loaded, the platform's extraction, the mode's constraints) on route-4's
``6_final.odb``, and gives the flow's slack minus sign-off's (ps)::

    mode   cor check  paths                     n      max     mean      min
    func   SS  setup  register to register    100     +0.0     +0.0     -0.0
    func   SS  hold   register to register     78     +0.0     -0.0     -0.0
    func   SS  hold   input port to register   22     +8.2     -0.1     -5.0
    func   FF  setup  to output port          100    -10.8    -17.9    -22.7
    func   FF  hold   register to register     53     +0.0     -0.0     -0.0
    func   FF  hold   input port to register   47    +10.1     +6.5     -5.4
    shift  SS  setup  to output port          100     -5.7     -5.7     -5.7
    shift  SS  hold   register to register     52     +0.0     +0.0     -0.0
    shift  SS  hold   input port to register   21    +12.4     -0.1     -5.0
    shift  FF  setup  to output port          100     -5.1     -5.1     -5.1
    shift  FF  hold   register to register     10   +154.6    +76.8     +0.0
    shift  FF  hold   input port to register   45    +14.8     +9.7     -5.4

Between registers the two agree to 0.1 ps, apart from ten shift-mode hold paths at FF into the
DMA buffer's SRAM write data (sign-off +12.6 ps at the worst, the flow +167 ps), and 69 shift-mode
hold paths at SS and FF that the flow's two-corner session does not time at all, mostly into the
lane FIFOs' storage. Both are shift-mode paths, which the flow never repairs with the shift
constraints, and sign-off passes them. Paths from input ports read up to 14.8 ps kinder in the
flow, again because of the reference pin, and the lane outputs up to 22.7 ps harsher, because the
forwarded clocks' latencies mix the corners.

So the ECO stage's own margins, 5 ps for setup and for hold (``flow/backend.mk``), cover only its
new nets, which it times from placement estimates until they are routed. The ports' 14.8 ps is
covered by ``TXS_PORT_HOLD_MARGIN``.
