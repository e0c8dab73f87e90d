# Release 1.3, release 1.2 with the SYNC block held behind a payload in progress, the core reset
# asserted asynchronously in the pipe and AHB domains, and payload buffers and header room freed in
# any order of release. It is the grade's flow (grade/grade.mk) run on
# release 1.1's RTL and testbench with eco/release_1_3.patch over them, in a build folder of its own,
# so every grade-NAME target but grade-signoff has a repair-NAME twin here. Release 1.0, 1.1 and 1.2
# are not touched.

REPAIR_WORK     := build/repair
REPAIR_SETTINGS := GRADE_WORK=$(REPAIR_WORK) GRADE_DESIGN=repair/design.json \
  GRADE_PATCHES="eco/release_1_1.patch eco/release_1_3.patch" \
  GRADE_SIGNOFF="signoff run signoff/txs_repair.toml" GRADE_CORE_SPLIT_UM=120 GRADE_LANE_BLOCK="20 0.7" \
  GRADE_PIPE_DELAY="BUFx2_ASAP7_75t_SL"

REPAIR_TARGETS = sources synth floorplan gp place trial cts grt route eco split final checks views \
  tree-estimate check-floorplan early bench

.PHONY: $(addprefix repair-,$(REPAIR_TARGETS))
$(addprefix repair-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory $(REPAIR_SETTINGS) $(patsubst repair-%,grade-%,$@)

# Sign-off and the own checks side by side, as for the grade. The frozen comparison reads release
# 1.0's floorplan database, where its pins and M8/M9 mesh are made, so release 1.0 is built only that
# far here.
.PHONY: repair-signoff
repair-signoff: $(FLOW_STAMPS)/floorplan.done
	$(MAKE) --no-print-directory $(REPAIR_SETTINGS) grade-final
	status=0; \
	$(MAKE) --no-print-directory $(REPAIR_SETTINGS) grade-checks > $(REPAIR_WORK)/signoff-checks.log 2>&1 & checks=$$!; \
	signoff run signoff/txs_repair.toml $(RECORD) --out $(REPAIR_WORK)/signoff-full || status=1; \
	wait $$checks || status=1; \
	cat $(REPAIR_WORK)/signoff-checks.log; \
	repair=$$(cat $(REPAIR_WORK)/flow/results/asap7/txs/1ghz/5_2_route_repair_status.txt); \
	echo "repair-signoff: the route repair stage ended $$repair"; \
	[ "$$repair" != failed ] || status=1; \
	echo "repair-signoff: ended with status $$status"; \
	exit $$status
