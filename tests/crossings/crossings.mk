# Reset and request crossings

CROSSINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CROSSINGS_WORK ?= $(CURDIR)/build/crossings

# RTL of prs_top as the design file lists it. Point CROSSINGS_ROOT at another
# tree, or CROSSINGS_RTL at other files, to check other RTL.
CROSSINGS_DESIGN ?= designs/prs_top.json
CROSSINGS_ROOT ?= $(CURDIR)
CROSSINGS_RTL ?= $(addprefix $(CROSSINGS_ROOT)/,$(shell python3 -c 'import json; \
  print(*json.load(open("$(CROSSINGS_DESIGN)"))["files"])'))
CROSSINGS_MEMORY ?= $(CROSSINGS_ROOT)/rtl/models/fakeram7_64x256.sv
CROSSINGS_LOG = $(CROSSINGS_WORK)/sim.log

.PHONY: crossings-sim

# A run that ends without the bench's pass line fails, whatever the exit code.
crossings-sim:
	@python3 $(CROSSINGS_DIR)/write_files.py --rtl $(CROSSINGS_RTL) --memory $(CROSSINGS_MEMORY) \
	  --out $(CROSSINGS_WORK)
	@echo "simulation, log in $(CROSSINGS_LOG)"
	@$(call simulate,$(CROSSINGS_WORK)/files.f,crossings_tb,$(CROSSINGS_LOG)) || { \
	  if grep -q 'crossings: ' $(CROSSINGS_LOG); then grep 'crossings: ' $(CROSSINGS_LOG); \
	  else tail -20 $(CROSSINGS_LOG); fi; \
	  echo "crossings-sim: FAIL, log in $(CROSSINGS_LOG)"; exit 1; }
	@grep '^crossings: ' $(CROSSINGS_LOG)
	@grep -q '^crossings: PASS' $(CROSSINGS_LOG) || { echo "crossings-sim: FAIL, no pass line"; exit 1; }

# Resolution time and MTBF of the synchronizers, from circuit simulation of
# their cells at SS and TT, with the cells read from the routed top
.PHONY: metastability
metastability: $(TOP_RESULTS)/6_final.gds
	python3 tests/metastability/characterize.py --corner SS --corner TT --jobs 4 \
	  --netlist $(TOP_RESULTS)/6_final.v
