# Hand-off views of the finished block. Included after flow/flow.mk, whose stamps and result folders they use.

VIEWS_WORK    := build/views
VIEWS_THREADS ?= 3
VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

.PHONY: views

# Each corner in a session of its own with only its Liberty loaded, because with both corners the
# fast model takes the slow clock-to-output delays. The views are read back before the target passes.
views: $(FLOW_STAMPS)/final.done
	rm -rf $(VIEWS_WORK)
	mkdir -p $(VIEWS_WORK)
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/views_abstract.tcl
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) CORNER=slow $(VIEWS_OPENROAD) scripts/views_corner.tcl
	ODB=$(VIEWS_ODB) VIEWS=$(VIEWS_WORK) CORNER=fast $(VIEWS_OPENROAD) scripts/views_corner.tcl
	test -s $(VIEWS_GDS)
	cp $(VIEWS_GDS) $(VIEWS_WORK)/txs.gds
	cp constraints/txs_func.sdc constraints/txs_shift.sdc $(VIEWS_WORK)/
	for corner in slow fast; do \
	  ODB=$(VIEWS_ODB) CORNER=$$corner WORK=$(VIEWS_WORK)/lane_window $(VIEWS_OPENROAD) scripts/lane_window.tcl \
	    > $(VIEWS_WORK)/lane_window_$$corner.log 2>&1; status=$$?; \
	  grep -v '^\[' $(VIEWS_WORK)/lane_window_$$corner.log >> $(VIEWS_WORK)/txs_lane_window.txt; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	VIEWS=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/views_check_abstract.tcl
	VIEWS=$(VIEWS_WORK) yosys -q -c scripts/views_check_netlist.tcl
	VIEWS=$(VIEWS_WORK) CORNER=slow $(VIEWS_STA) scripts/views_check_timing.tcl
	VIEWS=$(VIEWS_WORK) CORNER=fast $(VIEWS_STA) scripts/views_check_timing.tcl
	cd $(VIEWS_WORK) && ls -l txs.gds txs.lef txs.v txs_slow.lib txs_fast.lib txs_slow.spef txs_fast.spef \
	  txs_func.sdc txs_shift.sdc txs_lane_window.txt
