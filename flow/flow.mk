flow_previous_goal := $(.DEFAULT_GOAL)

# four threads a stage unless make is given FLOW_THREADS, so that two partition trials or a
# trial and the top run side by side
FLOW_THREADS ?= 4
# A stage reruns when the content of its inputs changes. Its stamp holds their
# hashes and is rewritten only on a change, so make compares the stage output
# with the stamp's date alone.
FLOW_STAMP := python3 scripts/stamp.py
FLOW_TIME := /usr/bin/time -f "%e s, %M kB peak"
FLOW_OPENROAD := openroad -no_init -no_splash -exit

PARTITION_DIR := build/rob_partition
PARTITION_STAMPS := $(PARTITION_DIR)/stamps
PARTITION_LOGS := $(PARTITION_DIR)/logs
PARTITION_ENV := FLOW_LEVEL=rob_partition FLOW_THREADS=$(FLOW_THREADS) TMPDIR=/tmp

# rtl list, from the design file when it has one
PARTITION_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rob_partition.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(PARTITION_RTL)),)
PARTITION_RTL := rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/rob_*.sv)))
endif

PARTITION_SETTINGS := flow/common/platform.tcl flow/rob_partition/config.tcl
PARTITION_LOAD := $(PARTITION_SETTINGS) flow/common/load.tcl flow/common/report.tcl sdc/rob_partition.func.sdc

.PHONY: partition-synth partition-floorplan partition-pdn partition-place partition-clean flow-force

partition-synth: $(PARTITION_DIR)/1_synth.v
partition-floorplan: $(PARTITION_DIR)/2_floorplan.odb
partition-pdn: $(PARTITION_DIR)/3_pdn.odb
partition-place: $(PARTITION_DIR)/5_place.odb $(PARTITION_DIR)/reports/5_place.png

partition-clean:
	rm -rf $(PARTITION_DIR)

flow-force:

# synthesis
$(PARTITION_STAMPS)/1_synth: flow-force
	@$(FLOW_STAMP) $@ $(PARTITION_RTL) $(PARTITION_SETTINGS) flow/common/synth.tcl

$(PARTITION_DIR)/1_synth.v: $(PARTITION_STAMPS)/1_synth
	@mkdir -p $(PARTITION_LOGS) $(PARTITION_DIR)/reports
	$(PARTITION_ENV) RTL_FILES="$(PARTITION_RTL)" $(FLOW_TIME) -o $(PARTITION_LOGS)/1_synth.time \
	  yosys -q -c flow/common/synth.tcl -l $(PARTITION_LOGS)/1_synth.log

# floorplan, macros, pins, taps and scan flops
$(PARTITION_STAMPS)/2_floorplan: $(PARTITION_DIR)/1_synth.v flow-force
	@$(FLOW_STAMP) $@ $< $(PARTITION_LOAD) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
	  flow/rob_partition/floorplan.tcl flow/rob_partition/macros.tcl flow/rob_partition/pins.tcl

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_STAMPS)/2_floorplan
	$(PARTITION_ENV) $(FLOW_TIME) -o $(PARTITION_LOGS)/2_floorplan.time \
	  $(FLOW_OPENROAD) flow/common/floorplan.tcl > $(PARTITION_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/2_floorplan.log; exit 1; }

# power grid
$(PARTITION_STAMPS)/3_pdn: $(PARTITION_DIR)/2_floorplan.odb flow-force
	@$(FLOW_STAMP) $@ $< $(PARTITION_LOAD) flow/common/pdn.tcl flow/rob_partition/grid.tcl

$(PARTITION_DIR)/3_pdn.odb: $(PARTITION_STAMPS)/3_pdn
	$(PARTITION_ENV) $(FLOW_TIME) -o $(PARTITION_LOGS)/3_pdn.time \
	  $(FLOW_OPENROAD) flow/common/pdn.tcl > $(PARTITION_LOGS)/3_pdn.log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/3_pdn.log; exit 1; }

# global placement and scan stitching
$(PARTITION_STAMPS)/4_place_global: $(PARTITION_DIR)/3_pdn.odb flow-force
	@$(FLOW_STAMP) $@ $< $(PARTITION_LOAD) flow/common/place_global.tcl flow/common/scan_stitch.tcl \
	  flow/rob_partition/place.tcl

$(PARTITION_DIR)/4_place_global.odb: $(PARTITION_STAMPS)/4_place_global
	$(PARTITION_ENV) $(FLOW_TIME) -o $(PARTITION_LOGS)/4_place_global.time \
	  $(FLOW_OPENROAD) flow/common/place_global.tcl > $(PARTITION_LOGS)/4_place_global.log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/4_place_global.log; exit 1; }

# repair and detailed placement
$(PARTITION_STAMPS)/5_place: $(PARTITION_DIR)/4_place_global.odb flow-force
	@$(FLOW_STAMP) $@ $< $(PARTITION_LOAD) flow/common/place_detail.tcl flow/rob_partition/place.tcl \
	  flow/common/isolation.tcl

$(PARTITION_DIR)/5_place.odb: $(PARTITION_STAMPS)/5_place
	$(PARTITION_ENV) $(FLOW_TIME) -o $(PARTITION_LOGS)/5_place.time \
	  $(FLOW_OPENROAD) flow/common/place_detail.tcl > $(PARTITION_LOGS)/5_place.log 2>&1 \
	  || { tail -20 $(PARTITION_LOGS)/5_place.log; exit 1; }

# layout picture
$(PARTITION_STAMPS)/5_place_image: $(PARTITION_DIR)/5_place.odb flow-force
	@$(FLOW_STAMP) $@ $< $(PARTITION_SETTINGS) flow/common/image.tcl

$(PARTITION_DIR)/reports/5_place.png: $(PARTITION_STAMPS)/5_place_image
	$(PARTITION_ENV) QT_QPA_PLATFORM=offscreen FLOW_IMAGE_STAGE=5_place \
	  openroad -no_init -no_splash -gui flow/common/image.tcl > $(PARTITION_LOGS)/5_place_image.log 2>&1
	@test -s $@ || { tail -5 $(PARTITION_LOGS)/5_place_image.log; exit 1; }


# abstract and timing views for the top, one corner a session
# They come from the routed partition with its parasitics. PARTITION_VIEW_SOURCE=5_place.odb
# gives estimates from the placed partition, so that the top can be placed before the partition is routed.
# Its clock is ideal there, so those views have no insertion delay, and the top's tree built on them
# delayed the partition clock pins by 2,709 buffers that could not be legalised (runs/r09).
PARTITION_VIEW_SOURCE ?= 9_final.odb
PARTITION_VIEW_INPUTS := $(PARTITION_DIR)/$(PARTITION_VIEW_SOURCE) \
  $(if $(filter 9_final.odb,$(PARTITION_VIEW_SOURCE)),$(PARTITION_DIR)/9_final.spef)

$(PARTITION_STAMPS)/views: $(PARTITION_VIEW_INPUTS) flow-force
	@$(FLOW_STAMP) $@ $(PARTITION_VIEW_INPUTS) $(PARTITION_SETTINGS) flow/rob_partition/place.tcl \
	  flow/common/views.tcl sdc/rob_partition.func.sdc

$(PARTITION_DIR)/rob_partition.lef: $(PARTITION_STAMPS)/views
	for corner in SS FF TT; do \
	  $(PARTITION_ENV) FLOW_CORNER=$$corner FLOW_VIEW_SOURCE=$(PARTITION_VIEW_SOURCE) \
	    $(FLOW_OPENROAD) flow/common/views.tcl > $(PARTITION_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(PARTITION_LOGS)/views_$$corner.log; exit 1; }; \
	done

partition-views: $(PARTITION_DIR)/rob_partition.lef
.PHONY: partition-views

$(PARTITION_DIR)/rob_partition_slow.lib $(PARTITION_DIR)/rob_partition_fast.lib $(PARTITION_DIR)/rob_partition_typical.lib: $(PARTITION_DIR)/rob_partition.lef
	@test -s $@

# the including Makefile keeps its own default goal
.DEFAULT_GOAL := $(flow_previous_goal)
