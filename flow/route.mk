# Clock tree, routing, final files and GDS of one level. Each stage reruns
# when the content of its inputs changes, as in flow/flow.mk.
#   $(call route_stages,PREFIX,DIR,ENV,LOAD,EXTRA_GDS,DESIGN[,CTS_SCRIPTS])

KLAYOUT_TEMPLATE := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# The stage runs the first of its scripts; the others are those that it sources.
define route_stage
$(2)/stamps/$(4): $(2)/$(5) flow-force
	@$$(FLOW_STAMP) $$@ $$< $(3) $(6) $(2:build/%=flow/%)/place.tcl $(2:build/%=flow/%)/route.tcl \
	  flow/common/isolation.tcl

$(2)/$(4).odb: $(2)/stamps/$(4)
	$(1) $$(FLOW_TIME) -o $(2)/logs/$(4).time \
	  $$(FLOW_OPENROAD) $(firstword $(6)) > $(2)/logs/$(4).log 2>&1 \
	  || { tail -20 $(2)/logs/$(4).log; exit 1; }
endef

define route_stages
$(call route_stage,$(3),$(2),$(4),6_cts,5_place.odb,$(or $(7),flow/common/cts.tcl))
$(call route_stage,$(3),$(2),$(4),7_route_global,6_cts.odb,flow/common/route_global.tcl)
$(call route_stage,$(3),$(2),$(4),8_route,7_route_global.odb,flow/common/route_detail.tcl)
$(call route_stage,$(3),$(2),$(4),8_hold,8_route.odb,flow/common/route_hold.tcl flow/common/route_detail.tcl flow/common/eco_hold.tcl flow/common/port_hold.tcl)
$(call route_stage,$(3),$(2),$(4),8_eco,8_hold.odb,flow/common/eco.tcl flow/common/eco_hold.tcl flow/common/port_hold.tcl)
$(call route_stage,$(3),$(2),$(4),9_final,8_eco.odb,flow/common/final.tcl)

$(2)/9_final.def $(2)/9_final.v $(2)/9_final.spef: $(2)/9_final.odb
	@test -s $$@

# GDS
# The layer file names its LEFs relative to the DEF's folder, so it is written there.
$(2)/stamps/9_final_gds: $(2)/9_final.def flow-force
	@$$(FLOW_STAMP) $$@ $$< $(5) $$(KLAYOUT_TEMPLATE)

$(2)/9_final.gds: $(2)/stamps/9_final_gds
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KLAYOUT_TEMPLATE) \
	  --output $(2)/klayout.lyt --reference-dir $(2) \
	  --lef-files $$(shell $(3) tclsh scripts/lef_list.tcl)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' $$(FLOW_TIME) -o $(2)/logs/9_final_gds.time \
	  klayout -zz -rd design_name=$(6) -rd in_def=$(2)/9_final.def \
	  -rd in_files="$$(CELL_GDS) $(5)" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(2)/logs/9_final_gds.log 2>&1 \
	  || { tail -20 $(2)/logs/9_final_gds.log; exit 1; }

$(1)-cts: $(2)/6_cts.odb
$(1)-route: $(2)/8_route.odb
$(1)-final: $(2)/9_final.odb $(2)/9_final.gds
.PHONY: $(1)-cts $(1)-route $(1)-final
endef
