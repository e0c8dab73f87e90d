# fayette-txs

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk
include grade/grade.mk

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

# Release 1.0 from its sources to GDS and release 1.1's ECO on 1.0's routed database, each with
# the whole sign-off in both modes at every corner, and the project's own checks and the hand-off
# views on each routed database. It takes hours and runs outside CI. Every step runs even after one
# fails, and the target fails when any did. RECORD=--record renews runs/signoff.csv.
# 1.0's checks and views run beside its sign-off in one make of their own (build/signoff-checks.log),
# and the ECO's flow, checks, views and sign-off in another (build/eco/signoff.log). When 1.0's flow
# fails, its views and the ECO are left out, since their make would start the failed stage again.
# scripts/equiv_bdd decides by BDD what the ECO's equivalence check leaves undecided, and stands in
# for the check's pending row.
RECORD ?=
signoff:
	mkdir -p build $(ECO_WORK)
	status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	if [ $$status -eq 0 ]; then targets="checks views"; else targets=checks; fi; \
	$(MAKE) --no-print-directory -k -j 3 $$targets SCAN_ODB=$(FLOW_RESULTS)/6_final.odb \
	  VT_SHARE_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_TREE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  > build/signoff-checks.log 2>&1 & checks=$$!; \
	eco=; \
	if [ $$status -eq 0 ]; then \
	  ( eco_status=0; \
	    $(MAKE) --no-print-directory eco-synth eco-layout || eco_status=1; \
	    if [ $$eco_status -eq 0 ]; then \
	      $(MAKE) --no-print-directory -k -j 2 eco-checks eco-views > $(ECO_WORK)/signoff-checks.log 2>&1 & eco_checks=$$!; \
	      $(ECO_SIGNOFF) $(RECORD) --out $(ECO_WORK)/signoff-full || eco_status=1; \
	      scripts/equiv_bdd --equiv $(ECO_WORK)/signoff-full/equiv || eco_status=1; \
	      wait $$eco_checks || eco_status=1; \
	      cat $(ECO_WORK)/signoff-checks.log; \
	    fi; \
	    echo "signoff: the ECO ended with status $$eco_status"; \
	    exit $$eco_status ) > $(ECO_WORK)/signoff.log 2>&1 & eco=$$!; \
	else \
	  echo "signoff: release 1.0's flow failed, so the ECO was not run"; \
	fi; \
	$(SIGNOFF) $(RECORD) --out build/signoff-full || status=1; \
	wait $$checks || status=1; \
	cat build/signoff-checks.log; \
	if [ -n "$$eco" ]; then wait $$eco || status=1; cat $(ECO_WORK)/signoff.log; else status=1; fi; \
	echo "signoff: make signoff ended with status $$status"; \
	exit $$status

# Continuous integration: the bench and its mutants, release 1.1's bench on its patched copy and the
# 1 GHz grade's bench at 1.0 ns, beside the flow through global placement, with the floorplan and
# scan targets and the early sign-off on the database that it placed
ci:
	mkdir -p build $(ECO_WORK) $(GRADE_WORK)
	$(MAKE) --no-print-directory mutants > build/ci-mutants.log 2>&1 & \
	  pid=$$!; \
	  { $(MAKE) --no-print-directory eco-bench > $(ECO_WORK)/ci-bench.log 2>&1; \
	    $(MAKE) --no-print-directory grade-bench > $(GRADE_WORK)/ci-bench.log 2>&1; } & \
	  eco=$$!; \
	  $(MAKE) --no-print-directory PLACED=gp gp && $(MAKE) --no-print-directory -j 2 PLACED=gp check-floorplan early; flow=$$?; \
	  wait $$pid; bench=$$?; \
	  wait $$eco; \
	  tail -n 40 build/ci-mutants.log; \
	  tail -n 20 $(ECO_WORK)/ci-bench.log; \
	  tail -n 20 $(GRADE_WORK)/ci-bench.log; \
	  passed=0; failed=0; \
	  if [ $$bench -eq 0 ] && grep -q '^SIGNOFF PARTIAL' build/ci-mutants.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if grep -q '^SIGNOFF PARTIAL' $(ECO_WORK)/ci-bench.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if grep -q '^SIGNOFF PARTIAL' $(GRADE_WORK)/ci-bench.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if [ $$flow -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]
