# Wentletrap-PRS build

include tools/tools.mk
include flow/common/flow.mk

# prs_tile sources as the design file lists them, with the flow's own constraints
TILE_DESIGN := designs/prs_tile.json
TILE_RTL := $(shell python3 -c 'import json; print(*json.load(open("$(TILE_DESIGN)"))["files"])')
TILE_DESIGN_SDC := $(shell python3 -c 'import json; print(*json.load(open("$(TILE_DESIGN)"))["flow"]["sdc"])')
TILE_SDC := $(TILE_DESIGN_SDC) flow/prs_tile/flow.sdc

TILE_CONFIG := $(CURDIR)/flow/prs_tile/config.mk
TILE_WORK := $(CURDIR)/build/flow/prs_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/prs_tile/base
TILE_NETLIST := $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc
TILE_FLOW = $(call flow,$(TILE_CONFIG),$(TILE_WORK)) $(addprefix -o ,$(TILE_NETLIST))

TILE_FLOORPLAN_INPUTS := $(TILE_CONFIG) $(wildcard flow/prs_tile/floorplan.* flow/prs_tile/pins.tcl \
  flow/prs_tile/pdn.tcl flow/common/edge_pins.tcl flow/common/scan_swap.tcl)
TILE_PLACE_INPUTS := $(TILE_CONFIG) flow/common/scan_stitch.tcl flow/common/output_buffers.tcl \
  flow/common/report_place.tcl flow/common/wire_rc.tcl
TILE_CTS_INPUTS := $(TILE_CONFIG) flow/common/clock_tree.tcl flow/common/timing_summary.tcl
TILE_ROUTE_INPUTS := $(TILE_CONFIG)
TILE_FINAL_INPUTS := $(TILE_CONFIG) flow/common/final_timing.tcl flow/common/timing_summary.tcl

# Hand-off views. The timing views are read without the port drivers, whose
# cell would otherwise be counted into every arc of the model.
TILE_VIEWS := $(TILE_WORK)/views
TILE_CORNERS := slow typical fast
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/prs_tile,.gds .def .v .lef .sdc \
  $(foreach corner,$(TILE_CORNERS),_$(corner).lib _$(corner).spef))
TILE_VIEW_SDC := $(abspath $(filter-out %.drivers.sdc,$(TILE_SDC)))
TILE_VIEW_RUN = $(TILE_FLOW) run RUN_SCRIPT=$(COMMON_DIR)/block_views.tcl VIEW_DIR=$(TILE_VIEWS)

.PHONY: synth-tile floorplan-tile place-tile cts-tile grt-tile route-tile final-tile views-tile clean-tile
synth-tile: $(TILE_RESULTS)/1_synth.odb
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
place-tile: $(TILE_WORK)/placed.png
cts-tile: $(TILE_RESULTS)/4_cts.odb
grt-tile: $(TILE_RESULTS)/5_1_grt.odb
route-tile: $(TILE_RESULTS)/5_route.odb
final-tile: $(TILE_WORK)/routed.png
views-tile: $(TILE_VIEW_FILES)

# tile synthesis
$(TILE_WORK)/synth.stamp: FORCE
	@$(STAMP) $@ $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) $(TOOL_INPUTS)

$(TILE_RESULTS)/1_2_yosys.v: $(TILE_WORK)/synth.stamp
	@$(call synthesize,$(TILE_CONFIG),$(TILE_WORK),prs_tile,$(TILE_RTL),$(TILE_SDC))

$(TILE_RESULTS)/1_synth.odb: $(TILE_RESULTS)/1_2_yosys.v
	$(TILE_FLOW) do-1_synth

# tile floorplan: die, pins, scan flops, taps, power grid
$(TILE_WORK)/floorplan.stamp: $(TILE_RESULTS)/1_synth.odb FORCE
	@$(STAMP) $@ $(TILE_NETLIST) $(TILE_FLOORPLAN_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_WORK)/floorplan.stamp
	$(TILE_FLOW) do-floorplan
	$(call flow_defs,$(TILE_CONFIG),$(TILE_WORK),2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
	  2_4_floorplan_pdn 2_floorplan)

# tile placement: global, repair, detailed
$(TILE_WORK)/place.stamp: $(TILE_WORK)/floorplan.stamp FORCE
	@$(STAMP) $@ $(TILE_WORK)/floorplan.stamp $(TILE_PLACE_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TILE_RESULTS)/3_place.odb: $(TILE_WORK)/place.stamp $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_FLOW) do-place
	$(call flow_defs,$(TILE_CONFIG),$(TILE_WORK),3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
	  3_4_place_resized 3_5_place_dp 3_place)

$(TILE_WORK)/placed.png: $(TILE_RESULTS)/3_place.odb
	$(call flow_image,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RESULTS)/3_place.odb.def,$@)

# tile clock tree, with setup and hold repair behind it
$(TILE_WORK)/cts.stamp: $(TILE_WORK)/place.stamp FORCE
	@$(STAMP) $@ $(TILE_WORK)/place.stamp $(TILE_CTS_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TILE_RESULTS)/4_cts.odb: $(TILE_WORK)/cts.stamp $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) do-cts
	$(call flow_defs,$(TILE_CONFIG),$(TILE_WORK),4_1_cts 4_cts)

# tile global route, with repair on the routes
$(TILE_WORK)/grt.stamp: $(TILE_WORK)/cts.stamp FORCE
	@$(STAMP) $@ $(TILE_WORK)/cts.stamp $(TILE_ROUTE_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_WORK)/grt.stamp $(TILE_RESULTS)/4_cts.odb
	$(TILE_FLOW) do-5_1_grt
	$(call flow_defs,$(TILE_CONFIG),$(TILE_WORK),5_1_grt)

# tile detailed route, antenna repair and fill cells
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call flow_defs,$(TILE_CONFIG),$(TILE_WORK),5_2_route 5_3_fillcell 5_route)

# tile final report, extracted timing and the merged GDS
$(TILE_WORK)/final.stamp: $(TILE_WORK)/grt.stamp FORCE
	@$(STAMP) $@ $(TILE_WORK)/grt.stamp $(TILE_FINAL_INPUTS) $(FLOW_INPUTS) $(TOOL_INPUTS)

$(TILE_RESULTS)/6_final.gds: $(TILE_WORK)/final.stamp $(TILE_RESULTS)/5_route.odb
	$(TILE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TILE_FLOW) do-gds elapsed
	$(call flow_defs,$(TILE_CONFIG),$(TILE_WORK),6_1_fill 6_final)

$(TILE_WORK)/routed.png: $(TILE_RESULTS)/6_final.gds
	IMAGE_RESOLUTION=0.2 $(call flow_image,$(TILE_CONFIG),$(TILE_WORK),$(TILE_RESULTS)/6_final.def,$@)

# tile views: layout, netlist and constraints as the flow wrote them
$(TILE_VIEWS)/prs_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@

$(TILE_VIEWS)/prs_tile.def $(TILE_VIEWS)/prs_tile.v: $(TILE_VIEWS)/prs_tile.%: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $(TILE_RESULTS)/6_final.$* $@

# LEF abstract, and the design's constraints as read on the final layout
$(TILE_VIEWS)/prs_tile.lef $(TILE_VIEWS)/prs_tile.sdc &: $(TILE_RESULTS)/6_final.gds $(COMMON_DIR)/block_views.tcl
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views VIEW_OUTPUTS="lef sdc" \
	  VIEW_SDC_FILES="$(abspath $(TILE_DESIGN_SDC))"

# Liberty and SPEF, each corner in a session of its own with only its own
# libraries loaded
$(TILE_VIEWS)/prs_tile_%.lib $(TILE_VIEWS)/prs_tile_%.spef: $(TILE_RESULTS)/6_final.gds \
    $(COMMON_DIR)/block_views.tcl $(COMMON_DIR)/timing_summary.tcl
	$(TILE_VIEW_RUN) RUN_LOG_NAME_STEM=7_views_$* VIEW_OUTPUTS="spef lib" \
	  CORNERS=$* VIEW_SDC_FILES="$(TILE_VIEW_SDC)"

clean-tile:
	rm -rf $(TILE_WORK)/results $(TILE_WORK)/logs $(TILE_WORK)/reports $(TILE_WORK)/objects $(TILE_WORK)/*.stamp \
	  $(TILE_VIEWS) $(TILE_WORK)/*.png

include flow/prs_top/prs_top.mk
include tests/scan/scan.mk
include tests/crossings/crossings.mk
include scripts/handoff.mk

# CI: checks of the placed tile, its proof against the RTL and the targets

include tools/equivalence.mk

CI_WORK := $(CURDIR)/build/ci

.PHONY: ci check-place-tile equiv-tile check-targets views-placed-tile

ci:
	bash .ci/run

# constraints, placement and supply of the placed tile
check-place-tile: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  LOG_DIR=$(CI_WORK)/place-tile CHECK_REPORT_DIR=$(CI_WORK)/place-tile \
	  CHECK_ODB=3_place.odb CHECK_SDC=1_2_yosys.sdc

# placed netlist, after the scan swap and stitch, against the RTL
equiv-tile: $(TILE_RESULTS)/3_place.odb
	rm -f $(TILE_RESULTS)/3_place.odb.v
	$(TILE_FLOW) 3_place.odb.v
	@$(call prove_equal,$(TILE_CONFIG),$(TILE_WORK),prs_tile,$(TILE_RTL),$(TILE_SDC),\
	  $(TILE_RESULTS)/3_place.odb.v,$(CI_WORK)/equiv-tile,clk,scan_out,scan_en=0)

# floorplan, pin, layer, scan and threshold targets
# The top's floorplan reads the tile's size from its LEF: the routed tile's
# views where they exist, else the placed tile's.
CHECK_TILE_VIEWS = $(if $(wildcard $(TILE_VIEWS)/prs_tile.lef),$(TILE_VIEWS),$(CI_WORK)/tile-views)

check-targets: $(TILE_RESULTS)/3_place.odb
	TILE_VIEWS=$(CHECK_TILE_VIEWS) python3 scripts/check_targets.py --def $(TILE_RESULTS)/3_place.odb.def \
	  --lef $(call flow_value,$(TILE_CONFIG),$(TILE_WORK),SC_LEF ADDITIONAL_LEFS)

# Abstract and timing views of the placed tile, for the top's synthesis and
# its early run. All corners are written in one session, which mixes their
# clock arrivals, so these views serve constraint checks and never timing.
views-placed-tile: $(TILE_RESULTS)/3_place.odb
	$(TILE_FLOW) do-generate_abstract ABSTRACT_SOURCE=3_place "CORNERS=slow typical fast"
	mkdir -p $(CI_WORK)/tile-views
	mv $(addprefix $(TILE_RESULTS)/prs_tile,.lef _slow.lib _typical.lib _fast.lib) $(CI_WORK)/tile-views/

# Flat timing of the top across its tiles, and clock reports

include tools/timing.mk

FLAT_WORK := $(CURDIR)/build/flat
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))
# Sessions side by side in make signoff: an OpenSTA session of the flat top
# held 4.3 to 9.4 GB in flat-7, so three at a time stay within 47 GB.
FLAT_JOBS ?= 3

# The routed top and the tile's views. An earlier stage of the top can stand
# in from the command line, with FLAT_TOP_SPEF= when it has no parasitics.
FLAT_TOP_NETLIST := $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF := $(TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST := $(TILE_VIEWS)/prs_tile.v

# standard cell libraries of a corner, and the SRAM's only view
CORNER_LIBS_slow := SLOW_LIB_FILES
CORNER_LIBS_typical := TYPICAL_LIB_FILES
CORNER_LIBS_fast := FAST_LIB_FILES
corner_libs = $(call flow_value,$(TILE_CONFIG),$(TILE_WORK),$(CORNER_LIBS_$(1)))
SRAM_LIB_FILE = $(call flow_value,$(TILE_CONFIG),$(TILE_WORK),PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Flat-only constraints of a mode: the shift mode's cut at the tile pins,
# made through the hierarchical pins
FLAT_EXTRA_SDC_shift := scripts/flat_shift.sdc

# mode and corner of a run name such as func_slow
run_mode = $(firstword $(subst _, ,$(1)))
run_corner = $(lastword $(subst _, ,$(1)))

.PHONY: flat-timing clock-report

flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/$(run).rpt)
	python3 scripts/flat_timing.py --reports $(FLAT_WORK) --runs "$(FLAT_RUNS)" --out $(FLAT_WORK)/summary.txt

# One session for each mode and corner. A session that fails leaves its
# report marked FAILED or unfinished, and the summary fails on it, so make
# goes on to the other sessions first.
$(FLAT_WORK)/%.rpt: FORCE
	@test -f $(FLAT_TOP_NETLIST) || { echo "no top netlist $(FLAT_TOP_NETLIST)"; exit 1; }
	rm -f $@ && mkdir -p $(@D)
	FLAT_TOP=prs_top FLAT_TILE=prs_tile FLAT_MODE=$(call run_mode,$*) FLAT_CORNER=$(call run_corner,$*) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  FLAT_TILE_SPEF=$(TILE_VIEWS)/prs_tile_$(call run_corner,$*).spef \
	  FLAT_LIBS="$(call corner_libs,$(call run_corner,$*)) $(SRAM_LIB_FILE)" \
	  FLAT_SDC_FILES="constraints/prs_top.drivers.sdc constraints/prs_top.$(call run_mode,$*).sdc \
	    $(FLAT_EXTRA_SDC_$(call run_mode,$*))" \
	  FLAT_REPORT=$@ $(call flat_timing_script,scripts/flat_timing.tcl,$(FLAT_WORK)/$*.log) || tail -3 $(FLAT_WORK)/$*.log

# Clock reports of one level (CLOCK_LEVEL=tile or top) in every mode and
# corner; the clock slew limit is judged at the typical corner.
CLOCK_LEVEL := tile
CLOCK_CORNERS := slow typical fast
CLOCK_RUNS := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(CLOCK_CORNERS)))
CLOCK_WORK := $(FLAT_WORK)/clock
CLOCK_ODB_tile := $(TILE_RESULTS)/6_final.odb
CLOCK_ODB_top := $(TOP_RESULTS)/6_final.odb
CLOCK_ODB := $(CLOCK_ODB_$(CLOCK_LEVEL))
clock_spef_tile = $(TILE_VIEWS)/prs_tile_$(1).spef
clock_spef_top = $(TOP_RESULTS)/6_final.spef
clock_libs_tile = $(call corner_libs,$(1))
clock_libs_top = $(call corner_libs,$(1)) $(TILE_VIEWS)/prs_tile_$(1).lib $(SRAM_LIB_FILE)

clock-report: $(foreach run,$(CLOCK_RUNS),$(CLOCK_WORK)/$(CLOCK_LEVEL)_$(run).rpt)
	@failed=0; for report in $^; do \
	  result=$$(tail -1 $$report); echo "$$(basename $$report .rpt): $$result"; \
	  [ "$$result" = passed ] || failed=1; \
	done; exit $$failed

$(CLOCK_WORK)/$(CLOCK_LEVEL)_%.rpt: FORCE
	@test -f $(CLOCK_ODB) || { echo "no database $(CLOCK_ODB)"; exit 1; }
	rm -f $@ && mkdir -p $(@D)
	CLOCK_DESIGN=prs_$(CLOCK_LEVEL) CLOCK_MODE=$(call run_mode,$*) CLOCK_CORNER=$(call run_corner,$*) \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(call clock_spef_$(CLOCK_LEVEL),$(call run_corner,$*)) \
	  CLOCK_LIBS="$(call clock_libs_$(CLOCK_LEVEL),$(call run_corner,$*))" \
	  CLOCK_SDC_FILES="constraints/prs_$(CLOCK_LEVEL).drivers.sdc constraints/prs_$(CLOCK_LEVEL).$(call run_mode,$*).sdc" \
	  CLOCK_REPORT=$@ $(call timing_script,scripts/clock_report.tcl,$(CLOCK_WORK)/$(CLOCK_LEVEL)_$*.log) \
	  || tail -3 $(CLOCK_WORK)/$(CLOCK_LEVEL)_$*.log

# Hand-off views of both levels, and the whole sign-off from the committed
# files: each level rebuilt to GDS and judged whole by the sign-off command,
# one whole run at a time (the tile first, since the top reads its views),
# both levels' shift-mode power and drop, then the project's own checks.
# The top's layout and the own checks run during the tile's whole run; flat
# timing starts after the top's layout and runs on beside the top's whole
# run, and the top's shift-mode drop follows it there. Every step runs;
# the target fails at the end if any step failed. SIGNOFF_RELEASE=1 runs both
# whole runs under the release bars.
SIGNOFF_CORES ?= 8
SIGNOFF_RELEASE ?=
# Flat sessions side by side, beside the top's whole run
SIGNOFF_FLAT_JOBS ?= 2

.PHONY: views signoff
views: views-tile views-top

signoff:
	MAKE="$(MAKE)" SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) \
	  FLAT_JOBS=$(SIGNOFF_FLAT_JOBS) bash scripts/signoff_all.sh
