# Hand-off views of the finished block and their checks. Included after flow/flow.mk, whose stamps and result folders they use.

VIEWS_WORK      ?= build/views
VIEWS_THREADS   ?= 3
VIEWS_ODB       ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS       ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_CORNERS   ?= SS TT FF
VIEWS_MODES     ?= func shift
VIEWS_TIMEOUT   ?= 3600
VIEWS_PYTHON    ?= python3
VIEWS_OPENROAD   = timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA        = timeout $(VIEWS_TIMEOUT) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Largest difference in ps between a port slack of a timing model and the flat netlist's. The model's
# output tables hold the flat arrivals at their load points, and the flat netlist sees the constraints'
# loads of 5 and 10 fF in between. The arrival is flat below about 10 fF, where the output wire's
# resistance shields the load, and rises past it, so reading it linearly between points 2.88 and 5.76
# fF apart misses by up to 2 ps at SS (route-4).
VIEWS_TOLERANCE ?= 3

VIEWS_STEPS = $(VIEWS_WORK)/work/abstract.done $(VIEWS_WORK)/txs.gds $(VIEWS_WORK)/txs_func.sdc \
  $(VIEWS_WORK)/txs_shift.sdc $(VIEWS_WORK)/txs_lane_window.txt $(VIEWS_WORK)/work/check_abstract.done \
  $(VIEWS_WORK)/work/check_netlist.done \
  $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/work/check_timing_$(mode)_$(corner).done))

.PHONY: views views-only views-steps

views: $(FLOW_STAMPS)/final.done
	$(MAKE) --no-print-directory views-only

# The views of any routed database, without the flow's stamps: make views-only VIEWS_ODB=... VIEWS_GDS=...
# The folder is emptied first, so that no view of another database is left in it. Two sessions
# run at once.
views-only:
	test -n "$(VIEWS_WORK)" && rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)/work
	$(MAKE) --no-print-directory -j 2 views-steps
	cd $(VIEWS_WORK) && ls -l txs.gds txs.lef txs.v $(foreach corner,$(VIEWS_CORNERS),txs_$(corner).spef \
	  $(foreach mode,$(VIEWS_MODES),txs_$(mode)_$(corner).lib txs_$(mode)_$(corner)_min.lib)) \
	  txs_func.sdc txs_shift.sdc txs_lane_window.txt txs_scan_chains.txt

views-steps: $(VIEWS_STEPS)

# LEF, netlist and the parasitics of every corner
$(VIEWS_WORK)/work/abstract.done:
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/views_abstract.tcl
	touch $@

$(VIEWS_WORK)/txs.gds:
	test -s $(VIEWS_GDS)
	cp $(VIEWS_GDS) $@

# Constraints with the reference pins and helpers resolved, since the project's files source the
# sign-off tool's helper
$(VIEWS_WORK)/txs_%.sdc: constraints/txs_%.sdc $(VIEWS_WORK)/work/abstract.done
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) MODE=$* $(VIEWS_OPENROAD) scripts/views_sdc.tcl

# Timing models of one mode and corner, the stem being mode_corner: the model for max analysis and
# one for min analysis with the earliest arrivals at the outputs
$(VIEWS_WORK)/work/model_%.done: $(VIEWS_WORK)/work/abstract.done
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_OPENROAD) scripts/views_corner.tcl
	$(VIEWS_PYTHON) scripts/views_model.py --model $(VIEWS_WORK)/work/txs_$*.model \
	  --arrivals $(VIEWS_WORK)/work/txs_$*.arrivals --max $(VIEWS_WORK)/txs_$*.lib --min $(VIEWS_WORK)/txs_$*_min.lib
	touch $@

# Lane pin window, each corner in a session of its own on the extraction of the views. The session's
# status is kept so that the report is written even when a window edge is missed.
$(VIEWS_WORK)/work/lane_window_%.log: $(VIEWS_WORK)/work/abstract.done
	mkdir -p $(VIEWS_WORK)/work/lane_window
	cp $(VIEWS_WORK)/txs_$*.spef $(VIEWS_WORK)/work/lane_window/txs_$(if $(filter SS,$*),slow,fast).spef
	ODB=$(VIEWS_ODB) CORNER=$(if $(filter SS,$*),slow,fast) WORK=$(VIEWS_WORK)/work/lane_window REUSE_SPEF=1 \
	  $(VIEWS_OPENROAD) scripts/lane_window.tcl > $@.part 2>&1; echo $$? > $@.status
	rm -f $(VIEWS_WORK)/work/lane_window/txs_$(if $(filter SS,$*),slow,fast).spef
	mv $@.part $@

$(VIEWS_WORK)/txs_lane_window.txt: $(VIEWS_WORK)/work/lane_window_SS.log $(VIEWS_WORK)/work/lane_window_FF.log
	$(VIEWS_PYTHON) scripts/lane_window_report.py --database $(VIEWS_ODB) --out $@ \
	  --log SS $(VIEWS_WORK)/work/lane_window_SS.log --log FF $(VIEWS_WORK)/work/lane_window_FF.log
	for corner in SS FF; do \
	  test "$$(cat $(VIEWS_WORK)/work/lane_window_$$corner.log.status)" = 0 || \
	    { echo "views: FAIL: lane window session at $$corner ended with status $$(cat $(VIEWS_WORK)/work/lane_window_$$corner.log.status)"; exit 1; }; \
	done

# Checks of the views against the database
$(VIEWS_WORK)/work/check_abstract.done: $(VIEWS_WORK)/work/abstract.done
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/views_check_abstract.tcl
	touch $@

$(VIEWS_WORK)/work/check_netlist.done: $(VIEWS_WORK)/work/abstract.done
	ODB=$(VIEWS_ODB) OUT=$(VIEWS_WORK)/work/database.netlist $(VIEWS_OPENROAD) scripts/views_database_netlist.tcl
	$(VIEWS_PYTHON) scripts/views_check_netlist.py --netlist $(VIEWS_WORK)/txs.v \
	  --database $(VIEWS_WORK)/work/database.netlist --chains 16 --listing $(VIEWS_WORK)/txs_scan_chains.txt
	VIEWS=$(VIEWS_WORK) timeout $(VIEWS_TIMEOUT) yosys -q -c scripts/views_check_netlist.tcl
	touch $@

$(VIEWS_WORK)/work/check_timing_%.done: $(VIEWS_WORK)/work/model_%.done
	VIEWS=$(VIEWS_WORK) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(VIEWS_STA) scripts/views_check_timing.tcl
	VIEWS=$(VIEWS_WORK) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) TOLERANCE=$(VIEWS_TOLERANCE) \
	  $(VIEWS_STA) scripts/views_check_timing_model.tcl
	touch $@
