# Static timing calls

TIMING_THREADS ?= 4

# Timing script in laypnr, the only tool that reads the flow's databases.
# With no LEF read it links a netlist from Liberty alone, for timing.
#   $(1) script, $(2) log
timing_script = $(LAYPNR) -threads $(TIMING_THREADS) -no_splash -exit $(1) >$(2) 2>&1

# Flat timing runs in OpenSTA, the sign-off command's own timer. laypnr
# times a port delay's -reference_pin on the capture side (late for hold),
# where OpenSTA takes it on the data path's side, so on the routed top at FF
# the port hold of s_axi_wready read -24.8 ps in laypnr and +20.1 ps in
# OpenSTA (tools/README.rst, correlation-1).
#   $(1) script, $(2) log
FLAT_THREADS ?= 2
flat_timing_script = sta -threads $(FLAT_THREADS) -no_splash -exit $(1) >$(2) 2>&1
