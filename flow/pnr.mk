# Clock trees, repair, routing and hand-off views, included after flow/flow.mk

CHE_FINAL := $(CHE_BUILD)/final
CHE_VIEWS := $(CHE_BUILD)/views
CHE_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHE_CORNERS := ss tt ff
CHE_MODES := func shift
CHE_MODE_SDC := $(CHE_ROOT)/constraints/func.sdc $(CHE_ROOT)/constraints/shift.sdc
CHE_PNR_COMMON := $(CHE_CONFIG) $(CHE_ROOT)/flow/setup.tcl $(CHE_ROOT)/flow/corners.tcl

# An OpenROAD session whose stamp also keys on the environment it is given:
# stage name, input, script, further inputs, environment, output.
define pnr_stage
$(CHE_STAMPS)/$(1).sum: $(2) FORCE
	$$(call update_stamp,$(2) $(CHE_ROOT)/flow/$(3).tcl $(CHE_PNR_COMMON) $(4),$(5))

$(6): $(CHE_STAMPS)/$(1).sum
	@mkdir -p $(CHE_LOGS) $(CHE_REPORTS) $(CHE_FINAL) $(CHE_VIEWS)
	$(5) $(OPENROAD_RUN) -log $(CHE_LOGS)/$(1).log $(CHE_ROOT)/flow/$(3).tcl

.PHONY: $(1)
$(1): $(6)
endef

# clock trees, repair and routing
$(eval $(call pnr_stage,cts,$(CHE_RESULTS)/3_3_scan.odb,cts,$(CHE_SDC),,$(CHE_RESULTS)/4_1_cts.odb))
$(eval $(call pnr_stage,scan_order,$(CHE_RESULTS)/4_1_cts.odb,scan_order,$(CHE_ROOT)/flow/scan_common.tcl,,$(CHE_RESULTS)/4_1b_scan_order.odb))
$(eval $(call pnr_stage,repair_shift,$(CHE_RESULTS)/4_1b_scan_order.odb,repair,$(CHE_MODE_SDC),CHE_MODE=shift,$(CHE_RESULTS)/4_2_repair_shift.odb))
$(eval $(call pnr_stage,repair_func,$(CHE_RESULTS)/4_2_repair_shift.odb,repair,$(CHE_MODE_SDC),CHE_MODE=func,$(CHE_RESULTS)/4_3_repair.odb))
$(eval $(call pnr_stage,grt,$(CHE_RESULTS)/4_3_repair.odb,grt,$(CHE_SDC) $(CHE_ROOT)/flow/grt_layers.tcl,,$(CHE_RESULTS)/5_1_grt.odb))
$(eval $(call pnr_stage,grt_shift,$(CHE_RESULTS)/5_1_grt.odb,grt_shift,$(CHE_ROOT)/constraints/shift.sdc $(CHE_ROOT)/flow/grt_layers.tcl,,$(CHE_RESULTS)/5_1b_grt_shift.odb))
$(eval $(call pnr_stage,drt,$(CHE_RESULTS)/5_1b_grt_shift.odb,drt,$(CHE_ROOT)/flow/v1_keepout.tcl,,$(CHE_RESULTS)/5_2_route.odb))

# ECO on the routed block: repair on extracted wires, func then shift, each in
# a session of its own that leaves the edited nets unwired, then one detailed
# route of those nets in a fresh session.
$(eval $(call pnr_stage,eco_func,$(CHE_RESULTS)/5_2_route.odb,eco,$(CHE_MODE_SDC),CHE_MODE=func,$(CHE_RESULTS)/5_3_eco_func.odb))
$(eval $(call pnr_stage,eco_shift,$(CHE_RESULTS)/5_3_eco_func.odb,eco,$(CHE_MODE_SDC),CHE_MODE=shift,$(CHE_RESULTS)/5_3_eco_shift.odb))
$(eval $(call pnr_stage,eco_route,$(CHE_RESULTS)/5_3_eco_shift.odb,eco_route,$(CHE_ROOT)/flow/v1_keepout.tcl,,$(CHE_RESULTS)/5_4_eco.odb))
$(eval $(call pnr_stage,finish,$(CHE_RESULTS)/5_4_eco.odb,finish,,,$(CHE_FINAL)/che_node.spef))

# The database, DEF and netlist are written before the SPEF, in the same session.
$(CHE_FINAL)/che_node.odb $(CHE_FINAL)/che_node.def $(CHE_FINAL)/che_node.v: $(CHE_FINAL)/che_node.spef
	@test -f $@

.PHONY: repair route eco
repair: repair_func
route: drt
eco: eco_route

# GDS
# KLayout reads the LEF paths of the .lyt relative to the DEF's folder, so the
# technology file is written for that folder. Cells stay instances of the
# kit's GDS, and the fakerams, which have no layout, stay empty.
CHE_LEFS := $(CHE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(CHE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(CHE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(CHE_PLATFORM)/lef/fakeram_256x64.lef \
            $(CHE_PLATFORM)/lef/fakeram7_64x256.lef \
            $(CHE_PLATFORM)/lef/fakeram_256x128.lef
CHE_CELL_GDS := $(CHE_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(CHE_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
CHE_LYT := $(CHE_BUILD)/objects/che_node.lyt

$(CHE_STAMPS)/gds.sum: $(CHE_FINAL)/che_node.def FORCE
	$(call update_stamp,$(CHE_FINAL)/che_node.def $(CHE_PLATFORM)/KLayout/asap7.lyt $(CHE_LEFS) $(CHE_CELL_GDS))

$(CHE_FINAL)/che_node.gds: $(CHE_STAMPS)/gds.sum
	@mkdir -p $(dir $(CHE_LYT)) $(CHE_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(CHE_PLATFORM)/KLayout/asap7.lyt --output $(CHE_LYT) \
	  --lef-files $(CHE_LEFS) --reference-dir $(CHE_FINAL)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=che_node \
	  -rd in_def=$(CHE_FINAL)/che_node.def -rd in_files="$(CHE_CELL_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(CHE_BUILD)/objects/che_node.gds -rd tech_file=$(CHE_LYT) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CHE_LOGS)/gds.log 2>&1 || { tail $(CHE_LOGS)/gds.log; exit 1; }
	mv $(CHE_BUILD)/objects/che_node.gds $@

.PHONY: gds
gds: $(CHE_FINAL)/che_node.gds

# timing of the routed block, one mode a session, every corner from its SPEF
$(foreach mode,$(CHE_MODES),$(eval $(call pnr_stage,report_$(mode),$(CHE_FINAL)/che_node.spef,report,$(CHE_MODE_SDC) $(CHE_FINAL)/che_node.odb,CHE_MODE=$(mode),$(CHE_REPORTS)/final_$(mode).rpt)))

.PHONY: pnr_report
pnr_report: $(foreach mode,$(CHE_MODES),$(CHE_REPORTS)/final_$(mode).rpt)

# hand-off views
# Each Liberty view is written in a session of its own with one corner
# loaded. With several, the fast view takes the slow clock-to-output.
$(eval $(call pnr_stage,abstract,$(CHE_FINAL)/che_node.odb,abstract,,,$(CHE_VIEWS)/che_node.lef))
$(foreach corner,$(CHE_CORNERS),$(eval $(call pnr_stage,timing_model_$(corner),$(CHE_FINAL)/che_node.spef,timing_model,$(CHE_SDC) $(CHE_FINAL)/che_node.odb,CHE_CORNER=$(corner),$(CHE_VIEWS)/che_node_$(corner).lib)))

# The mode's constraints are written out resolved, so that the top reads them
# without the sign-off helper and the scan port lookups.
$(foreach mode,$(CHE_MODES),$(eval $(call pnr_stage,sdc_view_$(mode),$(CHE_FINAL)/che_node.spef,sdc_view,$(CHE_MODE_SDC) $(CHE_FINAL)/che_node.odb /opt/signoff/sdc.tcl,CHE_MODE=$(mode),$(CHE_VIEWS)/che_node_$(mode).sdc)))

$(CHE_VIEWS)/%: $(CHE_FINAL)/%
	cp $< $@

CHE_VIEW_FILES := che_node.lef $(foreach corner,$(CHE_CORNERS),che_node_$(corner).lib) \
                  $(foreach mode,$(CHE_MODES),che_node_$(mode).sdc)

.PHONY: views views_commit
views: $(addprefix $(CHE_VIEWS)/,$(CHE_VIEW_FILES) che_node.gds che_node.v che_node.spef)

# the views kept in the repository, which the sign-off compares with the rebuilt ones
views_commit: $(addprefix $(CHE_VIEWS)/,$(CHE_VIEW_FILES))
	@mkdir -p $(CHE_ROOT)/views
	cp $^ $(CHE_ROOT)/views/

.PHONY: pnr
pnr: gds pnr_report
