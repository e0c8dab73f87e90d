# fayette-txs

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk

SIGNOFF = signoff run signoff/txs.toml

.PHONY: model bench mutants ci signoff

# Murphi models, outside CI
model:
	model/run.sh

# Testbench runs on the RTL, as sign-off runs them
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-mutants

# The whole level from its sources to GDS, the whole sign-off in both modes at every corner, and the
# project's own checks and the hand-off views on the routed database, which run beside sign-off in
# one make of their own (build/signoff-checks.log). It takes hours and runs outside CI. Every step
# runs even after one fails, and the target fails when any did. RECORD=--record renews
# runs/signoff.csv.
# When the flow fails, the views are left out, since their make would start the failed stage again
# beside sign-off.
RECORD ?=
signoff:
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	if [ $$status -eq 0 ]; then targets="checks views"; else targets=checks; fi; \
	$(MAKE) --no-print-directory -k -j 3 $$targets SCAN_ODB=$(FLOW_RESULTS)/6_final.odb \
	  VT_SHARE_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_TREE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  > build/signoff-checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) $(RECORD) --out build/signoff-full || status=1; \
	wait $$checks || status=1; \
	cat build/signoff-checks.log; \
	echo "signoff: make signoff ended with status $$status"; \
	exit $$status

# Continuous integration: the bench and its mutants beside the flow through global placement, with
# the floorplan and scan targets and the early sign-off on the database that it placed
ci:
	mkdir -p build
	$(MAKE) --no-print-directory mutants > build/ci-mutants.log 2>&1 & \
	  pid=$$!; \
	  $(MAKE) --no-print-directory PLACED=gp gp && $(MAKE) --no-print-directory -j 2 PLACED=gp check-floorplan early; flow=$$?; \
	  wait $$pid; bench=$$?; \
	  tail -n 40 build/ci-mutants.log; \
	  passed=0; failed=0; \
	  if [ $$bench -eq 0 ] && grep -q '^SIGNOFF PARTIAL' build/ci-mutants.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if [ $$flow -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]
