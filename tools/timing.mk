# Static timing calls

TIMING_THREADS ?= 4

# Timing script in laypnr, the only tool that reads the flow's databases.
# With no LEF read it links a netlist from Liberty alone, for timing.
#   $(1) script, $(2) log
timing_script = $(LAYPNR) -threads $(TIMING_THREADS) -no_splash -exit $(1) >$(2) 2>&1

# Flat timing runs in OpenSTA, the sign-off command's own timer. On the
# routed top at FF in the test modes, laypnr's delays on the core clock
# tree's large buffers came out up to 8 ps a stage longer than OpenSTA's on
# the same netlist, parasitics and constraints, so the port hold there read
# -24.5 ps in laypnr and +20.1 ps in OpenSTA (tools/README.rst).
#   $(1) script, $(2) log
FLAT_THREADS ?= 2
flat_timing_script = sta -threads $(FLAT_THREADS) -no_splash -exit $(1) >$(2) 2>&1
