# Release 1.3, release 1.2 with the SYNC block held behind a payload in progress and the core reset
# asserted asynchronously in the pipe and AHB domains. It is the grade's flow (grade/grade.mk) run on
# release 1.1's RTL and testbench with eco/release_1_3.patch over them, in a build folder of its own,
# so every grade-NAME target has a repair-NAME twin here. Release 1.0, 1.1 and 1.2 are not touched.

REPAIR_WORK     := build/repair
REPAIR_SETTINGS := GRADE_WORK=$(REPAIR_WORK) GRADE_DESIGN=repair/design.json \
  GRADE_PATCHES="eco/release_1_1.patch eco/release_1_3.patch" \
  GRADE_SIGNOFF="signoff run signoff/txs_repair.toml"

REPAIR_TARGETS = sources synth floorplan gp place trial cts grt route eco split final checks views \
  signoff tree-estimate check-floorplan early bench

.PHONY: $(addprefix repair-,$(REPAIR_TARGETS))
$(addprefix repair-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory $(REPAIR_SETTINGS) $(patsubst repair-%,grade-%,$@)
