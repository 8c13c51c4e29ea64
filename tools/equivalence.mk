# Equivalence of the last netlist with the RTL

ifndef EQUIVALENCE_MK
EQUIVALENCE_MK := 1

BUILD ?= build
FLOW_BUILD ?= $(BUILD)/faujasite
FLOW_TOP ?= faujasite
FLOW_SYNTH_SDC ?= constraints/synth.sdc
FLOW_DESIGN ?= design.json
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600

# The checker refuses paths through links, so the folder is resolved
EQUIV_DIR = $(realpath $(BUILD))/equivalence
EQUIV_FINAL := $(FLOW_BUILD)/final/$(FLOW_TOP).v
EQUIV_PLACED := $(FLOW_BUILD)/4_place/$(FLOW_TOP).v
EQUIV_NETLIST = $(if $(wildcard $(EQUIV_FINAL)),$(EQUIV_FINAL),$(EQUIV_PLACED))
EQUIV_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export EQUIV_CELL_LIB = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export EQUIV_LINE_BUFFER_LIB = $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
export EQUIV_TABLE_LIB = $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export EQUIV_THREADS EQUIV_BUDGET

# Turn scan_out of the netlist copy into a wire
EQUIV_PORT_EDIT = s{^(module\s+$(FLOW_TOP)\s*\()(.*?)\);}{my ($$head, $$ports) = ($$1, $$2); $$ports =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$head$$ports);"}mse; s/\boutput\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/

.PHONY: equivalence

# Prove the last netlist of the flow equal to the RTL
# The synthesis is run again for its stages and must give the flow's netlist byte
# for byte, or the stages would guide the proof of another netlist. Scan is held
# off by the constants, and scan_out, which the RTL ties low, is taken off both sides.
equivalence:
	@test -d "$(realpath $(BUILD))" || { echo "equivalence: no build folder"; exit 2; }
	@test -f "$(EQUIV_NETLIST)" || { echo "equivalence: no netlist, run the flow first"; exit 2; }
	@test -n "$(PDK_ROOT)" || { echo "equivalence: PDK_ROOT is not set"; exit 2; }
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth
	@echo "equivalence: synthesis with stages"
	FLOW_THREADS=$(EQUIV_THREADS) gatesyn tools/equivalence_stages.tcl $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/in/hints \
	    $(EQUIV_DIR)/synth $(FLOW_SYNTH_SDC) $(EQUIV_RTL) > $(EQUIV_DIR)/synth.log 2>&1
	@cmp -s $(EQUIV_DIR)/synth/$(FLOW_TOP).v $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v || \
	    { echo "equivalence: synthesis now gives another netlist than the flow's, rerun the flow"; exit 2; }
	@echo "equivalence: reference and netlist copy"
	gatesyn ref --top $(FLOW_TOP) --lib $(EQUIV_CELL_LIB) --lib $(EQUIV_LINE_BUFFER_LIB) --lib $(EQUIV_TABLE_LIB) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings --threads $(EQUIV_THREADS) \
	    -o $(EQUIV_DIR)/in/reference.v $(EQUIV_RTL) > $(EQUIV_DIR)/reference.log 2>&1
	perl -0pe '$(EQUIV_PORT_EDIT)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/netlist.v
	@grep -q '^ *wire \[15:0\] scan_out;' $(EQUIV_DIR)/in/netlist.v || { echo "equivalence: scan_out not removed"; exit 2; }
	envsubst < tools/equivalence_job.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving, budget $(EQUIV_BUDGET) s"
	@start=$$(date +%s); \
	if (cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1); then status=0; else status=$$?; fi; \
	tail -5 $(EQUIV_DIR)/run.log; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL, see $(EQUIV_DIR)"; exit 1; fi
	@echo "equivalence: PASS"

endif
