# Tool commands

ifndef TOOLS_MK
TOOLS_MK := 1

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
FLOW_THREADS ?= 8

# Stage commands: synthesis takes the output folder, the SDC and the RTL files;
# layout stages take a Tcl script in OpenROAD's commands, and the hooks that
# the layout tool adds to them
FLOW_SYNTH = FLOW_THREADS=$(FLOW_THREADS) $(SYNTH) tools/synth.tcl
FLOW_HOOKS = tools/layout_hooks.tcl
FLOW_LAYOUT = FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) -exit -no_splash -threads $(FLOW_THREADS)
FLOW_TOOL_VERSIONS = $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)

endif
