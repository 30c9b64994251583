# Tool set

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr

# ORFS runs its stages in laypnr, which reads OpenROAD's commands. OpenROAD
# cannot read laypnr's databases, so every stage of one design runs in it.
# A design's flow sources LAYOUT_SETTINGS_TCL for laypnr's own settings.
LAYOUT_SETTINGS_TCL := $(TOOLS_DIR)/pnr_settings.tcl
FLOW_TOOLS = OPENROAD_EXE=$(LAYPNR) LAYOUT_SETTINGS_TCL=$(LAYOUT_SETTINGS_TCL)

# Synthesis of a flow design with the flow's slow libraries, cell bars, tie
# cells and thread count. The netlist and the SDC go where ORFS reads them
# (1_2_yosys.v, 1_2_yosys.sdc), so the flow never runs its own synthesis.
#   $(1) config, $(2) work folder, $(3) top, $(4) RTL files, $(5) SDC
synthesize = \
  results=$(call flow_value,$(1),$(2),RESULTS_DIR); \
  logs=$(call flow_value,$(1),$(2),LOG_DIR); \
  mkdir -p $$results $$logs && \
  echo "synthesis of $(3), log in $$logs/1_2_yosys.log" && \
  $(GATESYN) $(TOOLS_DIR)/synth.tcl \
    -top $(3) -rtl "$(4)" -sdc "$(5)" -netlist $$results/1_2_yosys.v \
    -libs "$(call flow_value,$(1),$(2),SLOW_LIB_FILES)" \
    -lefs "$(call flow_value,$(1),$(2),TECH_LEF SC_LEF ADDITIONAL_LEFS)" \
    -dont_use "$(call flow_value,$(1),$(2),DONT_USE_CELLS)" \
    -tie_high "$(call flow_value,$(1),$(2),TIEHI_CELL_AND_PORT)" \
    -tie_low "$(call flow_value,$(1),$(2),TIELO_CELL_AND_PORT)" \
    -threads $(call flow_value,$(1),$(2),NUM_CORES) \
    >$$logs/1_2_yosys.log 2>&1 || { tail -20 $$logs/1_2_yosys.log; exit 1; }; \
  grep -E 'FLOW-04[0-9]' $$logs/1_2_yosys.log || true

# tool inputs that every stage depends on
TOOL_INPUTS := $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/synth.tcl $(LAYOUT_SETTINGS_TCL)

# OpenROAD Tcl script run by the place-and-route tool, which reads its databases: $(1) script
layout_script = $(LAYPNR) -exit $(1)

# Four-state simulation of a testbench: $(1) file list, $(2) top, $(3) log.
# The thread counts are fixed, like the layout's, so that a run repeats.
SIM_THREADS := 4
simulate = poppy sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) >$(3) 2>&1
