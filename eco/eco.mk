# Release 1.1, a functional ECO on release 1.0's routed database. Included after flow/flow.mk,
# whose stamps, hashes and result folders it uses. Release 1.0's sources and scripts are read, never
# written.

ECO_WORK          := build/eco
ECO_SOURCES       := $(ECO_WORK)/src
ECO_STAMPS        := $(ECO_WORK)/stamps
ECO_SYNTH_RESULTS := $(ECO_WORK)/synth/results/asap7/txs/base
ECO_RESULTS       := $(ECO_WORK)/flow/results/asap7/txs/eco
ECO_LOGS          := $(ECO_WORK)/flow/logs/asap7/txs/eco
ECO_REPORTS       := $(ECO_WORK)/flow/reports/asap7/txs/eco

# Patched copy of the RTL and the testbench
ECO_SOURCE_INPUTS = eco/release_1_1.patch $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

$(ECO_STAMPS)/sources.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_hash,$@,$(ECO_SOURCE_INPUTS),)

$(ECO_STAMPS)/sources.done: $(ECO_STAMPS)/sources.hash
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < eco/release_1_1.patch
	touch $@

# Synthesis of the patched RTL with release 1.0's settings. Its netlist is what equivalence
# compares the ECO's final netlist with.
ECO_ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/eco/synth.mk WORK_HOME=$(CURDIR)/$(ECO_WORK)/synth FLOW_VARIANT=base \
  NUM_CORES=8 HOLD_DEPTH=$(HOLD_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/sources.hash FORCE
	$(call content_hash,$@,$(ECO_STAMPS)/sources.hash eco/design.json eco/synth.mk flow/config.mk flow/synth_arrays.tcl \
	  constraints/txs_func.sdc,HOLD_DEPTH=$(HOLD_DEPTH) $(FLOW_DONT_USE))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash $(ECO_STAMPS)/sources.done
	$(ECO_ORFS_SYNTH) do-yosys-canonicalize do-yosys
	touch $@

# The change on a copy of 1.0's final database, its routing, and the rest of 1.0's back end from
# the ECO stage on, in a flow variant of its own
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/backend.mk WORK_HOME=$(CURDIR)/$(ECO_WORK)/flow FLOW_VARIANT=eco \
  NUM_CORES=8 HOLD_DEPTH=$(HOLD_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ECO_ROUTE_THREADS = 4

$(ECO_STAMPS)/layout.hash: $(FLOW_STAMPS)/final.hash FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_hash,$@,$(FLOW_STAMPS)/final.hash eco/eco.mk eco/release_1_1.tcl flow/eco_route.tcl \
	  flow/eco_route_check.tcl $(ECO_INPUTS) $(FINAL_INPUTS),ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS))

# The flow's run target pipes the log through tee, which hides the tool's exit status, so each
# step is judged by its last line.
$(ECO_STAMPS)/change.done: $(ECO_STAMPS)/layout.hash $(FLOW_STAMPS)/final.done
	rm -rf $(ECO_WORK)/flow
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_start.odb
	ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/6_start.odb ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_3_eco_change.odb \
	  ECO_NETS=$(CURDIR)/$(ECO_RESULTS)/5_3_eco_nets.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/release_1_1.tcl RUN_LOG_NAME_STEM=5_3_eco_change
	grep -q '^ECO 1.1: done' $(ECO_LOGS)/5_3_eco_change.log
	touch $@

# Routing of the changed nets in windows of the database, then a check of their spacing in the
# whole database. The router cannot see corner spacing against the nets that it holds fixed, so a
# marker on a routed net goes back to it as an obstruction, and the nets are routed again from the
# change, up to three times.
ECO_ROUTE_ENV = ECO_ROUTE_INPUT=$(CURDIR)/$(ECO_RESULTS)/5_3_eco_change.odb \
  ECO_ROUTE_NETS=$(CURDIR)/$(ECO_RESULTS)/5_3_eco_nets.txt ECO_ROUTE_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_3_fillcell.odb \
  ECO_ROUTE_BLOCKAGES=$(CURDIR)/$(ECO_RESULTS)/5_3_eco_blockages.txt

$(ECO_STAMPS)/route.done: $(ECO_STAMPS)/change.done
	rm -f $(ECO_RESULTS)/5_3_eco_blockages.txt $(ECO_RESULTS)/5_3_fillcell.odb
	for round in 1 2 3; do \
	  echo "ECO route: round $$round"; \
	  $(ECO_ROUTE_ENV) /usr/bin/time -v -o $(ECO_LOGS)/5_3_eco_route_$$round.time \
	    $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_3_eco_route_$$round; \
	  grep -E 'Elapsed|Maximum resident' $(ECO_LOGS)/5_3_eco_route_$$round.time; \
	  grep -q '^ECO route: done' $(ECO_LOGS)/5_3_eco_route_$$round.log || exit 1; \
	  $(ECO_ROUTE_ENV) $(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl \
	    RUN_LOG_NAME_STEM=5_3_eco_route_check_$$round; \
	  if grep -q '^ECO route check: clean' $(ECO_LOGS)/5_3_eco_route_check_$$round.log; then break; fi; \
	  grep -q '^ECO route check: .* markers on routed nets' $(ECO_LOGS)/5_3_eco_route_check_$$round.log || exit 1; \
	  if [ $$round -eq 3 ]; then echo "ECO route: markers left after three rounds"; exit 1; fi; \
	done
	touch $@

# The repair step of 1.0 (flow/eco.tcl) on the routed change, then finishing and GDS as in 1.0
$(ECO_STAMPS)/repair.done: $(ECO_STAMPS)/route.done
	rm -f $(ECO_LOGS)/5_4_eco.log $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_4_eco_swaps.odb
	-$(ECO_ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q '^ECO: done' $(ECO_LOGS)/5_4_eco.log
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	touch $@

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/repair.done
	$(ECO_ORFS) do-finish do-gds
	ODB=$(ECO_RESULTS)/6_final.odb IMAGE=$(ECO_REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl
	touch $@

.PHONY: eco-sources eco-synth eco-layout eco-bench eco-checks eco-views eco-signoff
eco-sources: $(ECO_STAMPS)/sources.done
eco-synth: $(ECO_STAMPS)/synth.done
eco-layout: $(ECO_STAMPS)/final.done

ECO_SIGNOFF = signoff run signoff/txs_eco.toml

# Testbench runs on the patched RTL, as sign-off runs them
eco-bench: $(ECO_STAMPS)/sources.done
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_WORK)/signoff-bench

# The project's own checks and the hand-off views on the ECO's database. Scan chains are those of
# 1.0, which the ECO leaves as they are.
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
eco-checks: $(ECO_STAMPS)/final.done $(ECO_STAMPS)/synth.done
	$(MAKE) --no-print-directory -k checks CHECKS_WORK=$(ECO_WORK)/checks XCHECK_DESIGN=eco/design.json \
	  XCHECK_NETLIST=$(ECO_SYNTH_RESULTS)/1_2_yosys.v UTILIZATION_ODB=$(ECO_FINAL_ODB) SCAN_ODB=$(ECO_FINAL_ODB) \
	  VT_SHARE_ODB=$(ECO_FINAL_ODB) CLOCK_TREE_ODB=$(ECO_FINAL_ODB) LANE_WINDOW_ODB=$(ECO_FINAL_ODB) \
	  ELECTRICAL_ODB=$(ECO_FINAL_ODB)

eco-views: $(ECO_STAMPS)/final.done
	$(MAKE) --no-print-directory views-only VIEWS_WORK=$(ECO_WORK)/views VIEWS_ODB=$(ECO_FINAL_ODB) \
	  VIEWS_GDS=$(ECO_RESULTS)/6_final.gds
