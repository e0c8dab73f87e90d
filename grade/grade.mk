# Release 1.2, the 1 GHz speed grade, in a flow variant and build folder of its own. Included after
# flow/flow.mk, whose hash function it uses. Release 1.0's and 1.1's sources and results are read,
# never written. Release 1.3 runs the same targets with its own folder, design file, patches and
# sign-off configuration given on the command line (repair/repair.mk).

GRADE_WORK    := build/grade
GRADE_DESIGN  := grade/design.json
GRADE_PATCHES := eco/release_1_1.patch
GRADE_SOURCES := $(GRADE_WORK)/src
GRADE_STAMPS  := $(GRADE_WORK)/stamps
GRADE_RESULTS := $(GRADE_WORK)/flow/results/asap7/txs/1ghz
GRADE_REPORTS := $(GRADE_WORK)/flow/reports/asap7/txs/1ghz
GRADE_LOGS    := $(GRADE_WORK)/flow/logs/asap7/txs/1ghz

# The grade's core period (ps), as its flow settings give it
GRADE_CORE_PERIOD := $(shell sed -n 's/^export TXS_CORE_PERIOD *= *//p' grade/variant.mk)

ORFS_GRADE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/grade/config.mk WORK_HOME=$(CURDIR)/$(GRADE_WORK)/flow FLOW_VARIANT=1ghz \
  NUM_CORES=8 HOLD_DEPTH=$(HOLD_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" GRADE_DESIGN=$(GRADE_DESIGN)

# Release 1.1's RTL and testbench, patched into a copy of their own
GRADE_SOURCE_INPUTS = $(GRADE_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*))

$(GRADE_STAMPS)/sources.hash: FORCE
	@mkdir -p $(GRADE_STAMPS)
	$(call content_hash,$@,$(GRADE_SOURCE_INPUTS),)

$(GRADE_STAMPS)/sources.done: $(GRADE_STAMPS)/sources.hash
	rm -rf $(GRADE_SOURCES)
	mkdir -p $(GRADE_SOURCES)
	cp -r rtl tb $(GRADE_SOURCES)/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Stage hashes, as in release 1.0's flow. Synthesis follows the patched RTL alone, so that a change
# of the testbench leaves the layout alone.
GRADE_NETLIST_INPUTS = $(GRADE_SOURCES)/rtl/*.sv $(GRADE_DESIGN) grade/config.mk grade/variant.mk flow/config.mk \
  flow/synth_arrays.tcl flow/synth_stat.tcl

$(GRADE_STAMPS)/netlist.hash: $(GRADE_STAMPS)/sources.done FORCE
	$(call content_hash,$@,$(GRADE_NETLIST_INPUTS),HOLD_DEPTH=$(HOLD_DEPTH) $(FLOW_DONT_USE) \
	  $(shell grep -m1 -E '^set\s+clk_period|-period' constraints/txs_func.sdc))

$(GRADE_STAMPS)/synth.hash: $(GRADE_STAMPS)/netlist.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/netlist.hash constraints/txs_func.sdc,)

$(GRADE_STAMPS)/floorplan.hash: $(GRADE_STAMPS)/synth.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/synth.hash $(FLOORPLAN_INPUTS),)

# The lanes' FIFOs and gearboxes held above their pins during global placement (release 1.3 only):
# GRADE_LANE_BAND gives regions, bottom and top in um, and GRADE_LANE_BLOCK fixed blocks, bottom in
# um and row fill. Both empty leave release 1.2's hashes and placement as they were.
GRADE_LANE_BAND ?=
GRADE_LANE_BLOCK ?=

$(GRADE_STAMPS)/place.hash: $(GRADE_STAMPS)/floorplan.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/floorplan.hash $(PLACE_INPUTS)$(if $(GRADE_LANE_BAND), grade/lane_regions.tcl)$(if $(GRADE_LANE_BLOCK), grade/lane_blocks.tcl),$(if $(GRADE_LANE_BAND),GRADE_LANE_BAND=$(GRADE_LANE_BAND))$(if $(GRADE_LANE_BLOCK),GRADE_LANE_BLOCK=$(GRADE_LANE_BLOCK)))

$(GRADE_STAMPS)/trial.hash: $(GRADE_STAMPS)/place.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/place.hash grade/trial_report.tcl grade/trial_repair.tcl grade/trial_image.tcl,)

# Synthesis for 1.0 ns, and its size as yosys counts it
$(GRADE_STAMPS)/netlist.done: $(GRADE_STAMPS)/netlist.hash | $(GRADE_STAMPS)/sources.done
	$(ORFS_GRADE) do-yosys-canonicalize do-yosys
	NETLIST=$(GRADE_RESULTS)/1_2_yosys.v REPORT=$(GRADE_WORK)/synth_cells.txt \
	  LIBS="$$($(ORFS_GRADE) print-LIB_FILES | sed 's/^LIB_FILES: //')" yosys -q -c flow/synth_stat.tcl
	cat $(GRADE_WORK)/synth_cells.txt
	touch $@

$(GRADE_STAMPS)/synth.done: $(GRADE_STAMPS)/synth.hash $(GRADE_STAMPS)/netlist.done
	cp constraints/txs_func.sdc $(GRADE_RESULTS)/1_2_yosys.sdc
	$(ORFS_GRADE) do-1_synth
	touch $@

$(GRADE_STAMPS)/floorplan.done: $(GRADE_STAMPS)/floorplan.hash $(GRADE_STAMPS)/synth.done
	$(ORFS_GRADE) do-floorplan
	touch $@

$(GRADE_STAMPS)/gp.done: $(GRADE_STAMPS)/place.hash $(GRADE_STAMPS)/floorplan.done
	$(if $(GRADE_LANE_BAND),ODB=$(GRADE_RESULTS)/2_floorplan.odb LANE_BAND="$(GRADE_LANE_BAND)" \
	  openroad -no_splash -exit grade/lane_regions.tcl)
	$(if $(GRADE_LANE_BLOCK),ODB=$(GRADE_RESULTS)/2_floorplan.odb LANE_BLOCK="$(GRADE_LANE_BLOCK)" \
	  openroad -no_splash -exit grade/lane_blocks.tcl)
	$(ORFS_GRADE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(if $(GRADE_LANE_BAND),ODB=$(GRADE_RESULTS)/3_3_place_gp.odb LANE_BAND= \
	  openroad -no_splash -exit grade/lane_regions.tcl)
	$(if $(GRADE_LANE_BLOCK),ODB=$(GRADE_RESULTS)/3_3_place_gp.odb LANE_BLOCK= \
	  openroad -no_splash -exit grade/lane_blocks.tcl)
	touch $@

$(GRADE_STAMPS)/place.done: $(GRADE_STAMPS)/place.hash $(GRADE_STAMPS)/gp.done
	$(ORFS_GRADE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	ODB=$(GRADE_RESULTS)/3_place.odb IMAGE=$(GRADE_REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl
	touch $@

# The floorplan and scan targets and the early sign-off on the grade's placed database, as for
# release 1.0 (PLACED=gp in CI)
GRADE_PLACED_ODB_gp    = $(GRADE_RESULTS)/3_3_place_gp.odb
GRADE_PLACED_ODB_place = $(GRADE_RESULTS)/3_place.odb

grade-check-floorplan: $(GRADE_STAMPS)/$(PLACED).done
	env FLOORPLAN_ODB=$(GRADE_RESULTS)/2_1_floorplan.odb PLACED_ODB=$(GRADE_PLACED_ODB_$(PLACED)) \
	  $$($(ORFS_GRADE) print-TARGET_UTILIZATION print-MAX_ROUTING_LAYER | sed 's/: /=/') \
	  openroad -no_init -no_splash -exit flow/check_floorplan.tcl

grade-early: $(GRADE_STAMPS)/$(PLACED).done
	$(GRADE_SIGNOFF) --early $(GRADE_PLACED_ODB_$(PLACED)) --out $(GRADE_WORK)/signoff-early

# From the clock tree on, as in release 1.0's flow, with the grade's settings over its own
ORFS_GRADE_BACKEND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/grade/backend.mk WORK_HOME=$(CURDIR)/$(GRADE_WORK)/flow FLOW_VARIANT=1ghz \
  NUM_CORES=8 HOLD_DEPTH=$(HOLD_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" GRADE_DESIGN=$(GRADE_DESIGN) \
  GRADE_CORE_SPLIT_UM=$(GRADE_CORE_SPLIT_UM) GRADE_PIPE_DELAY="$(GRADE_PIPE_DELAY)"

# Release 1.3 splits and moves core_clk drivers (grade/core_tree.tcl) and delays pipe_clk's root by
# the cells in GRADE_PIPE_DELAY (grade/pipe_delay.tcl); release 1.2 does neither.
GRADE_CORE_SPLIT_UM ?=
GRADE_PIPE_DELAY ?=
GRADE_BACKEND_INPUTS = grade/backend.mk grade/variant.mk grade/cts_finish.tcl grade/lane_tree.tcl \
  grade/core_tree.tcl$(if $(GRADE_PIPE_DELAY), grade/pipe_delay.tcl)

$(GRADE_STAMPS)/cts.hash: $(GRADE_STAMPS)/place.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/place.hash $(GRADE_BACKEND_INPUTS) $(CTS_INPUTS),GRADE_CORE_SPLIT_UM=$(GRADE_CORE_SPLIT_UM)$(if $(GRADE_PIPE_DELAY), GRADE_PIPE_DELAY=$(GRADE_PIPE_DELAY)))

$(GRADE_STAMPS)/grt.hash: $(GRADE_STAMPS)/cts.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/cts.hash $(GRT_INPUTS),)

$(GRADE_STAMPS)/route.hash: $(GRADE_STAMPS)/grt.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/grt.hash $(ROUTE_INPUTS),)

$(GRADE_STAMPS)/repair.hash: $(GRADE_STAMPS)/route.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/route.hash grade/grade.mk grade/route_check.tcl grade/route_repair.tcl,ROUTE_CORES=$(ROUTE_CORES))

$(GRADE_STAMPS)/eco.hash: $(GRADE_STAMPS)/repair.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/repair.hash $(ECO_INPUTS),)

$(GRADE_STAMPS)/split.hash: $(GRADE_STAMPS)/eco.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/eco.hash grade/eco_split.tcl flow/eco_route.tcl flow/eco_route_check.tcl,ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS))

$(GRADE_STAMPS)/final.hash: $(GRADE_STAMPS)/split.hash FORCE
	$(call content_hash,$@,$(GRADE_STAMPS)/split.hash $(FINAL_INPUTS),)

$(GRADE_STAMPS)/cts.done: $(GRADE_STAMPS)/cts.hash $(GRADE_STAMPS)/place.done
	$(ORFS_GRADE_BACKEND) do-cts
	touch $@

$(GRADE_STAMPS)/grt.done: $(GRADE_STAMPS)/grt.hash $(GRADE_STAMPS)/cts.done
	$(ORFS_GRADE_BACKEND) do-grt
	touch $@

# Detailed routing alone on the machine, on release 1.0's thread count. The router's database is
# kept as 5_2_route_router.odb for the repair below.
$(GRADE_STAMPS)/route.done: $(GRADE_STAMPS)/route.hash $(GRADE_STAMPS)/grt.done
	$(ORFS_GRADE_BACKEND) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	cp $(GRADE_RESULTS)/5_2_route.odb $(GRADE_RESULTS)/5_2_route_router.odb
	touch $@

# Markers that the router left unreported. In run grade-3 the router ended at 0 and left one M3
# corner spacing marker, which sign-off's routing and drc checks reported. grade/route_check.tcl
# finds such markers over the whole die, and grade/route_repair.tcl routes their nets again over the
# whole die, before the filler cells go in. A pin that the router then finds without access
# (DRT-1231, on the same untouched pin in a scratch trial and in the whole run at 05121c7) has its
# net routed again too, in a new attempt. The result is checked around the
# routed nets; markers left there add their nets to the next round, from the router's database
# again. A repair that does not end clean leaves the router's database in place, writes 'failed' to
# 5_2_route_repair_status.txt and fails make grade-signoff, whose routing check judges the marker.
# The stage's loop lives in this file, so the file's content is among its inputs.
GRADE_REPAIR_ROUNDS   = 3
GRADE_REPAIR_ATTEMPTS = 4
$(GRADE_STAMPS)/repair.done: $(GRADE_STAMPS)/repair.hash $(GRADE_STAMPS)/route.done
	rm -f $(GRADE_RESULTS)/5_2_route_repair* $(GRADE_RESULTS)/5_2_route_check* \
	  $(GRADE_LOGS)/5_2_route_check*.log $(GRADE_LOGS)/5_2_route_repair*.log
	cp $(GRADE_RESULTS)/5_2_route_router.odb $(GRADE_RESULTS)/5_2_route.odb
	ROUTE_CHECK_INPUT=$(CURDIR)/$(GRADE_RESULTS)/5_2_route_router.odb \
	  ROUTE_CHECK_NETS=$(CURDIR)/$(GRADE_RESULTS)/5_2_route_check_nets.txt \
	  $(ORFS_GRADE_BACKEND) run RUN_SCRIPT=$(CURDIR)/grade/route_check.tcl RUN_LOG_NAME_STEM=5_2_route_check
	grep -q '^Route check: done' $(GRADE_LOGS)/5_2_route_check.log
	results=$(CURDIR)/$(GRADE_RESULTS); status=failed; \
	if [ ! -s $$results/5_2_route_check_nets.txt ]; then \
	  echo "Route repair: the router left no marker"; status=clean; \
	else \
	  cp $$results/5_2_route_check_nets.txt $$results/5_2_route_repair_request.txt; \
	  round=1; while [ $$round -le $(GRADE_REPAIR_ROUNDS) ]; do \
	    attempt=1; routed=; \
	    while [ $$attempt -le $(GRADE_REPAIR_ATTEMPTS) ]; do \
	      log=$(GRADE_LOGS)/5_2_route_repair_$${round}_$$attempt.log; \
	      ROUTE_REPAIR_INPUT=5_2_route_router.odb ROUTE_REPAIR_OUTPUT=5_2_route_repair_$$round.odb \
	        ROUTE_REPAIR_NETS=$$results/5_2_route_repair_request.txt ROUTE_REPAIR_PINS=$$results/5_2_route_repair_pins.txt \
	        $(ORFS_GRADE_BACKEND) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/grade/route_repair.tcl \
	        RUN_LOG_NAME_STEM=5_2_route_repair_$${round}_$$attempt; \
	      if grep -q '^Route repair: done' $$log; then routed=yes; break; fi; \
	      pins=$$(sed -n -e 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' \
	        -e 's/.*\[ERROR DRT-1231\] No access point for \([^ ]*\).*/\1/p' $$log | sed 's/\.$$//'); \
	      if [ -z "$$pins" ]; then echo "Route repair: round $$round, attempt $$attempt stopped without a pin to add"; break; fi; \
	      if printf '%s\n' "$$pins" | grep -qxFf $$results/5_2_route_repair_pins.txt 2>/dev/null; then \
	        echo "Route repair: DRT-1231 again on a pin already added: $$pins"; break; fi; \
	      echo "Route repair: round $$round, attempt $$attempt: DRT-1231 on $$pins; its net is routed again too"; \
	      printf '%s\n' "$$pins" >> $$results/5_2_route_repair_pins.txt; \
	      attempt=$$((attempt + 1)); \
	    done; \
	    [ -n "$$routed" ] || break; \
	    ROUTE_CHECK_INPUT=$$results/5_2_route_repair_$$round.odb \
	      ROUTE_CHECK_AROUND=$$results/5_2_route_repair_nets.txt \
	      ROUTE_CHECK_NETS=$$results/5_2_route_check_nets_$$round.txt \
	      $(ORFS_GRADE_BACKEND) run RUN_SCRIPT=$(CURDIR)/grade/route_check.tcl RUN_LOG_NAME_STEM=5_2_route_check_$$round; \
	    grep -q '^Route check: done' $(GRADE_LOGS)/5_2_route_check_$$round.log || break; \
	    if [ ! -s $$results/5_2_route_check_nets_$$round.txt ]; then \
	      cp $$results/5_2_route_repair_$$round.odb $$results/5_2_route.odb; status=repaired; \
	      echo "Route repair: clean after round $$round"; break; \
	    fi; \
	    cat $$results/5_2_route_repair_nets.txt $$results/5_2_route_check_nets_$$round.txt | sort -u \
	      > $$results/5_2_route_repair_request.txt; \
	    round=$$((round + 1)); \
	  done; \
	fi; \
	echo $$status > $$results/5_2_route_repair_status.txt; \
	if [ $$status = failed ]; then echo "Route repair: FAILED; the router's database goes on with its markers"; fi
	$(ORFS_GRADE_BACKEND) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(GRADE_STAMPS)/eco.done: $(GRADE_STAMPS)/eco.hash $(GRADE_STAMPS)/repair.done
	$(call eco_stage,$(ORFS_GRADE_BACKEND),$(GRADE_LOGS),$(GRADE_RESULTS))
	touch $@

# Loads that the ECO's swaps leave over their slew limit get a buffer of their own, routed in
# windows of the database as in release 1.1's ECO (flow/eco.tcl's own second step routes the whole
# die from its extracted session, and crashed on the grade). The ECO then runs again on the result,
# in a variant folder of its own, and its database stands in for the routed one.
GRADE_SPLIT_RESULTS := $(GRADE_WORK)/flow/results/asap7/txs/1ghz_split
GRADE_SPLIT_LOGS    := $(GRADE_WORK)/flow/logs/asap7/txs/1ghz_split
GRADE_SPLIT_REPORTS := $(GRADE_WORK)/flow/reports/asap7/txs/1ghz_split
ORFS_GRADE_SPLIT = $(subst FLOW_VARIANT=1ghz,FLOW_VARIANT=1ghz_split,$(ORFS_GRADE_BACKEND))
GRADE_SPLIT_ROUTE_ENV = ECO_ROUTE_INPUT=$(CURDIR)/$(GRADE_SPLIT_RESULTS)/5_4_split_change.odb \
  ECO_ROUTE_NETS=$(CURDIR)/$(GRADE_SPLIT_RESULTS)/5_4_split_nets.txt \
  ECO_ROUTE_OUTPUT=$(CURDIR)/$(GRADE_SPLIT_RESULTS)/5_3_fillcell.odb \
  ECO_ROUTE_BLOCKAGES=$(CURDIR)/$(GRADE_SPLIT_RESULTS)/5_4_split_blockages.txt

$(GRADE_STAMPS)/split.done: $(GRADE_STAMPS)/split.hash $(GRADE_STAMPS)/eco.done
	rm -rf $(GRADE_SPLIT_RESULTS) $(GRADE_SPLIT_LOGS) $(GRADE_SPLIT_REPORTS)
	mkdir -p $(GRADE_SPLIT_RESULTS) $(GRADE_SPLIT_LOGS) $(GRADE_SPLIT_REPORTS)
	if grep -q '^ECO: done' $(GRADE_LOGS)/5_4_eco.log; then \
	  echo "ECO split: the ECO left nothing over a limit"; \
	else \
	  report=$$(ls -v $(GRADE_REPORTS)/5_4_eco_swap_*_electrical.rpt | tail -n 1); \
	  ECO_INPUT=$(CURDIR)/$(GRADE_RESULTS)/5_4_eco_swaps.odb ECO_REPORT=$(CURDIR)/$$report \
	    ECO_OUTPUT=$(CURDIR)/$(GRADE_SPLIT_RESULTS)/5_4_split_change.odb \
	    ECO_NETS=$(CURDIR)/$(GRADE_SPLIT_RESULTS)/5_4_split_nets.txt \
	    $(ORFS_GRADE_SPLIT) run RUN_SCRIPT=$(CURDIR)/grade/eco_split.tcl RUN_LOG_NAME_STEM=5_4_split_change; \
	  grep -q '^ECO split: done' $(GRADE_SPLIT_LOGS)/5_4_split_change.log || exit 1; \
	  for round in 1 2 3; do \
	    echo "ECO route: round $$round"; \
	    $(GRADE_SPLIT_ROUTE_ENV) $(ORFS_GRADE_SPLIT) NUM_CORES=$(ECO_ROUTE_THREADS) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_split_route_$$round; \
	    grep -q '^ECO route: done' $(GRADE_SPLIT_LOGS)/5_4_split_route_$$round.log || exit 1; \
	    $(GRADE_SPLIT_ROUTE_ENV) $(ORFS_GRADE_SPLIT) NUM_CORES=$(ECO_ROUTE_THREADS) run \
	      RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl RUN_LOG_NAME_STEM=5_4_split_route_check_$$round; \
	    if grep -q '^ECO route check: clean' $(GRADE_SPLIT_LOGS)/5_4_split_route_check_$$round.log; then break; fi; \
	    grep -q '^ECO route check: .* markers on routed nets' $(GRADE_SPLIT_LOGS)/5_4_split_route_check_$$round.log || exit 1; \
	    if [ $$round -eq 3 ]; then echo "ECO route: markers left after three rounds"; exit 1; fi; \
	  done; \
	  $(ORFS_GRADE_SPLIT) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; \
	  grep -q '^ECO: done' $(GRADE_SPLIT_LOGS)/5_4_eco.log || exit 1; \
	  cp $(GRADE_SPLIT_RESULTS)/5_4_eco.odb $(GRADE_RESULTS)/5_route.odb; \
	fi
	touch $@

$(GRADE_STAMPS)/final.done: $(GRADE_STAMPS)/final.hash $(GRADE_STAMPS)/split.done
	$(ORFS_GRADE_BACKEND) do-finish do-gds
	ODB=$(GRADE_RESULTS)/6_final.odb IMAGE=$(GRADE_REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl
	touch $@

# The trial's setup paths at SS, sorted by class, with the placement's estimated parasitics; a
# picture of their registers; and what a setup repair with ideal clocks makes of them, on a copy in
# memory that is not written back
GRADE_TRIAL_ENV = ODB=$(GRADE_RESULTS)/3_place.odb SDC=constraints/txs_func.sdc TXS_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
  LIBS="$$($(ORFS_GRADE) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(GRADE_STAMPS)/trial.done: $(GRADE_STAMPS)/trial.hash $(GRADE_STAMPS)/place.done
	$(GRADE_TRIAL_ENV) REPORT=$(GRADE_REPORTS)/3_place_classes.txt openroad -no_splash -exit grade/trial_report.tcl
	$(GRADE_TRIAL_ENV) IMAGE=$(GRADE_REPORTS)/3_place_failing.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit grade/trial_image.tcl
	$(GRADE_TRIAL_ENV) REPORT=$(GRADE_REPORTS)/3_place_repaired_classes.txt \
	  openroad -no_splash -threads 4 -exit grade/trial_repair.tcl > $(GRADE_LOGS)/3_place_trial_repair.log 2>&1
	grep 'Trial repair:' $(GRADE_LOGS)/3_place_trial_repair.log
	touch $@

# The project's own checks on the grade's final database at the grade's core period. Its clock trees
# are also held to release 1.0's insertion delays (route-9: 303.4 and 250.2 ps at SS, 215.5 and
# 158.8 ps at FF) within 15 ps, so that a chip's tree stays balanced.
GRADE_FINAL_ODB = $(GRADE_RESULTS)/6_final.odb
GRADE_CHECKS = $(MAKE) --no-print-directory -k TXS_CORE_PERIOD=$(GRADE_CORE_PERIOD) \
  CHECKS_NETLIST_STAMP=$(GRADE_STAMPS)/netlist.done CHECKS_FLOORPLAN_STAMP=$(GRADE_STAMPS)/final.done \
  CHECKS_PLACE_STAMP=$(GRADE_STAMPS)/final.done CLOCK_TREE_ODB=$(GRADE_FINAL_ODB) CLOCK_TREE_TOLERANCE=15

grade-checks: $(GRADE_STAMPS)/final.done $(GRADE_STAMPS)/netlist.done
	status=0; \
	$(GRADE_CHECKS) checks CHECKS_WORK=$(GRADE_WORK)/checks XCHECK_DESIGN=$(GRADE_DESIGN) \
	  XCHECK_NETLIST=$(GRADE_RESULTS)/1_2_yosys.v UTILIZATION_ODB=$(GRADE_FINAL_ODB) SCAN_ODB=$(GRADE_FINAL_ODB) \
	  SCAN_CHAINS=$(GRADE_REPORTS)/scan_chains.rpt VT_SHARE_ODB=$(GRADE_FINAL_ODB) \
	  LANE_WINDOW_ODB=$(GRADE_FINAL_ODB) ELECTRICAL_ODB=$(GRADE_FINAL_ODB) \
	  CLOCK_TREE_REFERENCE="core_clk 303.4 pipe_clk 250.2" || status=1; \
	$(GRADE_CHECKS) clock-tree-report CHECKS_WORK=$(GRADE_WORK)/checks_fast CLOCK_TREE_CORNER=fast \
	  CLOCK_TREE_REFERENCE="core_clk 215.5 pipe_clk 158.8" || status=1; \
	exit $$status

# The trees after global routing, with global-route parasitics, at both corners. They read 34 to
# 41 ps over the routed figures at SS and 19 to 27 ps at FF (run grade-3), so a tree is judged here
# before it is routed. The clock tree report's limits are for the routed tree, so its status is
# printed and not kept.
GRADE_ESTIMATE_ODB ?= $(GRADE_RESULTS)/5_1_grt.odb
grade-tree-estimate:
	for corner in slow fast; do \
	  ODB=$(GRADE_ESTIMATE_ODB) WORK=$(GRADE_WORK)/estimate/$$corner CLOCK_TREE_CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/clock_tree_report.tcl; \
	  echo "grade-tree-estimate: clock tree report at $$corner ended with status $$?"; \
	  ODB=$(GRADE_ESTIMATE_ODB) WORK=$(GRADE_WORK)/estimate/$$corner CLOCK_TREE_CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/lane_tree_report.tcl || exit 1; \
	done

# Hand-off views of the grade's final database, made and checked as release 1.0's, with the
# constraints at the grade's core period
grade-views: $(GRADE_STAMPS)/final.done
	TXS_CORE_PERIOD=$(GRADE_CORE_PERIOD) $(MAKE) --no-print-directory views-only VIEWS_WORK=$(GRADE_WORK)/views \
	  VIEWS_ODB=$(GRADE_FINAL_ODB) VIEWS_GDS=$(GRADE_RESULTS)/6_final.gds

# The grade's whole sign-off and its own checks, side by side, on its final database. The frozen
# comparison reads release 1.0's final database, so release 1.0 is built to the end first.
grade-signoff: $(GRADE_STAMPS)/final.done $(FLOW_STAMPS)/final.done
	status=0; \
	$(MAKE) --no-print-directory grade-checks > $(GRADE_WORK)/signoff-checks.log 2>&1 & checks=$$!; \
	$(GRADE_SIGNOFF) $(RECORD) --out $(GRADE_WORK)/signoff-full || status=1; \
	wait $$checks || status=1; \
	cat $(GRADE_WORK)/signoff-checks.log; \
	repair=$$(cat $(GRADE_RESULTS)/5_2_route_repair_status.txt); \
	echo "grade-signoff: the route repair stage ended $$repair"; \
	[ "$$repair" != failed ] || status=1; \
	echo "grade-signoff: ended with status $$status"; \
	exit $$status

.PHONY: grade-sources grade-synth grade-floorplan grade-gp grade-place grade-trial grade-bench \
  grade-cts grade-grt grade-route grade-eco grade-split grade-final grade-checks grade-views grade-signoff \
  grade-tree-estimate grade-check-floorplan grade-early
grade-sources: $(GRADE_STAMPS)/sources.done
grade-synth: $(GRADE_STAMPS)/synth.done
grade-floorplan: $(GRADE_STAMPS)/floorplan.done
grade-gp: $(GRADE_STAMPS)/gp.done
grade-place: $(GRADE_STAMPS)/place.done
grade-trial: $(GRADE_STAMPS)/trial.done
grade-cts: $(GRADE_STAMPS)/cts.done
grade-grt: $(GRADE_STAMPS)/grt.done
grade-route: $(GRADE_STAMPS)/repair.done
grade-eco: $(GRADE_STAMPS)/eco.done
grade-split: $(GRADE_STAMPS)/split.done
grade-final: $(GRADE_STAMPS)/final.done

GRADE_SIGNOFF = signoff run signoff/txs_1ghz.toml

# Testbench runs on release 1.1's RTL at 1.0 ns, as sign-off runs them
grade-bench: $(GRADE_STAMPS)/sources.done
	$(GRADE_SIGNOFF) --only lock,design,bench --out $(GRADE_WORK)/signoff-bench
