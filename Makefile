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

.PHONY: all test bench-ci flow-ci equivalence-ci early-ci signoff drc-extra drc-extra-run model vectors clean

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

# Sign off what ships: the layout as make builds it from these sources
# The release run goes with power and IR drop on the shift workload and the
# views beside it, five sign-off jobs in all, because with fourteen the
# sign-off ran out of the machine's memory. The project's checks, the IR drop
# maps and the kit's extra DRC rules follow: beside the release run, the kernel
# stopped one of the extra decks for memory in run signoff-12. Each part's time
# goes to build/signoff/parts.txt.
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 4
SIGNOFF_SHIFT := $(BUILD)/signoff/faujasite-shift
SHIFT_WORKLOAD := -D power_workload="test=shift,seed=1" -D power_mode=shift -D power_from=shift_from_ns -D power_to=shift_to_ns
SIGNOFF_PARTS := $(BUILD)/signoff/parts.txt

# Run a part of the sign-off and record its time and status
# $(call signoff_part,name,command)
define signoff_part
	@start=$$(date +%s); status=0; \
	$(2) || status=$$?; \
	echo "$(1)	$$(( $$(date +%s) - start )) s	exit $$status" >> $(SIGNOFF_PARTS); \
	echo "signoff: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

.PHONY: signoff-start signoff-release

signoff-start:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_PARTS)

signoff: signoff-start
	$(call signoff_part,layout,$(MAKE) --no-print-directory flow-final)
	$(call signoff_part,release run with shift power and views,$(MAKE) --no-print-directory signoff-release)
	$(call signoff_part,project checks,$(MAKE) --no-print-directory checks)
	$(call signoff_part,IR drop maps,$(MAKE) --no-print-directory ir-maps IR_FUNC_DIR=$(BUILD)/signoff/faujasite/ir IR_SHIFT_DIR=$(SIGNOFF_SHIFT)/ir)
	$(call signoff_part,extra DRC rules,$(MAKE) --no-print-directory drc-extra-run)
	@cat $(SIGNOFF_PARTS)

# The release run, with power and IR drop on the shift workload and the views
# and mode timing beside it
# A part of make signoff is passed to $(call) as one argument, so a command
# with a comma in it, such as a list of checks, stands in a target of its own.
signoff-release:
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j 1 --only power,ir $(SHIFT_WORKLOAD) --out $(SIGNOFF_SHIFT) > $(SIGNOFF_SHIFT).log 2>&1 & \
	shift_run=$$!; \
	$(MAKE) --no-print-directory views mode-timing > $(BUILD)/signoff/views.log 2>&1 & \
	views_run=$$!; \
	result=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || result=1; \
	wait $$shift_run || result=1; \
	echo "signoff: power and IR drop in shift"; \
	cat $(SIGNOFF_SHIFT).log; \
	wait $$views_run || { result=1; echo "signoff: the views failed"; }; \
	tail -60 $(BUILD)/signoff/views.log; \
	test $$result -eq 0

# Run the kit's extra DRC rules, which a release run of this size leaves out
# Should anything run beside it, it is the first to give way when memory runs
# short.
SIGNOFF_DRC_CONFIG := signoff/faujasite-drc.toml
SIGNOFF_DRC := $(BUILD)/signoff/faujasite-drc
SIGNOFF_DRC_JOBS ?= 3

drc-extra: flow-final
	$(MAKE) drc-extra-run

# Run the rules on the layout as it stands
# A pass is stamped with the hash of the GDS, the DEF and the configuration,
# and the same inputs are not checked twice. A second call waits for a run
# that is under way and then takes its stamp.
SIGNOFF_DRC_INPUTS = $(FLOW_BUILD)/final/$(FLOW_TOP).gds $(FLOW_BUILD)/final/$(FLOW_TOP).def \
    $(SIGNOFF_DRC_CONFIG) $(SIGNOFF_CONFIG) signoff/faujasite.limits.toml

drc-extra-run:
	@mkdir -p $(BUILD)/signoff
	@exec 9> $(SIGNOFF_DRC).lock; \
	flock 9; \
	stamp=$$(sha256sum $(SIGNOFF_DRC_INPUTS) | cut -d ' ' -f 1 | sha256sum); \
	if [ -f $(SIGNOFF_DRC).passed ] && [ "$$(cat $(SIGNOFF_DRC).passed)" = "$$stamp" ]; then \
	    echo "drc-extra: these inputs passed in an earlier run"; \
	    cat $(SIGNOFF_DRC).log; \
	    exit 0; \
	fi; \
	rm -f $(SIGNOFF_DRC).passed; \
	echo 1000 > /proc/self/oom_score_adj; \
	start=$$(date +%s); \
	status=0; \
	signoff run $(SIGNOFF_DRC_CONFIG) -j $(SIGNOFF_DRC_JOBS) --only drc --out $(SIGNOFF_DRC) > $(SIGNOFF_DRC).log 2>&1 || status=$$?; \
	echo "drc-extra: $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_DRC).log; \
	cat $(SIGNOFF_DRC).log; \
	if [ $$status -eq 0 ] && grep -q "^PASS  drc" $(SIGNOFF_DRC).log; then echo "$$stamp" > $(SIGNOFF_DRC).passed; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/faujasite $(BUILD)/signoff
