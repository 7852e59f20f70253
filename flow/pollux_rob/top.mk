# The top's stages, after the partition's views. Each reruns when the content
# of its inputs changes, as in flow/flow.mk.

TOP_THREADS := 4
TOP_DIR := build/pollux_rob
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs
TOP_ENV := FLOW_LEVEL=pollux_rob FLOW_THREADS=$(TOP_THREADS) TMPDIR=/tmp

# the whole RTL, with the partition kept as a black box
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_VIEWS := $(PARTITION_DIR)/rob_partition.lef $(PARTITION_DIR)/rob_partition_slow.lib $(PARTITION_DIR)/rob_partition_fast.lib
TOP_SETTINGS := flow/common/platform.tcl flow/pollux_rob/config.tcl
TOP_LOAD := $(TOP_SETTINGS) flow/common/load.tcl flow/common/report.tcl sdc/pollux_rob.func.sdc sdc/pollux_rob.common.sdc \
  upf/pollux_rob.upf flow/pollux_rob/upf.tcl

.PHONY: top-synth top-floorplan top-pdn top-global top-place

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-global: $(TOP_DIR)/4_place_global.odb
top-place: $(TOP_DIR)/5_place.odb $(TOP_DIR)/reports/5_place.png

# synthesis
$(TOP_STAMPS)/1_synth: flow-force
	@$(FLOW_STAMP) $@ $(TOP_RTL) $(TOP_SETTINGS) flow/pollux_rob/synth.tcl

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/1_synth
	@mkdir -p $(TOP_LOGS) $(TOP_DIR)/reports
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(FLOW_TIME) -o $(TOP_LOGS)/1_synth.time \
	  yosys -q -c flow/pollux_rob/synth.tcl -l $(TOP_LOGS)/1_synth.log

# floorplan, partitions, keep-out, pins and scan flops
$(TOP_STAMPS)/2_floorplan: $(TOP_DIR)/1_synth.v $(TOP_VIEWS) flow-force
	@$(FLOW_STAMP) $@ $< $(TOP_VIEWS) $(TOP_LOAD) flow/common/floorplan.tcl flow/common/scan_swap.tcl \
	  flow/pollux_rob/floorplan.tcl flow/pollux_rob/macros.tcl flow/pollux_rob/pins.tcl

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/2_floorplan
	$(TOP_ENV) $(FLOW_TIME) -o $(TOP_LOGS)/2_floorplan.time \
	  $(FLOW_OPENROAD) flow/common/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/2_floorplan.log; exit 1; }

# power grid and bumps
$(TOP_STAMPS)/3_pdn: $(TOP_DIR)/2_floorplan.odb flow-force
	@$(FLOW_STAMP) $@ $< $(TOP_LOAD) flow/pollux_rob/pdn.tcl flow/pollux_rob/ground_straps.tcl scripts/bumps.py

$(TOP_DIR)/3_pdn.odb: $(TOP_STAMPS)/3_pdn
	$(TOP_ENV) $(FLOW_TIME) -o $(TOP_LOGS)/3_pdn.time \
	  $(FLOW_OPENROAD) flow/pollux_rob/pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/3_pdn.log; exit 1; }

# global placement and top chains
$(TOP_STAMPS)/4_place_global: $(TOP_DIR)/3_pdn.odb flow-force
	@$(FLOW_STAMP) $@ $< $(TOP_LOAD) flow/pollux_rob/place_global.tcl flow/pollux_rob/place.tcl \
	  flow/pollux_rob/units.tcl flow/pollux_rob/scan_stitch.tcl flow/pollux_rob/scan_enable.tcl \
	  flow/common/isolation.tcl

$(TOP_DIR)/4_place_global.odb: $(TOP_STAMPS)/4_place_global
	$(TOP_ENV) $(FLOW_TIME) -o $(TOP_LOGS)/4_place_global.time \
	  $(FLOW_OPENROAD) flow/pollux_rob/place_global.tcl > $(TOP_LOGS)/4_place_global.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/4_place_global.log; exit 1; }

# repair and detailed placement
$(TOP_STAMPS)/5_place: $(TOP_DIR)/4_place_global.odb flow-force
	@$(FLOW_STAMP) $@ $< $(TOP_LOAD) flow/common/place_detail.tcl flow/pollux_rob/place.tcl flow/common/isolation.tcl

$(TOP_DIR)/5_place.odb: $(TOP_STAMPS)/5_place
	$(TOP_ENV) $(FLOW_TIME) -o $(TOP_LOGS)/5_place.time \
	  $(FLOW_OPENROAD) flow/common/place_detail.tcl > $(TOP_LOGS)/5_place.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/5_place.log; exit 1; }

# layout pictures of any stage, and the congestion map of the global route
$(TOP_STAMPS)/%_image: $(TOP_DIR)/%.odb flow-force
	@$(FLOW_STAMP) $@ $< $(TOP_SETTINGS) flow/pollux_rob/image.tcl flow/pollux_rob/place.tcl flow/pollux_rob/route.tcl

$(TOP_DIR)/reports/%.png: $(TOP_STAMPS)/%_image
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen FLOW_IMAGE_STAGE=$* \
	  openroad -no_init -no_splash -gui flow/pollux_rob/image.tcl > $(TOP_LOGS)/$*_image.log 2>&1
	@test -s $@ || { tail -5 $(TOP_LOGS)/$*_image.log; exit 1; }
