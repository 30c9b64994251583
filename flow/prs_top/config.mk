# prs_top flow settings

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = prs_top
export PLATFORM = asap7

# Settings of the layout tool, set on the netlist's database and kept in every
# later one
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/common/layout_settings.tcl

# Results depend on the thread count, so it stays fixed.
export NUM_CORES = 4

# Views of the hardened tile and of the mask table SRAM
export TILE_VIEWS ?= $(PROJECT_DIR)/build/flow/prs_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/prs_tile.lef
export TILE_SLOW_LIB ?= $(TILE_VIEWS)/prs_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_VIEWS)/prs_tile_fast.lib
export TILE_TYPICAL_LIB ?= $(TILE_VIEWS)/prs_tile_typical.lib
export TILE_GDS ?= $(TILE_VIEWS)/prs_tile.gds
export SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)

# Libraries and corners; the macros' views come last
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB) $(SRAM_LIB)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)

# Timing after the clock tree reads the design's constraints again, the port
# drivers first, with the test controls left free and the test clocks made.
export TIMING_SDC_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  'import json; print(*json.load(open("$(PROJECT_DIR)/designs/prs_top.json"))["flow"]["sdc"])')) \
  $(TOP_FLOW)/flow.sdc
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/common/wire_rc.tcl
export HOLD_SLACK_MARGIN = 10

# The platform assigns this list with '=', so only an override holds. The
# flops with a Q output are barred because they have no scan twin. The clock
# inverters are barred from repair too, because the scan stitch follows each
# scan_in port back through BUF and INV cells only; the tree is built of BUF
# cells.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* CKINVDC*

# Floorplan from the tile's and the SRAM's LEF sizes, written where the run is.
# The spine starts at 80 um. On the 1:2 tile the global route overflows the
# M4 band between the south tiles' pins and the collector regions; at 88 um
# the layout of route-top-4 needed 6,521 hold buffers against 7,225 and met
# setup in the flow's final report, which missed by 32.9 ps at 80 um, though
# the overflow left when the router stopped rose from 2,439 to 3,077 tracks.
export SPINE_HEIGHT ?= 88
export TOP_FLOORPLAN_DIR ?= $(abspath $(or $(WORK_HOME),.))/floorplan
export TOP_FLOORPLAN_TCL = $(TOP_FLOORPLAN_DIR)/floorplan.tcl
ifneq ($(wildcard $(TILE_LEF)),)
  TOP_FLOORPLAN_STATUS := $(shell mkdir -p $(TOP_FLOORPLAN_DIR) && python3 $(TOP_FLOW)/floorplan.py \
    --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF) --spine $(SPINE_HEIGHT) --out $(TOP_FLOORPLAN_DIR) \
    > $(TOP_FLOORPLAN_DIR)/floorplan.txt 2>&1 || echo failed)
  ifeq ($(TOP_FLOORPLAN_STATUS),failed)
    $(error floorplan.py failed, see $(TOP_FLOORPLAN_DIR)/floorplan.txt)
  endif
  include $(TOP_FLOORPLAN_DIR)/floorplan.mk
else
  $(warning no tile LEF at $(TILE_LEF), so the top has no floorplan)
endif

# Scan flops swapped in at the floorplan, and the top's own chains stitched
# after a first global placement, when the tiles' scan paths from the RTL
# are moved next to the tile pins. The divider, the reset synchronizers and
# the scan paths' own flops stay plain.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_FLOP_MAP = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = u_clock_divider.* u_core_reset_synchronizer.* u_axi_reset_synchronizer.* u_tile_scan_*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_top.tcl

# Macros, and the regions of the mask path's spine registers, of each
# collector stage (% stands for its column) and of the collector register
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export SPINE_MIDDLE_CELLS ?= u_mask_spine/*
export COLLECTOR_STAGE_CELLS ?= u_collector_stage_%/*
export COLLECTOR_REGISTER_CELLS ?= u_collector.*
export INPUT_FRAMER_CELLS ?= u_input_stage.g_stream* u_input_stage.next_slot* u_input_stage.sync_seen*
export INPUT_FRAMER_WIDTH ?= 51.5

# Rows stop 3.24 um short of a macro's side, so the channels between tiles
# (6.2 um) get no rows and hold wires only
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 1.08

# Pins and routing layers. The vector pins are placed after the power grid,
# on the tracks that its straps leave free.
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_PDN_TCL = $(TOP_FLOW)/vector_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# Power grid up to the M9 straps under the bumps
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# Placement, with the cells that the constraints name kept
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/keep_cells.tcl
export TNS_END_PERCENT = 100
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/report_place.tcl

# Every output port gets a buffer of its own before repair, the scan_out
# ports of the chains stitched after global placement too
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/output_buffers.tcl
export OUTPUT_BUFFER_CELL = $(HOLD_BUF_CELL)

# Clock tree, with the SRAM off it while it is built and setup and hold
# repair behind it. Hold repair may add buffers up to half the cell count.
export CTS_ARGS = -max_skew 40 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export HOLD_BUFFER_PERCENT = 50
# The platform's delay cells, barred with the other xp cells, for hold repair
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock buffer of the divider's own clock pin, added behind the tree
export DIVIDER_CLOCK_BUFFER = BUFx4_ASAP7_75t_R

# Clock buffer of the SRAM's own clock pin, beside the SRAM. A BUFx4 slewed
# the SRAM's large clock pin to 50.8 ps at the typical corner (layout e).
export SRAM_CLOCK_BUFFER = BUFx10_ASAP7_75t_R

# Setup margin of the repairs behind the tree and on the global routes. The
# global routes and the slew buffers on them cost the collector's paths
# across the spine up to 105 ps against the placement's estimate, where the
# repair behind the tree had left 5 ps, and the repair on the routes could
# not win it back; after detailed routing 66 ps were still missing. The
# margin is set in the stages' own hooks, since the floorplan's repair would
# take it too and unbuffer the clock muxes' selects.
export REPAIR_SETUP_MARGIN = 50

# Global routing: the nets of least slack are routed first, on the layers of
# least resistance, and only setup is repaired on the routes
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -critical_nets_percentage 30 -verbose
export ENABLE_RESISTANCE_AWARE = 1

# Detailed routing, then setup and hold repair on the extracted routes, with
# the nets of the changed cells routed again
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
export ROUTE_REPAIR_SETUP_MARGIN = 15
export ROUTE_REPAIR_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export ROUTE_REPAIR_ROUNDS = 3
# Hold in the capture mode, repaired on its own ends after the rounds
export CAPTURE_HOLD_MARGIN = 15
export CAPTURE_HOLD_CELL = HB1xp67_ASAP7_75t_R

# Fill cells go in after detailed routing, so they are plain fillers,
# because decap cells placed then can break spacing to the wires. Each
# flavour needs its own fillers, and the platform adds decap cells of every
# flavour to the list, so only an override holds.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# Finishing: M8 and M9 resistance for the drop analysis, extracted timing at
# each corner, and the GDS merged with the tile's. The kit has no layout of
# the SRAM, so its cell stays empty.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/final_timing.tcl
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram7_64x256
