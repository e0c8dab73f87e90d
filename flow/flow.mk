# Physical flow. Each stage keeps a hash of its inputs' content and reruns only
# when that changes, since a fresh checkout gives every file a new date.

FLOW_WORK   := build/flow
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/txs/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/txs/base
HOLD_DEPTH  ?= 4

# The platform's own list with DFFHQx4 and DFFLQx4 added, which have no scan twins. It goes on the
# command line because the platform overwrites it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=8 HOLD_DEPTH=$(HOLD_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# A stage's hash file changes only with its content: $(1) is the stamp, $(2) the files, $(3) settings
define content_hash
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

NETLIST_INPUTS = design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  flow/config.mk flow/synth_arrays.tcl flow/synth_stat.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/scan.tcl flow/place_report.tcl flow/image.tcl

.PHONY: synth floorplan place check-floorplan early FORCE

# Yosys reads only the clock period from the constraints, from the first line that sets clk_period or
# gives a -period; the whole file enters at the next step.
$(FLOW_STAMPS)/netlist.hash: FORCE
	$(call content_hash,$@,$(NETLIST_INPUTS),HOLD_DEPTH=$(HOLD_DEPTH) $(FLOW_DONT_USE) $(shell grep -m1 -E '^set\s+clk_period|-period' constraints/txs_func.sdc))

$(FLOW_STAMPS)/synth.hash: $(FLOW_STAMPS)/netlist.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/netlist.hash constraints/txs_func.sdc,)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/synth.hash $(FLOORPLAN_INPUTS),)

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/floorplan.hash $(PLACE_INPUTS),)

# Synthesis, and the size of the netlist as yosys counts it
$(FLOW_STAMPS)/netlist.done: $(FLOW_STAMPS)/netlist.hash
	$(ORFS) do-yosys-canonicalize do-yosys
	NETLIST=$(FLOW_RESULTS)/1_2_yosys.v REPORT=$(FLOW_WORK)/synth_cells_hold$(HOLD_DEPTH).txt \
	  LIBS="$$($(ORFS) print-LIB_FILES | sed 's/^LIB_FILES: //')" yosys -q -c flow/synth_stat.tcl
	cat $(FLOW_WORK)/synth_cells_hold$(HOLD_DEPTH).txt
	touch $@

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.hash $(FLOW_STAMPS)/netlist.done
	cp constraints/txs_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.hash $(FLOW_STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# Placement in two steps: global placement with the scan stitch by location (CI stops here), then
# the resizer's repair and detailed placement.
$(FLOW_STAMPS)/gp.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.hash $(FLOW_STAMPS)/gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB=$(FLOW_RESULTS)/3_place.odb IMAGE=$(FLOW_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl
	touch $@

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
gp: $(FLOW_STAMPS)/gp.done
place: $(FLOW_STAMPS)/place.done

# The floorplan and scan targets and the early sign-off run on the globally placed database in CI
# (PLACED=gp) and on the legalized one otherwise.
PLACED ?= place
PLACED_ODB_gp    = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB_place = $(FLOW_RESULTS)/3_place.odb

check-floorplan: $(FLOW_STAMPS)/$(PLACED).done
	env FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(PLACED_ODB_$(PLACED)) \
	  $$($(ORFS) print-TARGET_UTILIZATION print-MAX_ROUTING_LAYER | sed 's/: /=/') \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl

early: $(FLOW_STAMPS)/$(PLACED).done
	signoff run signoff/txs.toml --early $(PLACED_ODB_$(PLACED)) --out build/signoff-early

# Clock tree, routing and GDS, configured by flow/backend.mk on top of flow/config.mk
ORFS_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=8 HOLD_DEPTH=$(HOLD_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)"

CTS_INPUTS   = flow/backend.mk flow/scan.tcl flow/cts_prepare.tcl flow/core_clock_tree.tcl flow/cts_finish.tcl flow/clock_nets.tcl \
  flow/stage_report.tcl
GRT_INPUTS   = flow/backend.mk flow/grt_prepare.tcl flow/port_buffers.tcl flow/lane_clock.tcl flow/clock_nets.tcl flow/route_report.tcl \
  flow/stage_report.tcl
ROUTE_INPUTS = flow/backend.mk
ECO_INPUTS   = flow/backend.mk flow/eco.tcl flow/port_buffers.tcl flow/stage_report.tcl
FINAL_INPUTS = flow/backend.mk flow/final_prepare.tcl flow/image.tcl

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/place.hash $(CTS_INPUTS),)

$(FLOW_STAMPS)/grt.hash: $(FLOW_STAMPS)/cts.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/cts.hash $(GRT_INPUTS),)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/grt.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/grt.hash $(ROUTE_INPUTS),)

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/route.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/route.hash $(ECO_INPUTS),)

$(FLOW_STAMPS)/final.hash: $(FLOW_STAMPS)/eco.hash FORCE
	$(call content_hash,$@,$(FLOW_STAMPS)/eco.hash $(FINAL_INPUTS),)

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.hash $(FLOW_STAMPS)/place.done
	$(ORFS_BACKEND) do-cts
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.hash $(FLOW_STAMPS)/cts.done
	$(ORFS_BACKEND) do-grt
	touch $@

# Detailed routing runs alone on the machine, on 14 threads: it took 2.8 minutes for the first tenth
# of its first pass there against 4.9 on 8, in about the same memory (19 against 18 GB at that
# point, run scan-1). The thread count is fixed, since the router's result depends on it.
ROUTE_CORES = 14

# The router's memory does not follow the thread count or the allocator: with jemalloc in place of
# glibc's malloc its first pass held 28 GB at a fifth of the die as with glibc (run mem-1).
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.hash $(FLOW_STAMPS)/grt.done
	$(ORFS_BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The ECO stage's recipe: $(1) is the flow's make call, $(2) its log folder and $(3) its results folder.
# The flow's run target pipes the log through tee, which hides the tool's exit status. When the ECO
# stops after writing the database with its threshold voltage swaps alone (its routing ran out of
# memory in runs route-5 and eco-3), that database goes on and the log says so; when it stops
# before, make stops.
define eco_stage
	rm -f $(2)/5_4_eco.log $(3)/5_4_eco.odb $(3)/5_4_eco_swaps.odb
	-$(1) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@if grep -q '^ECO: done' $(2)/5_4_eco.log; then \
	  cp $(3)/5_4_eco.odb $(3)/5_route.odb; \
	elif [ -f $(3)/5_4_eco_swaps.odb ]; then \
	  echo "ECO: WARNING: the ECO's routing did not finish; 5_4_eco_swaps.odb goes on, with what it left unrepaired" \
	    | tee -a $(2)/5_4_eco.log; \
	  cp $(3)/5_4_eco_swaps.odb $(3)/5_route.odb; \
	else \
	  echo "ECO: failed before its routing"; exit 1; \
	fi
endef

# ECO on the routed database (flow/eco.tcl), from 5_3_fillcell.odb to 5_4_eco.odb, which then
# stands in for 5_route.odb. Its detailed routing, when there is a change, runs alone like the first.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.hash $(FLOW_STAMPS)/route.done
	$(call eco_stage,$(ORFS_BACKEND),$(FLOW_WORK)/logs/asap7/txs/base,$(FLOW_RESULTS))
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.hash $(FLOW_STAMPS)/eco.done
	$(ORFS_BACKEND) do-finish do-gds
	ODB=$(FLOW_RESULTS)/6_final.odb IMAGE=$(FLOW_REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl
	touch $@

.PHONY: cts grt route eco final
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done
