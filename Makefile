# Faujasite-LIC

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
JOBS ?= 8
BUILD := build
SIGNOFF_CONFIG := signoff/faujasite.toml
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
# Python with KLayout's module, for the GDS merge
export PYTHON_EXE ?= python3

.PHONY: all test bench-ci flow-ci equivalence-ci early-ci signoff drc-extra model vectors clean

all: flow-place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include tools/equivalence.mk
include tests/formal/formal.mk

# Run what CI runs
test: model bench-ci formal flow-ci equivalence-ci early-ci

# Check the lock, the design files, the bench, its coverage and its mutants
bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

# Build the layout at full size through detailed routing and the ECO, then hold it
# to the floorplan, its timing and the router's check
flow-ci: flow-route $(FLOW_BUILD)/$(FLOW_ROUTED)/$(FLOW_TOP).odb
	$(FLOW_CHECK_FLOORPLAN)
	scripts/check_routed $(FLOW_BUILD)/$(FLOW_ROUTED)/timing.rpt $(FLOW_BUILD)/$(FLOW_ROUTED)/drc.rpt signoff/pending

# Prove the routed netlist equal to the RTL
equivalence-ci: flow-ci final
	$(MAKE) equivalence

# Judge constraints and taps on the placed design
early-ci: flow-place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

# Run the whole sign-off in func, power and IR drop on the shift workload, the
# views and the project's own checks
# The shift run and the views go beside the whole run. Seven sign-off jobs in
# all, because with fourteen the sign-off ran out of the machine's memory.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 5
SIGNOFF_SHIFT := $(BUILD)/signoff/faujasite-shift
SHIFT_WORKLOAD := -D power_workload="test=shift,seed=1" -D power_mode=shift -D power_from=shift_from_ns -D power_to=shift_to_ns

signoff: flow-final
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j 2 --only power,ir $(SHIFT_WORKLOAD) --out $(SIGNOFF_SHIFT) > $(SIGNOFF_SHIFT).log 2>&1 & \
	shift_run=$$!; \
	$(MAKE) views mode-timing > $(BUILD)/signoff/views.log 2>&1 & \
	views_run=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$shift_run || status=1; \
	echo "signoff: power and IR drop in shift"; \
	cat $(SIGNOFF_SHIFT).log; \
	wait $$views_run || { status=1; echo "signoff: the views failed"; }; \
	tail -60 $(BUILD)/signoff/views.log; \
	exit $$status
	$(MAKE) drc-extra
	$(MAKE) checks
	$(MAKE) ir-maps IR_FUNC_DIR=$(BUILD)/signoff/faujasite/ir IR_SHIFT_DIR=$(SIGNOFF_SHIFT)/ir

# Run the kit's extra DRC rules, which a release run of this size leaves out
# It follows the release run rather than running beside it, because the two
# together need more memory than the machine has.
SIGNOFF_DRC_CONFIG := signoff/faujasite-drc.toml
SIGNOFF_DRC := $(BUILD)/signoff/faujasite-drc

drc-extra: flow-final
	@mkdir -p $(BUILD)/signoff
	start=$$(date +%s); \
	status=0; \
	signoff run $(SIGNOFF_DRC_CONFIG) -j 4 --only drc --out $(SIGNOFF_DRC) > $(SIGNOFF_DRC).log 2>&1 || status=$$?; \
	cat $(SIGNOFF_DRC).log; \
	echo "drc-extra: $$(( $$(date +%s) - start )) s"; \
	exit $$status

clean:
	rm -rf $(BUILD)/faujasite $(BUILD)/signoff
