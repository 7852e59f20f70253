SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF := signoff run
SIGNOFF_JOBS := 8
PARTITION_CONFIG := signoff/rob_partition.toml
TOP_CONFIG := signoff/pollux_rob.toml
CHECK_THREADS := 2

.DEFAULT_GOAL := ci

include flow/flow.mk
include flow/pollux_rob/top.mk
include flow/route.mk
include flow/sw_off.mk
include flow/checks.mk

$(eval $(call route_stages,partition,$(PARTITION_DIR),$(PARTITION_ENV),$(PARTITION_LOAD),,rob_partition))
$(eval $(call route_stages,top,$(TOP_DIR),$(TOP_ENV),$(TOP_LOAD),$(PARTITION_DIR)/9_final.gds,pollux_rob))

.PHONY: ci bench bench-partition bench-top mutants coverage early check-floorplan model partition-global signoff handoff flat-timing upf-bad isolation-bad xreset-sim-fails \
  apb-split apb-split-fails check-sw-off-case check-sw-off-case-bad

# continuous integration
ci: bench mutants coverage partition-global early check-floorplan xreset-sim xreset-sim-fails apb-split apb-split-fails \
  check-sw-off-case check-sw-off-case-bad

partition-global: build/rob_partition/4_place_global.odb

# The two bench levels, coverage, mutants and the flow each build their own simulator or database,
# so they run side by side (make -j5 ci); only the mutant check waits for the top's bench.
bench: bench-partition bench-top

bench-partition:
	$(SIGNOFF) $(PARTITION_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/rob_partition.bench

bench-top:
	$(SIGNOFF) $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/pollux_rob.bench

mutants: bench-top
	$(SIGNOFF) $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/pollux_rob.mutants

coverage:
	$(SIGNOFF) $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/pollux_rob.coverage

early: build/rob_partition/4_place_global.odb build/pollux_rob/1_synth.v | check-floorplan
	$(SIGNOFF) $(PARTITION_CONFIG) -j $(SIGNOFF_JOBS) --early build/rob_partition/4_place_global.odb --out build/signoff/rob_partition.early
	$(SIGNOFF) $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --early build/pollux_rob/1_synth.v --out build/signoff/pollux_rob.early

# the partition is held to the 53% of RTL freeze from its first placement on
check-floorplan: build/rob_partition/4_place_global.odb
	FLOW_LEVEL=rob_partition CHECK_DATABASE=build/rob_partition/4_place_global.odb CHECK_UTILISATION_LIMIT=53 \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl
	$(MAKE) -f tests/cases/floorplan_bad/Makefile

# every output of partitions 4 to 7 held at its clamp by the func_sw_off constraints
# The partition stays a black box, so the check needs only the top's synthesized netlist.
check-sw-off-case: $(TOP_DIR)/1_synth.v
	@mkdir -p build/checks
	sta -no_init -exit scripts/check_sw_off_case.tcl > build/checks/sw_off_case.log 2>&1; \
	  status=$$?; tail -1 build/checks/sw_off_case.log; exit $$status

# the same check with the constant on the CLAMP register alone must fail
check-sw-off-case-bad: $(TOP_DIR)/1_synth.v
	@mkdir -p build/checks
	! CASE_SDC=tests/cases/sw_off_case_bad.sdc sta -no_init -exit scripts/check_sw_off_case.tcl \
	  > build/checks/sw_off_case_bad.log 2>&1
	tail -1 build/checks/sw_off_case_bad.log
	grep -q '^open: u_part4/.* reaches u_clamp4\.' build/checks/sw_off_case_bad.log

# the four-state reset simulation must fail on its damaged copy
xreset-sim-fails:
	@mkdir -p build/checks
	! $(MAKE) --no-print-directory xreset-sim-bad > build/checks/xreset_bad.log 2>&1
	grep -q 'FAIL: unknown values on control outputs' build/checks/xreset_bad.log

# the APB slave against a core reset that each register takes on its own, and the copy of it
# that reads the asynchronous flag directly, which must fail
apb-split:
	python3 scripts/apb_split_check.py --out build/checks/apb_split

apb-split-fails:
	@mkdir -p build/checks
	! python3 scripts/apb_split_check.py --rtl tests/cases/apb_split_bad.sv --out build/checks/apb_split \
	  > build/checks/apb_split_bad.log 2>&1
	grep -q 'failed assertion apb_split_formal.no_hang' build/checks/apb_split_bad.log
	grep -q 'failed assertion apb_split_formal.issued' build/checks/apb_split_bad.log

# full rebuild and sign-off, outside continuous integration
# Every level is rebuilt to GDS and judged whole. make -k signoff goes on past a failing step, so that
# one run shows every miss.
signoff: signoff-partition signoff-top signoff-sw-off flat-timing check-final sw-off-sim scan-sim-partition scan-sim-top xreset-sim

# The top's power counts each partition at its own run's figure, read from build/signoff/rob_partition,
# and without that run it counts none (runs/r17), so the partition's run comes first. Its verdict reaches
# make through the top's levels check, so that make -k still judges the top when the partition fails.
signoff-partition: partition-final
	-$(SIGNOFF) $(PARTITION_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/rob_partition

# The committed bump list, which the sign-off configuration includes, must be the one that the top's
# power grid stage wrote. It is checked ahead of the top's later stages, so that a stale list stops a
# serial make before the hours of the top's routing.
power-sources: $(TOP_DIR)/3_pdn.odb
	@cmp $(TOP_DIR)/power_sources.toml flow/pollux_rob/power_sources.toml \
	  || { echo "flow/pollux_rob/power_sources.toml differs from the grid's: copy $(TOP_DIR)/power_sources.toml"; exit 1; }
.PHONY: power-sources

signoff-top: power-sources top-final signoff-partition
	$(SIGNOFF) $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/pollux_rob

# IR drop of VDD with VDD_SW off
signoff-sw-off: power-sources top-final signoff-partition
	$(SIGNOFF) signoff/pollux_rob_sw_off.toml -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/pollux_rob_sw_off

# flat timing across both levels, every mode, slow and fast
FLAT_RUNS := $(foreach mode,func func_sw_off shift,$(foreach corner,SS FF,build/flat_timing/$(mode).$(corner).rpt))

flat-timing: $(FLAT_RUNS)

build/flat_timing/%.rpt: partition-final top-final
	@mkdir -p build/flat_timing
	FLAT_MODE=$(word 1,$(subst ., ,$*)) FLAT_CORNER=$(word 2,$(subst ., ,$*)) \
	  sta -no_init -exit scripts/flat_timing.tcl > build/flat_timing/$*.log 2>&1; \
	  status=$$?; tail -1 build/flat_timing/$*.log; exit $$status

# floorplan and scan targets on the routed databases
check-final: partition-final top-final
	FLOW_LEVEL=rob_partition CHECK_DATABASE=build/rob_partition/9_final.odb CHECK_UTILISATION_LIMIT=measure \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl
	FLOW_LEVEL=pollux_rob CHECK_DATABASE=build/pollux_rob/9_final.odb \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_floorplan.tcl
	$(MAKE) -f tests/cases/rails_bad/Makefile

# hand-off views of both levels
HANDOFF_DIR := build/handoff

handoff: partition-final partition-views top-final
	mkdir -p $(HANDOFF_DIR)/rob_partition $(HANDOFF_DIR)/pollux_rob
	cp $(PARTITION_DIR)/9_final.gds $(PARTITION_DIR)/9_final.v $(PARTITION_DIR)/9_final.spef \
	  $(PARTITION_DIR)/rob_partition.lef $(PARTITION_DIR)/rob_partition_slow.lib $(PARTITION_DIR)/rob_partition_fast.lib \
	  $(PARTITION_DIR)/rob_partition_typical.lib sdc/rob_partition.func.sdc sdc/rob_partition.shift.sdc \
	  $(HANDOFF_DIR)/rob_partition/
	cp $(TOP_DIR)/9_final.gds $(TOP_DIR)/9_final.v $(TOP_DIR)/9_final.spef sdc/pollux_rob.common.sdc \
	  sdc/pollux_rob.func.sdc sdc/pollux_rob.func_sw_off.sdc sdc/pollux_rob.shift.sdc upf/pollux_rob.upf \
	  $(HANDOFF_DIR)/pollux_rob/

# the power intent's isolation check on a copy that moves partition 3 into the switched domain
upf-bad: $(TOP_DIR)/2_floorplan.odb
	openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit tests/cases/upf_bad/check.tcl

# the isolation check on a copy of the placed top with a buffer ahead of a clamp gate
ISOLATION_DATABASE ?= $(TOP_DIR)/5_place.odb

isolation-bad: $(ISOLATION_DATABASE)
	@mkdir -p build/check_isolation
	ISOLATION_DATABASE=$(ISOLATION_DATABASE) openroad -no_init -no_splash -threads $(CHECK_THREADS) \
	  -exit tests/cases/isolation_bad/check.tcl > build/check_isolation/check.log 2>&1; \
	  status=$$?; grep -E '^(iso_|isolation)' build/check_isolation/check.log; exit $$status
	grep -q '^iso_sw_outputs: u_part4/rl_valid reaches isolation_bad_buffer ' build/check_isolation/check.log

# a flush of partition 0 against descriptors waiting in its arrival FIFO, outside continuous integration
PROBE_DIR := build/probe_flush
PROBE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PROBE_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
PROBE_SOURCES := $(PROBE_RTL) $(wildcard rtl/macro_models/*.sv) tb/rob_tb_pkg.sv tests/cases/probe_flush_tb.sv

$(PROBE_DIR)/probe_flush: $(PROBE_SOURCES)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, so the ASAP7 cell models can't be found"; exit 1; }
	@mkdir -p $(PROBE_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module probe_flush_tb \
	  -Mdir $(PROBE_DIR)/obj -j $(CHECK_THREADS) -o probe_flush $(PROBE_SOURCES) $(PROBE_CELLS) \
	  > $(PROBE_DIR)/build.log 2>&1 || { tail -20 $(PROBE_DIR)/build.log; exit 1; }
	cp $(PROBE_DIR)/obj/probe_flush $@

probe-flush: $(PROBE_DIR)/probe_flush
	$< > $(PROBE_DIR)/probe_flush.log 2>&1; grep -E '^([0-9]+ trials|failing trials)' $(PROBE_DIR)/probe_flush.log; \
	  grep -qx PASS $(PROBE_DIR)/probe_flush.log && echo PASS || { echo FAIL; exit 1; }

# The checker must reject a damaged copy of its expectation in a trial that passes undamaged: the
# first descriptor's length altered, then its handle dropped from the outstanding set.
probe-flush-bad: $(PROBE_DIR)/probe_flush
	$< +control > $(PROBE_DIR)/control.log 2>&1; grep -qx PASS $(PROBE_DIR)/control.log
	$< +control +damage=1 > $(PROBE_DIR)/damage_length.log 2>&1; grep -qx FAIL $(PROBE_DIR)/damage_length.log
	grep -q '^FAIL cycle [0-9]* trial 1: handle 1 left as ' $(PROBE_DIR)/damage_length.log
	$< +control +damage=2 > $(PROBE_DIR)/damage_dropped.log 2>&1; grep -qx FAIL $(PROBE_DIR)/damage_dropped.log
	grep -q '^FAIL cycle [0-9]* trial 1: released handle 1 (psn 0) is not outstanding' $(PROBE_DIR)/damage_dropped.log
	@echo "probe-flush-bad: both damaged expectations rejected"

.PHONY: probe-flush probe-flush-bad

# protocol and pipeline models, outside continuous integration
model:
	$(MAKE) -C murphi

# pictures for the run records, from each level's placement picture
runs/img/%_5_place.png: build/%/reports/5_place.png
	@mkdir -p runs/img
	convert $< -resize 700x -colors 32 $@

pictures: runs/img/rob_partition_5_place.png runs/img/pollux_rob_5_place.png
.PHONY: pictures
