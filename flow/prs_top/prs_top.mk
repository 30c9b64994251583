# prs_top build steps

# prs_top sources as the design file lists them, the tile left as a black box,
# with the flow's own constraints
TOP_DESIGN := designs/prs_top.json
TOP_RTL := $(filter-out rtl/tile/%,$(shell python3 -c 'import json; print(*json.load(open("$(TOP_DESIGN)"))["files"])'))
TOP_DESIGN_SDC := $(shell python3 -c 'import json; print(*json.load(open("$(TOP_DESIGN)"))["flow"]["sdc"])')
TOP_SDC := $(TOP_DESIGN_SDC) flow/prs_top/flow.sdc

TOP_CONFIG := $(CURDIR)/flow/prs_top/config.mk
TOP_WORK := $(CURDIR)/build/flow/prs_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/prs_top/base
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
TOP_FLOW = $(call flow,$(TOP_CONFIG),$(TOP_WORK)) $(addprefix -o ,$(TOP_NETLIST))
TOP_TILE_VIEWS = $(call flow_value,$(TOP_CONFIG),$(TOP_WORK),TILE_LEF TILE_SLOW_LIB TILE_FAST_LIB)

TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(wildcard flow/prs_top/floorplan.py flow/prs_top/macro_place.tcl \
  flow/prs_top/pins.tcl flow/prs_top/pdn.tcl flow/prs_top/vector_pins.tcl flow/prs_top/fastroute.tcl) \
  flow/common/scan_swap.tcl scripts/bumps.py
TOP_PLACE_INPUTS := $(TOP_CONFIG) flow/prs_top/keep_cells.tcl flow/prs_top/report_place.tcl \
  flow/common/report_place.tcl flow/prs_top/scan_top.tcl flow/common/scan_stitch.tcl \
  flow/common/output_buffers.tcl
TOP_CTS_INPUTS := $(TOP_CONFIG) flow/prs_top/flow.sdc flow/prs_top/clock_prepare.tcl flow/prs_top/clock_tree.tcl \
  flow/prs_top/report_paths.tcl flow/prs_top/hold_cells.tcl flow/common/clock_tree.tcl flow/common/timing_summary.tcl flow/common/wire_rc.tcl
TOP_ROUTE_INPUTS := $(TOP_CONFIG) flow/prs_top/fastroute.tcl flow/prs_top/pre_global_route.tcl \
  flow/prs_top/global_route.tcl flow/prs_top/hold_cells.tcl flow/prs_top/route_repair.tcl flow/common/timing_summary.tcl \
  flow/prs_top/congestion_image.tcl
# A list of cell swaps on the routed database, run in place of the fill
# stage when set. A list names the instances of one layout, so none is set
# by default.
TOP_ECO_SWAPS ?=
TOP_FINAL_INPUTS := $(TOP_CONFIG) flow/prs_top/layer_rc.tcl flow/common/final_timing.tcl \
  flow/common/timing_summary.tcl $(if $(TOP_ECO_SWAPS),flow/prs_top/route_eco.tcl $(TOP_ECO_SWAPS))

# Hand-off views. The timing views are read without the port drivers, whose
# cell would otherwise be counted into every arc of the model.
TOP_VIEWS := $(TOP_WORK)/views
TOP_CORNERS := slow typical fast
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/prs_top,.gds .def .v .lef .sdc \
  $(foreach corner,$(TOP_CORNERS),_$(corner).lib _$(corner).spef))
TOP_VIEW_SDC := $(abspath $(filter-out %.drivers.sdc,$(TOP_SDC)))
TOP_VIEW_RUN = $(TOP_FLOW) run RUN_SCRIPT=$(COMMON_DIR)/block_views.tcl VIEW_DIR=$(TOP_VIEWS)

.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top final-top views-top sources-top clean-top
synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_WORK)/placed.png
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_WORK)/congestion.png
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_WORK)/routed.png
views-top: $(TOP_VIEW_FILES)
sources-top: $(TOP_WORK)/power_sources.toml

# top synthesis against the tile's timing view
$(TOP_WORK)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_TILE_VIEWS) $(TOOL_INPUTS) \
	  flow/common/layout_settings.tcl

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_WORK)/synth.stamp
	@$(call synthesize,$(TOP_CONFIG),$(TOP_WORK),prs_top,$(TOP_RTL),$(TOP_SDC))

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) do-1_synth

# top floorplan: die, tiles, SRAM, pins, taps, power grid
$(TOP_WORK)/floorplan.stamp: $(TOP_RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $(TOP_NETLIST) $(TOP_FLOORPLAN_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.stamp
	$(TOP_FLOW) do-floorplan
	$(call flow_defs,$(TOP_CONFIG),$(TOP_WORK),2_floorplan)

# sign-off feed points on the M9 straps under the bumps
$(TOP_WORK)/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb
	python3 scripts/bumps.py --def $(TOP_RESULTS)/2_floorplan.odb.def --check --toml $@

# top placement: global, repair, detailed
$(TOP_WORK)/place.stamp: $(TOP_WORK)/floorplan.stamp FORCE
	@$(STAMP) $@ $(TOP_WORK)/floorplan.stamp $(TOP_PLACE_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TOP_RESULTS)/3_place.odb: $(TOP_WORK)/place.stamp $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place
	$(call flow_defs,$(TOP_CONFIG),$(TOP_WORK),3_place)

$(TOP_WORK)/placed.png: $(TOP_RESULTS)/3_place.odb
	$(call flow_image,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS)/3_place.odb.def,$@)

# top clock tree, with the SRAM hung on the register tree and setup and hold
# repair behind it
$(TOP_WORK)/cts.stamp: $(TOP_WORK)/place.stamp FORCE
	@$(STAMP) $@ $(TOP_WORK)/place.stamp $(TOP_CTS_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/cts.stamp $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts
	$(call flow_defs,$(TOP_CONFIG),$(TOP_WORK),4_cts)

# top global route, with repair on the routes
$(TOP_WORK)/grt.stamp: $(TOP_WORK)/cts.stamp FORCE
	@$(STAMP) $@ $(TOP_WORK)/cts.stamp $(TOP_ROUTE_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/grt.stamp $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt
	$(call flow_defs,$(TOP_CONFIG),$(TOP_WORK),5_1_grt)

# picture of the gcells that the global route leaves over capacity
$(TOP_WORK)/congestion.png: $(TOP_RESULTS)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_RESULTS)/5_1_grt.odb.def IMAGE_PNG=$@ \
	  IMAGE_REPORT=$(TOP_WORK)/reports/asap7/prs_top/base/congestion_final.rpt \
	  IMAGE_LEFS="$(call flow_value,$(TOP_CONFIG),$(TOP_WORK),TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
	  openroad -no_init -no_splash -exit flow/prs_top/congestion_image.tcl

# top detailed route, antenna repair and fill cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_defs,$(TOP_CONFIG),$(TOP_WORK),5_route)

# top fill stage, or the cell swaps in its place, final report, extracted
# timing and the GDS merged with the tile's. The platform's fill stage only
# copies the database.
$(TOP_WORK)/final.stamp: $(TOP_WORK)/grt.stamp FORCE
	@$(STAMP) $@ $(TOP_WORK)/grt.stamp $(TOP_FINAL_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS) \
	  $(call flow_value,$(TOP_CONFIG),$(TOP_WORK),ADDITIONAL_GDS)

$(TOP_RESULTS)/6_final.gds: $(TOP_WORK)/final.stamp $(TOP_RESULTS)/5_route.odb
	$(if $(TOP_ECO_SWAPS),$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/prs_top/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_fill ROUTE_ECO_SWAPS=$(abspath $(TOP_ECO_SWAPS)),$(TOP_FLOW) do-6_1_fill)
	$(TOP_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_FLOW) do-gds elapsed

# picture of the routed top, about 1,600 pixels wide
$(TOP_WORK)/routed.png: $(TOP_RESULTS)/6_final.gds
	IMAGE_RESOLUTION=0.41 $(call flow_image,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS)/6_final.def,$@)

# top views: layout, netlist and constraints as the flow wrote them
$(TOP_VIEWS)/prs_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(TOP_VIEWS)/prs_top.def $(TOP_VIEWS)/prs_top.v: $(TOP_VIEWS)/prs_top.%: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $(TOP_RESULTS)/6_final.$* $@

# LEF abstract, and the design's constraints as read on the final layout
$(TOP_VIEWS)/prs_top.lef $(TOP_VIEWS)/prs_top.sdc &: $(TOP_RESULTS)/6_final.gds $(COMMON_DIR)/block_views.tcl
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=7_views VIEW_OUTPUTS="lef sdc" \
	  VIEW_SDC_FILES="$(abspath $(TOP_DESIGN_SDC))"

# Liberty and SPEF, each corner in a session of its own with only its own
# libraries loaded
$(TOP_VIEWS)/prs_top_%.lib $(TOP_VIEWS)/prs_top_%.spef: $(TOP_RESULTS)/6_final.gds \
    $(COMMON_DIR)/block_views.tcl $(COMMON_DIR)/timing_summary.tcl
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_$* VIEW_OUTPUTS="spef lib" \
	  CORNERS=$* VIEW_SDC_FILES="$(TOP_VIEW_SDC)"

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  $(TOP_WORK)/floorplan $(TOP_WORK)/*.stamp $(TOP_VIEWS) $(TOP_WORK)/*.png
