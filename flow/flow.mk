# Layout flow

BUILD ?= build
FLOW_DESIGN ?= design.json
FLOW_BUILD ?= $(BUILD)/faujasite
FLOW_SDC ?= constraints/flow.sdc
FLOW_PICTURE ?= doc/images/placed.png
FLOW_TOP := faujasite
FLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
FLOW_SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC)

FLOW_NETLIST := $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v
FLOW_FLOORPLAN := $(FLOW_BUILD)/2_floorplan/$(FLOW_TOP).odb
FLOW_PDN := $(FLOW_BUILD)/3_pdn/$(FLOW_TOP).odb
FLOW_PLACED := $(FLOW_BUILD)/4_place/$(FLOW_TOP).odb
PLACED_DEF := $(FLOW_BUILD)/4_place/$(FLOW_TOP).def

FLOW_CHECK_FLOORPLAN = FLOW_DEF=$(PLACED_DEF) $(FLOW_LAYOUT) scripts/check_floorplan.tcl

.PHONY: synth floorplan pdn place flow-place flow-picture flow-clean FORCE

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_FLOORPLAN)
pdn: $(FLOW_PDN)
place: $(FLOW_PLACED)
flow-place: synth floorplan pdn place

# Stamp the inputs of a stage
# A stamp holds the hash of the stage's input files and settings and is rewritten only
# when that hash changes, so a stage reruns on new content, never on a new date.
# $(call flow_stamp,stamp,files,settings)
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: inputs of $(notdir $(patsubst %/,%,$(dir $(1)))) changed"; fi
endef

# Run a stage and record its time
# $(call flow_run,stage folder,log name,command)
define flow_run
	@echo "flow: $(2) in $(1)"
	@start=$$(date +%s); \
	if ! $(3) > $(1)/$(2).log 2>&1; then tail -40 $(1)/$(2).log; echo "flow: $(2) failed, see $(1)/$(2).log"; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/runtime.txt; \
	echo "flow: $(2) done in $$(( $$(date +%s) - start )) s"
endef

FORCE:

# Synthesis
$(FLOW_BUILD)/1_synth/inputs.sha: FORCE
	$(call flow_stamp,$@,$(FLOW_DESIGN) $(FLOW_RTL) $(FLOW_SDC_FILES) tools/synth.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_NETLIST): $(FLOW_BUILD)/1_synth/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),synth,$(FLOW_SYNTH) $(@D) $(FLOW_SDC) $(FLOW_RTL))
	@grep -h "^cells\|^registers\|^area\|^buffers\|^logic" $(@D)/cell_summary.rpt

# Floorplan and scan flop swap
$(FLOW_BUILD)/2_floorplan/inputs.sha: $(FLOW_NETLIST) FORCE
	$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOW_SDC_FILES) flow/settings.tcl flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_FLOORPLAN): $(FLOW_BUILD)/2_floorplan/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),floorplan,$(FLOW_ENV) $(FLOW_LAYOUT) flow/floorplan.tcl)
	$(call flow_run,$(@D),scan_swap,$(FLOW_ENV) $(FLOW_LAYOUT) flow/scan_swap.tcl)

# Power grid
$(FLOW_BUILD)/3_pdn/inputs.sha: $(FLOW_FLOORPLAN) FORCE
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN) flow/settings.tcl flow/load.tcl flow/pdn.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_PDN): $(FLOW_BUILD)/3_pdn/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),pdn,$(FLOW_ENV) $(FLOW_LAYOUT) flow/pdn.tcl)

# Placement, scan stitching and timing
$(FLOW_BUILD)/4_place/inputs.sha: $(FLOW_PDN) FORCE
	$(call flow_stamp,$@,$(FLOW_PDN) $(FLOW_SDC_FILES) flow/settings.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_PLACED): $(FLOW_BUILD)/4_place/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),place,$(FLOW_ENV) $(FLOW_LAYOUT) flow/place.tcl)
	@head -2 $(@D)/timing.rpt

# Picture of the placed layout
flow-picture: $(FLOW_PLACED)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE=$(FLOW_PICTURE) \
	    openroad -exit -no_splash -threads 4 flow/picture.tcl > $(FLOW_BUILD)/4_place/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)
