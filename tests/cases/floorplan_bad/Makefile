# make -f tests/cases/floorplan_bad/Makefile   (from the repository root, after the partition's global placement)
SHELL := /bin/bash

CASE_DIR := tests/cases/floorplan_bad
WORK_DIR := build/check_floorplan
BAD_DATABASE := $(WORK_DIR)/5_place_bad.odb
OPENROAD := openroad -no_init -no_splash -threads 2 -exit

.PHONY: floorplan-bad

# The copy has bank 0 turned to the orientation of bank 1, rl_valid moved to the south edge and every logic cell
# swapped to SLVT. The check must fail and name all three faults.
floorplan-bad:
	@mkdir -p $(WORK_DIR)
	$(OPENROAD) $(CASE_DIR)/damage.tcl > $(WORK_DIR)/damage.log 2>&1 || { tail -5 $(WORK_DIR)/damage.log; exit 1; }
	FLOW_LEVEL=rob_partition CHECK_DATABASE=$(BAD_DATABASE) CHECK_UTILISATION_LIMIT=53 \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(WORK_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL|n/a) |^check_floorplan' $(WORK_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan-bad: the check passed a damaged database"; exit 1; fi
	grep '^FAIL macros' $(WORK_DIR)/check.log | grep -qF 'a pair needs' \
	  || { echo "floorplan-bad: the turned bank was not reported"; exit 1; }
	grep '^FAIL pin_sides' $(WORK_DIR)/check.log | grep -qF 'rl_valid on the south edge' \
	  || { echo "floorplan-bad: the south pin was not reported"; exit 1; }
	grep -q '^FAIL slvt_share' $(WORK_DIR)/check.log \
	  || { echo "floorplan-bad: the SLVT share was not reported"; exit 1; }
	@echo "floorplan-bad: all three faults reported"
