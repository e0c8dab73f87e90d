# Own checks beside sign-off. Included after flow/flow.mk, whose stamps and result folders they use.

CHECKS_WORK    := build/checks
CHECKS_THREADS ?= 3
CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# Databases read by the checks, each of which can be pointed at another stage from the command line
UTILIZATION_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb
VT_SHARE_ODB    ?= $(FLOW_RESULTS)/3_place.odb
SCAN_ODB        ?= $(FLOW_RESULTS)/3_place.odb
CLOCK_TREE_ODB  ?= $(FLOW_RESULTS)/4_cts.odb
LANE_WINDOW_ODB ?= $(FLOW_RESULTS)/6_final.odb
ELECTRICAL_ODB  ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CHAINS     ?= $(FLOW_REPORTS)/scan_chains.rpt

# The stages that they wait for, which another flow variant names from the command line
CHECKS_NETLIST_STAMP   ?= $(FLOW_STAMPS)/netlist.done
CHECKS_FLOORPLAN_STAMP ?= $(FLOW_STAMPS)/floorplan.done
CHECKS_PLACE_STAMP     ?= $(FLOW_STAMPS)/place.done

.PHONY: checks scan-shift-sim xcheck clock-tree-report vt-share utilization lane-window electrical-report

checks: scan-shift-sim xcheck utilization vt-share clock-tree-report lane-window electrical-report

scan-shift-sim: $(CHECKS_PLACE_STAMP)
	scripts/scan_shift_sim --odb $(SCAN_ODB) --chains $(SCAN_CHAINS) \
	  --work $(CHECKS_WORK)/scan --threads $(CHECKS_THREADS)

XCHECK_DESIGN  ?= design.json
XCHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

xcheck: $(CHECKS_NETLIST_STAMP)
	scripts/xcheck --design $(XCHECK_DESIGN) --netlist $(XCHECK_NETLIST) --work $(CHECKS_WORK)/xcheck

utilization: $(CHECKS_FLOORPLAN_STAMP)
	ODB=$(UTILIZATION_ODB) $(CHECKS_OPENROAD) scripts/utilization.tcl

vt-share: $(CHECKS_PLACE_STAMP)
	ODB=$(VT_SHARE_ODB) $(CHECKS_OPENROAD) scripts/vt_share.tcl

# The later databases have no stamps here. A missing one fails the check.
clock-tree-report:
	ODB=$(CLOCK_TREE_ODB) WORK=$(CHECKS_WORK)/clock_tree $(CHECKS_OPENROAD) scripts/clock_tree_report.tcl

# Each corner in a session of its own, because one session with both mixes their clock latencies
lane-window:
	status=0; \
	for corner in slow fast; do \
	  ODB=$(LANE_WINDOW_ODB) CORNER=$$corner WORK=$(CHECKS_WORK)/lane_window \
	    $(CHECKS_OPENROAD) scripts/lane_window.tcl || status=1; \
	done; \
	exit $$status

# Slew, capacitance and fanout at every corner in both modes, each corner and mode in a session of its
# own; the second mode of a corner reads the first one's extraction again.
electrical-report:
	status=0; \
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    ODB=$(ELECTRICAL_ODB) CORNER=$$corner MODE=$$mode REUSE_SPEF=1 WORK=$(CHECKS_WORK)/electrical \
	      $(CHECKS_OPENROAD) scripts/electrical_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status
