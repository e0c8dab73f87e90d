# fayette-txs

include flow/flow.mk
include scripts/checks.mk

SIGNOFF = signoff run signoff/txs.toml

.PHONY: model bench mutants ci signoff

# Murphi models, outside CI
model:
	model/run.sh

# Testbench runs on the RTL, as sign-off runs them
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff-mutants

# Continuous integration: the bench and its mutants beside the flow through placement
ci:
	mkdir -p build
	$(MAKE) --no-print-directory mutants > build/ci-mutants.log 2>&1 & \
	  pid=$$!; \
	  $(MAKE) --no-print-directory place check-floorplan early; flow=$$?; \
	  wait $$pid; bench=$$?; \
	  tail -n 40 build/ci-mutants.log; \
	  passed=0; failed=0; \
	  if [ $$bench -eq 0 ] && grep -q '^SIGNOFF PARTIAL' build/ci-mutants.log; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  if [ $$flow -eq 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ]
