# fayette-txs

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk
include grade/grade.mk
include repair/repair.mk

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

# Every release from its sources to GDS, each with the whole sign-off in both modes at every corner,
# the project's own checks and the hand-off views: release 1.0, release 1.1's ECO on 1.0's routed
# database, release 1.2, the 1 GHz grade, and release 1.3, the grade's flow on the repaired RTL. It
# takes hours and runs outside CI. RELEASES may name fewer for a working run; 1.0 is always built,
# since the others start from it or compare with it. Every step runs even after one fails, and the
# target fails when any did. RECORD=--record renews runs/signoff.csv.
#
# The machine holds one detailed router at a time (1.0's peaks near 45 GB), so the stages run in
# this order: both flows to global routing side by side, 1.0's routing alone, the grade's routing
# beside 1.0's last stages, then 1.0's and the ECO's sign-offs with their checks and views side by
# side, and the grade's sign-off and views last, once 1.0's sign-off, checks and views and the whole
# ECO branch have ended. Three sign-offs side by side ran out of memory (run route-10), and so did
# the grade's beside the ECO's with both releases' checks (run route-11). Release 1.3 goes to global
# routing beside the other two flows and takes its routing, sign-off and views alone at the end.
# 1.0's checks and views run in one make of their own (build/signoff-checks.log), the ECO's in
# another (build/eco/signoff.log), the grade's in a third (build/grade/signoff.log) and release
# 1.3's in a fourth (build/repair/signoff.log). A release
# whose flow failed leaves out its views and the releases built on it. scripts/equiv_bdd decides by
# BDD what the ECO's equivalence check leaves undecided, and stands in for the check's pending row.
RECORD   ?=
RELEASES ?= 1.0 1.1 1.2 1.3
signoff:
	mkdir -p build $(ECO_WORK) $(GRADE_WORK) $(REPAIR_WORK)
	status=0; grade_status=0; repair_status=0; \
	grade=$(if $(filter 1.2,$(RELEASES)),yes,); \
	repair=$(if $(filter 1.3,$(RELEASES)),yes,); \
	if [ -n "$$grade" ]; then \
	  $(MAKE) --no-print-directory grade-grt > $(GRADE_WORK)/signoff-front.log 2>&1 & front=$$!; \
	fi; \
	if [ -n "$$repair" ]; then \
	  $(MAKE) --no-print-directory repair-grt > $(REPAIR_WORK)/signoff-front.log 2>&1 & repair_front=$$!; \
	fi; \
	$(MAKE) --no-print-directory grt || status=1; \
	if [ -n "$$grade" ]; then wait $$front || grade_status=1; tail -n 5 $(GRADE_WORK)/signoff-front.log; fi; \
	if [ -n "$$repair" ]; then wait $$repair_front || repair_status=1; tail -n 5 $(REPAIR_WORK)/signoff-front.log; fi; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory route || status=1; \
	if [ -n "$$grade" ] && [ $$grade_status -eq 0 ]; then \
	  $(MAKE) --no-print-directory grade-route > $(GRADE_WORK)/signoff-route.log 2>&1 & route=$$!; \
	fi; \
	[ $$status -ne 0 ] || $(MAKE) --no-print-directory final || status=1; \
	if [ -n "$$grade" ] && [ $$grade_status -eq 0 ]; then \
	  wait $$route || grade_status=1; tail -n 5 $(GRADE_WORK)/signoff-route.log; \
	fi; \
	if [ $$status -eq 0 ]; then targets="checks views"; else targets=checks; fi; \
	$(MAKE) --no-print-directory -k -j 3 $$targets SCAN_ODB=$(FLOW_RESULTS)/6_final.odb \
	  VT_SHARE_ODB=$(FLOW_RESULTS)/6_final.odb CLOCK_TREE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  > build/signoff-checks.log 2>&1 & checks=$$!; \
	eco=; \
	if [ $$status -eq 0 ] && [ -n "$(filter 1.1,$(RELEASES))" ]; then \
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
	elif [ -n "$(filter 1.1,$(RELEASES))" ]; then \
	  echo "signoff: release 1.0's flow failed, so the ECO was not run"; \
	fi; \
	$(SIGNOFF) $(RECORD) --out build/signoff-full & signoff=$$!; \
	graded=; \
	if [ -n "$$grade" ] && [ $$status -eq 0 ] && [ $$grade_status -eq 0 ]; then \
	  ( grade_result=0; \
	    $(MAKE) --no-print-directory grade-final || grade_result=1; \
	    for job in $$signoff $$checks $$eco; do \
	      while kill -0 $$job 2>/dev/null; do sleep 30; done; \
	    done; \
	    echo "signoff: release 1.0's and the ECO's sign-offs, checks and views have ended; the grade's sign-off starts"; \
	    $(MAKE) --no-print-directory grade-signoff RECORD=$(RECORD) || grade_result=1; \
	    $(MAKE) --no-print-directory grade-views || grade_result=1; \
	    echo "signoff: release 1.2 ended with status $$grade_result"; \
	    exit $$grade_result ) > $(GRADE_WORK)/signoff.log 2>&1 & graded=$$!; \
	elif [ -n "$$grade" ]; then \
	  echo "signoff: release 1.0's or the grade's flow failed, so the grade was not signed off"; \
	fi; \
	wait $$signoff || status=1; \
	wait $$checks || status=1; \
	cat build/signoff-checks.log; \
	if [ -n "$$eco" ]; then wait $$eco || status=1; cat $(ECO_WORK)/signoff.log; \
	elif [ -n "$(filter 1.1,$(RELEASES))" ]; then status=1; fi; \
	if [ -n "$$graded" ]; then wait $$graded || status=1; cat $(GRADE_WORK)/signoff.log; \
	elif [ -n "$$grade" ]; then status=1; fi; \
	[ $$grade_status -eq 0 ] || status=1; \
	if [ -n "$$repair" ] && [ $$repair_status -eq 0 ]; then \
	  ( result=0; \
	    $(MAKE) --no-print-directory repair-final || result=1; \
	    if [ $$result -eq 0 ]; then \
	      $(MAKE) --no-print-directory repair-signoff RECORD=$(RECORD) || result=1; \
	      $(MAKE) --no-print-directory repair-views || result=1; \
	    fi; \
	    exit $$result ) > $(REPAIR_WORK)/signoff.log 2>&1 || repair_status=1; \
	  cat $(REPAIR_WORK)/signoff.log; \
	  echo "signoff: release 1.3 ended with status $$repair_status"; \
	elif [ -n "$$repair" ]; then \
	  echo "signoff: release 1.3's flow failed before global routing, so it was not signed off"; \
	fi; \
	[ $$repair_status -eq 0 ] || status=1; \
	echo "signoff: make signoff of releases $(RELEASES) ended with status $$status"; \
	exit $$status

# Continuous integration: the bench and its mutants, release 1.1's bench on its patched copy, and the
# 1 GHz grade's and release 1.3's benches at 1.0 ns, beside the flows of release 1.0 and of the
# grade through global placement, each with the floorplan and scan targets and the early sign-off on
# the database that it placed
ci:
	mkdir -p build $(ECO_WORK) $(GRADE_WORK) $(REPAIR_WORK)
	$(MAKE) --no-print-directory mutants > build/ci-mutants.log 2>&1 & \
	  pid=$$!; \
	  { $(MAKE) --no-print-directory eco-bench > $(ECO_WORK)/ci-bench.log 2>&1; \
	    $(MAKE) --no-print-directory grade-bench > $(GRADE_WORK)/ci-bench.log 2>&1; \
	    $(MAKE) --no-print-directory repair-bench > $(REPAIR_WORK)/ci-bench.log 2>&1; } & \
	  eco=$$!; \
	  { $(MAKE) --no-print-directory grade-gp && \
	    $(MAKE) --no-print-directory -j 2 PLACED=gp grade-check-floorplan grade-early; } > $(GRADE_WORK)/ci-flow.log 2>&1 & \
	  grade=$$!; \
	  $(MAKE) --no-print-directory PLACED=gp gp && $(MAKE) --no-print-directory -j 2 PLACED=gp check-floorplan early; flow=$$?; \
	  wait $$pid; bench=$$?; \
	  wait $$eco; \
	  wait $$grade; grade_flow=$$?; \
	  tail -n 40 build/ci-mutants.log; \
	  tail -n 20 $(ECO_WORK)/ci-bench.log; \
	  tail -n 20 $(GRADE_WORK)/ci-bench.log; \
	  tail -n 20 $(REPAIR_WORK)/ci-bench.log; \
	  tail -n 40 $(GRADE_WORK)/ci-flow.log; \
	  passed=0; failed=0; \
	  if [ $$bench -eq 0 ] && grep -q '^SIGNOFF PARTIAL' build/ci-mutants.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if grep -q '^SIGNOFF PARTIAL' $(ECO_WORK)/ci-bench.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if grep -q '^SIGNOFF PARTIAL' $(GRADE_WORK)/ci-bench.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if grep -q '^SIGNOFF PARTIAL' $(REPAIR_WORK)/ci-bench.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if [ $$flow -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if [ $$grade_flow -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]
