# ORFS configuration of txs from the clock tree on. The stages up to placement read config.mk alone.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# core_clk's tree is built by flow/core_clock_tree.tcl before the tree builder runs, which then
# takes pipe_clk and hclk with LVT buffers of x12 and up. The SRAM clock pins are detached before
# the tree and given their own buffers after it, and repair runs once the constraints have been
# read again with the tree built.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export TXS_SDC_FILE           = $(PROJECT_HOME)/constraints/txs_func.sdc
# Setup margin of the repair after the tree (ps). route-1 repaired with none and lost 40 ps of setup
# at SS from placement to routed parasitics. Hold keeps config.mk's 15 ps: with 30, hold repair was
# still adding buffers after 15 minutes and 9,000 cells, held back by the same few endpoints.
export SETUP_SLACK_MARGIN     = 20
# Hold at the ports: the minimum port delays stand 20 ps lower in the flow than in sign-off (see the
# functional constraints), for the 14.8 ps that the flow's global-route timing read above sign-off's
# on scan_in[7] in route-4 (run hold-1).
export TXS_PORT_HOLD_MARGIN   = 20

# Lane clusters, with delay cells on each forwarded clock, and the routing resources per layer
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_prepare.tcl

# Routing on M2 to M7. M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing and slew are repaired again from the global route's parasitics, which read 8 to 17 ps
# worse than the routed ones in route-1 (setup -57 against -40 ps, hold at FF -37 against -29 ps).
# Buffer removal stays off, so that repair keeps the port buffers.
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_BUFFER_REMOVAL     = 1
export SLEW_MARGIN             = 15
export CAP_MARGIN              = 10
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_report.tcl

# ECO on the routed database (ps). On route-4's layout the flow's extracted timing equalled
# sign-off's to 0.1 ps on the worst 100 setup and hold paths between registers in each mode at SS
# and FF; paths from input ports read up to 14.8 ps kinder, about 10 ps of it from the reference pin
# of the port delays, which the ECO now chooses at the fast corner as sign-off does, and paths to
# the lane outputs up to 23 ps harsher (run hold-1). Hold keeps 2 ps over that 0.1 ps; setup keeps
# 5 ps for the nets of new cells, which the ECO times from placement estimates until they are routed.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 2

# Fill, of every threshold voltage that repair can place. The platform lists only those of
# ASAP7_USE_VT, and the filler placement stops at the first SLVT cell (DPL-0050).
export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
export SKIP_REPORT_METRICS  = 1
