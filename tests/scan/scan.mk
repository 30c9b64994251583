# Scan chain checks

SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_WORK := $(CURDIR)/build/scan

# placed databases, from the flows by default
SCAN_TILE_ODB ?= $(TILE_RESULTS)/3_place.odb
SCAN_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb

SCAN_TILE_NETLIST := $(SCAN_WORK)/prs_tile/prs_tile.v
SCAN_TOP_NETLIST := $(SCAN_WORK)/prs_top/prs_top.v
SCAN_TILE_MAP := doc/chain_map_prs_tile.tsv
SCAN_TOP_MAP := doc/chain_map_prs_top.tsv
SCAN_STAGE := placement

# Column clocks run late by one delay section a phase in shift, as at the
# slow corner, so that the lockup latches matter in simulation.
SCAN_PHASES := u_column_clock_mux_1=1.25 u_column_clock_mux_2=2.5 u_column_clock_mux_3=3.75

.PHONY: scan-tile scan-top scan-tile-negative scan-routed

# netlist and DEF of a placed database: $(1) database, $(2) netlist
scan_netlist = mkdir -p $(dir $(2)) && SCAN_ODB=$(1) SCAN_NETLIST=$(2) SCAN_DEF=$(2:.v=.def) \
  $(call layout_script,$(SCAN_DIR)/write_netlist.tcl) >$(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); exit 1; }

# shift simulation of a generated bench: $(1) bench folder
scan_simulate = echo "simulation, log in $(1)/sim.log" && \
  { $(call simulate,$(1)/files.f,scan_tb,$(1)/sim.log) || { tail -20 $(1)/sim.log; exit 1; }; } && \
  grep '^\[scan\]' $(1)/sim.log

$(SCAN_TILE_NETLIST): $(SCAN_TILE_ODB)
	@$(call scan_netlist,$<,$@)

$(SCAN_TOP_NETLIST): $(SCAN_TOP_ODB)
	@$(call scan_netlist,$<,$@)

$(SCAN_TILE_MAP): $(SCAN_TILE_NETLIST) scripts/chain_map.py
	python3 scripts/chain_map.py --netlist $< --out $@ --source-name "prs_tile after $(SCAN_STAGE)"

$(SCAN_TOP_MAP): $(SCAN_TOP_NETLIST) $(SCAN_TILE_MAP) scripts/chain_map.py
	python3 scripts/chain_map.py --netlist $< --block prs_tile=$(SCAN_TILE_MAP) --out $@ \
	  --source-name "prs_top after $(SCAN_STAGE)"

# tile alone, on its own clock
scan-tile: $(SCAN_TILE_MAP)
	python3 $(SCAN_DIR)/make_bench.py --netlist $(SCAN_TILE_NETLIST) --top prs_tile --map $< \
	  --clock clk --high rst_n --out $(SCAN_WORK)/prs_tile/bench
	@$(call scan_simulate,$(SCAN_WORK)/prs_tile/bench)

# The bench must fail when the map gives chain 0 one flop more than it has.
scan-tile-negative: $(SCAN_TILE_MAP)
	mkdir -p $(SCAN_WORK)/prs_tile/negative
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "0" { $$4 += 1 } { print }' $< >$(SCAN_WORK)/prs_tile/negative/chains.tsv
	python3 $(SCAN_DIR)/make_bench.py --netlist $(SCAN_TILE_NETLIST) --top prs_tile \
	  --map $(SCAN_WORK)/prs_tile/negative/chains.tsv --clock clk --high rst_n --out $(SCAN_WORK)/prs_tile/negative
	@if $(call simulate,$(SCAN_WORK)/prs_tile/negative/files.f,scan_tb,$(SCAN_WORK)/prs_tile/negative/sim.log); then \
	  echo "scan-tile-negative: the bench passed a wrong chain length"; exit 1; fi
	@grep '^\[scan\]' $(SCAN_WORK)/prs_tile/negative/sim.log | tail -1
	@echo "scan-tile-negative: the bench failed on the wrong length, as it must"

# whole block with every tile's netlist and the SRAM model
scan-top: $(SCAN_TOP_MAP) $(SCAN_TILE_NETLIST)
	python3 $(SCAN_DIR)/make_bench.py --netlist $(SCAN_TOP_NETLIST) --top prs_top --map $< \
	  --clock test_clk --high rst_n s_axi_aresetn --phase $(SCAN_PHASES) \
	  --extra $(SCAN_TILE_NETLIST) rtl/models/fakeram7_64x256.sv --memory u_mask_table.u_sram:memory:64:rd_out \
	  --out $(SCAN_WORK)/prs_top/bench
	@$(call scan_simulate,$(SCAN_WORK)/prs_top/bench)

# The same shift simulations on the routed databases of both levels. The
# chain maps are traced again from the routed netlists into the build
# folder, and must list the same chains as the committed maps, which were
# traced after placement.
SCAN_ROUTED_WORK := $(CURDIR)/build/scan-routed
scan-routed:
	$(MAKE) scan-tile scan-top SCAN_STAGE=routing SCAN_WORK=$(SCAN_ROUTED_WORK) \
	  SCAN_TILE_ODB=$(TILE_RESULTS)/6_final.odb SCAN_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  SCAN_TILE_MAP=$(SCAN_ROUTED_WORK)/chain_map_prs_tile.tsv SCAN_TOP_MAP=$(SCAN_ROUTED_WORK)/chain_map_prs_top.tsv
	@for level in prs_tile prs_top; do \
	  grep -v '^#' doc/chain_map_$$level.tsv >$(SCAN_ROUTED_WORK)/$$level.placed.tsv; \
	  grep -v '^#' $(SCAN_ROUTED_WORK)/chain_map_$$level.tsv >$(SCAN_ROUTED_WORK)/$$level.routed.tsv; \
	  if ! cmp -s $(SCAN_ROUTED_WORK)/$$level.placed.tsv $(SCAN_ROUTED_WORK)/$$level.routed.tsv; then \
	    echo "scan-routed: the routed $$level chains differ from doc/chain_map_$$level.tsv"; \
	    diff $(SCAN_ROUTED_WORK)/$$level.placed.tsv $(SCAN_ROUTED_WORK)/$$level.routed.tsv | head -5; exit 1; fi; \
	  echo "scan-routed: the routed $$level chains match doc/chain_map_$$level.tsv"; \
	done
