# Layout flow

BUILD ?= build
FLOW_DESIGN ?= design.json
FLOW_BUILD ?= $(BUILD)/faujasite
FLOW_SDC ?= constraints/flow.sdc
FLOW_SYNTH_SDC ?= constraints/synth.sdc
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

ROUTED_DEF = $(FLOW_BUILD)/$(FLOW_ROUTED)/$(FLOW_TOP).def

FLOW_CHECK_FLOORPLAN = FLOW_DEF=$(ROUTED_DEF) FLOW_PLACED_DEF=$(PLACED_DEF) $(FLOW_LAYOUT) scripts/check_floorplan.tcl

.PHONY: synth floorplan pdn place flow-place flow-picture flow-clean floorplan-bad FORCE

synth: $(FLOW_NETLIST)
floorplan: $(FLOW_FLOORPLAN)
pdn: $(FLOW_PDN)
place: $(FLOW_PLACED)
flow-place: synth floorplan pdn place

# Stamp the inputs of a stage
# A stamp holds the hash of the stage's input files and settings and is rewritten only
# when that hash changes, so a stage reruns on new content, never on a new date
# or a new path to the build folder.
# $(call flow_stamp,stamp,files,settings)
define flow_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) | cut -d ' ' -f 1; echo '$(3)'; } | sha256sum > $(1).new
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
	$(call flow_stamp,$@,$(FLOW_DESIGN) $(FLOW_RTL) $(FLOW_SYNTH_SDC) $(FLOW_SDC_FILES) tools/synth.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_NETLIST): $(FLOW_BUILD)/1_synth/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),synth,$(FLOW_SYNTH) $(@D) $(FLOW_SYNTH_SDC) $(FLOW_RTL))
	@grep -h "^cells\|^registers\|^area\|^buffers\|^logic" $(@D)/cell_summary.rpt

# Floorplan and scan flop swap
$(FLOW_BUILD)/2_floorplan/inputs.sha: $(FLOW_NETLIST) FORCE
	$(call flow_stamp,$@,$(FLOW_NETLIST) $(FLOW_SDC_FILES) flow/settings.tcl flow/rc.tcl flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/spares.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_FLOORPLAN): $(FLOW_BUILD)/2_floorplan/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),floorplan,$(FLOW_ENV) $(FLOW_LAYOUT) flow/floorplan.tcl)
	$(call flow_run,$(@D),scan_swap,$(FLOW_ENV) $(FLOW_LAYOUT) flow/scan_swap.tcl)
	$(call flow_run,$(@D),spares,$(FLOW_ENV) $(FLOW_LAYOUT) flow/spares.tcl)
	@grep -h "^Spare clusters\|^Inserted" $(@D)/spares.log

# Power grid
$(FLOW_BUILD)/3_pdn/inputs.sha: $(FLOW_FLOORPLAN) FORCE
	$(call flow_stamp,$@,$(FLOW_FLOORPLAN) flow/settings.tcl flow/rc.tcl flow/load.tcl flow/pdn.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_PDN): $(FLOW_BUILD)/3_pdn/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),pdn,$(FLOW_ENV) $(FLOW_LAYOUT) flow/pdn.tcl)

# Placement, scan stitching and timing
$(FLOW_BUILD)/4_place/inputs.sha: $(FLOW_PDN) FORCE
	$(call flow_stamp,$@,$(FLOW_PDN) $(FLOW_SDC_FILES) flow/settings.tcl flow/rc.tcl flow/load.tcl flow/place.tcl flow/scan_stitch.tcl flow/spare_stitch.tcl $(FLOW_HOOKS),$(FLOW_TOOL_VERSIONS))

$(FLOW_PLACED): $(FLOW_BUILD)/4_place/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),place,$(FLOW_ENV) $(FLOW_LAYOUT) flow/place.tcl)
	@head -2 $(@D)/timing.rpt

# Picture of the placed layout
flow-picture: $(FLOW_PLACED)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE=$(FLOW_PICTURE) \
	    FLOW_PICTURE_DEF=$(PLACED_DEF) FLOW_PICTURE_ROUTED=0 \
	    openroad -exit -no_splash -threads 4 flow/picture.tcl > $(FLOW_BUILD)/4_place/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)

# Layout stages after placement
FLOW_ECO ?= 1
FLOW_LAYOUT_PICTURE ?= doc/images/layout.png
FLOW_CTS := $(FLOW_BUILD)/5_cts/$(FLOW_TOP).odb
FLOW_ROUTE := $(FLOW_BUILD)/6_route/$(FLOW_TOP).odb
FLOW_ECO_DB := $(FLOW_BUILD)/8_eco/$(FLOW_TOP).odb
FLOW_ROUTED := $(if $(filter 1,$(FLOW_ECO)),8_eco,6_route)
FLOW_FINAL := $(FLOW_BUILD)/final/$(FLOW_TOP).gds
FLOW_VIEWS := $(FLOW_BUILD)/views
FLOW_VIEW_SDC := $(FLOW_BUILD)/views_model/func.sdc

.PHONY: cts route eco final views flow-route flow-final layout-picture

cts: $(FLOW_CTS)
route: $(FLOW_ROUTE)
eco: $(FLOW_ECO_DB)
final: $(FLOW_FINAL)
views: $(FLOW_VIEWS)/views.done
flow-route: flow-place cts route
flow-final: flow-route final

# Clock tree and timing repair
$(FLOW_BUILD)/5_cts/inputs.sha: $(FLOW_PLACED) FORCE
	$(call flow_stamp,$@,$(FLOW_PLACED) $(FLOW_SDC_FILES) flow/settings.tcl flow/rc.tcl flow/corners.tcl flow/cts.tcl $(FLOW_HOOKS),$(FLOW_TOOL_VERSIONS))

$(FLOW_CTS): $(FLOW_BUILD)/5_cts/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),cts,$(FLOW_ENV) $(FLOW_LAYOUT) flow/cts.tcl)
	@cat $(@D)/clock.rpt $(@D)/timing.rpt

# Global and detailed routing
$(FLOW_BUILD)/6_route/inputs.sha: $(FLOW_CTS) FORCE
	$(call flow_stamp,$@,$(FLOW_CTS) $(FLOW_SDC_FILES) flow/settings.tcl flow/rc.tcl flow/corners.tcl flow/route.tcl $(FLOW_HOOKS),$(FLOW_TOOL_VERSIONS))

$(FLOW_ROUTE): $(FLOW_BUILD)/6_route/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),route,$(FLOW_ENV) $(FLOW_LAYOUT) flow/route.tcl)
	@cat $(@D)/timing.rpt
	@echo "flow: $$(grep -c 'violation type' $(@D)/drc.rpt) router violations"

# Timing ECO on the routed layout
# The open timer extracts the routed layout and resolves the constraints of
# each mode at each corner, as sign-off times them, FLOW_THREADS sessions of
# one thread at a time. The ECO repairs with these.
FLOW_ECO_MODES := func shift capture
FLOW_ECO_SDC_TIMER = openroad -exit -no_splash -threads 1

$(FLOW_BUILD)/8_eco/inputs.sha: $(FLOW_ROUTE) FORCE
	$(call flow_stamp,$@,$(FLOW_ROUTE) $(FLOW_BUILD)/6_route/$(FLOW_TOP).def $(addprefix constraints/,$(addsuffix .sdc,$(FLOW_ECO_MODES)) common.tcl) \
	    flow/settings.tcl flow/rc.tcl flow/eco_open.tcl flow/eco_sdc.tcl flow/eco_scenes.tcl flow/eco.tcl flow/open_spef.tcl $(FLOW_HOOKS),$(FLOW_TOOL_VERSIONS))

$(FLOW_ECO_DB): $(FLOW_BUILD)/8_eco/inputs.sha
	@rm -f $(@D)/runtime.txt
	@rm -rf $(@D)/sdc
	$(call flow_run,$(@D),eco_open,$(FLOW_ENV) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_OPEN_TIMER) flow/eco_open.tcl)
	@echo "flow: eco_sdc in $(@D)"
	@start=$$(date +%s); \
	if ! printf '%s\n' $(foreach mode,$(FLOW_ECO_MODES),$(mode):slow $(mode):fast) | xargs -P $(FLOW_THREADS) -n 1 sh -c \
	    'mode=$${0%:*}; corner=$${0#*:}; \
	    $(FLOW_ENV) FLOW_THREADS=1 FLOW_MODE=$$mode FLOW_CORNER=$$corner $(FLOW_ECO_SDC_TIMER) flow/eco_sdc.tcl \
	        > $(@D)/eco_sdc_$${mode}_$$corner.log 2>&1 || { tail -20 $(@D)/eco_sdc_$${mode}_$$corner.log; exit 1; }'; then \
	    echo "flow: eco_sdc failed, see $(@D)/eco_sdc_*.log"; exit 1; \
	fi; \
	echo "eco_sdc $$(( $$(date +%s) - start )) s" >> $(@D)/runtime.txt; \
	echo "flow: eco_sdc done in $$(( $$(date +%s) - start )) s"
	$(call flow_run,$(@D),eco,$(FLOW_ENV) FLOW_OPEN_TIMER="$(FLOW_OPEN_TIMER)" $(FLOW_LAYOUT) flow/eco.tcl)
	@cat $(@D)/timing.rpt
	@echo "flow: $$(grep -c 'violation type' $(@D)/drc.rpt) router violations"

# Final database, DEF, netlist, abstract, parasitics and GDS
$(FLOW_BUILD)/final/inputs.sha: $(FLOW_BUILD)/$(FLOW_ROUTED)/$(FLOW_TOP).odb FORCE
	$(call flow_stamp,$@,$(FLOW_BUILD)/$(FLOW_ROUTED)/$(FLOW_TOP).odb flow/settings.tcl flow/rc.tcl flow/final.tcl flow/stream_gds.py,$(FLOW_ROUTED) $(FLOW_TOOL_VERSIONS))

$(FLOW_FINAL): $(FLOW_BUILD)/final/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),final,$(FLOW_ENV) FLOW_ROUTED=$(FLOW_ROUTED) $(FLOW_LAYOUT) flow/final.tcl)

# Slack of each mode at each corner, one session apiece as sign-off times them
# The open timer extracts the layout and times it, as sign-off does.
FLOW_MODE_TIMING := $(FLOW_BUILD)/final/timing/summary.rpt

.PHONY: mode-timing
mode-timing: $(FLOW_MODE_TIMING)

$(FLOW_BUILD)/final/timing/inputs.sha: $(FLOW_VIEWS)/views.done FORCE
	$(call flow_stamp,$@,$(FLOW_BUILD)/final/$(FLOW_TOP).def constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/common.tcl flow/settings.tcl flow/rc.tcl flow/open_extract.tcl flow/signoff_libs.tcl flow/mode_timing.tcl,$(FLOW_TOOL_VERSIONS))

$(FLOW_MODE_TIMING): $(FLOW_BUILD)/final/timing/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),open_extract,FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=8 FLOW_VIEW_DB=$(FLOW_VIEW_DB) \
	    openroad -exit -no_splash -threads 8 flow/open_extract.tcl)
	@for mode in func shift capture; do \
	    pids=""; \
	    for corner in slow typ fast; do \
	        FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_VIEW_THREADS) FLOW_VIEW_DB=$(FLOW_VIEW_DB) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	            $(FLOW_OPEN_TIMER) flow/mode_timing.tcl > $(@D)/$${mode}_$$corner.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    if [ $$status -ne 0 ]; then echo "flow: timing of $$mode failed, see $(@D)/$${mode}_*.log"; exit 1; fi; \
	done
	@{ printf "mode\tcorner\tsetup_wns\tsetup_tns\thold_wns\thold_tns\n"; \
	    for mode in func shift capture; do for corner in slow typ fast; do head -1 $(@D)/$${mode}_$$corner.rpt; done; done; } > $@.new
	@mv $@.new $@
	@{ printf "mode\tcorner\tgates\tenable_setup_wns\tenable_hold_wns\n"; \
	    for mode in func shift capture; do for corner in slow typ fast; do cat $(@D)/$${mode}_$${corner}_enables.rpt; done; done; } > $(@D)/enables.rpt
	@cat $@ $(@D)/enables.rpt

# Hand-off views
# The timing models are written from the resolved functional constraints
# without driving cells, one corner a session. The open timer resolves the
# port budgets of constraints/ as sign-off does, so it writes the hand-off
# SDC and times both the project's own constraints and the hand-off SDC for
# the comparison.
FLOW_VIEW_THREADS ?= 4
FLOW_OPEN_TIMER ?= openroad -exit -no_splash -threads $(FLOW_VIEW_THREADS)
FLOW_VIEW_DB := $(FLOW_VIEWS)/timer/$(FLOW_TOP).odb
FLOW_VIEW_MODES := func shift capture
FLOW_VIEW_SCRIPTS := flow/settings.tcl flow/rc.tcl flow/views.tcl flow/views_db.tcl flow/views_sdc.tcl \
    flow/views_scan.tcl flow/view_slack.tcl scripts/check_view_sdc scripts/check_liberty scripts/check_lef_def \
    scripts/check_spares
VIEW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_VIEW_THREADS)

# Write the resolved constraints of one mode
# $(call view_sdc_run,mode)
define view_sdc_run
	$(call flow_run,$(FLOW_VIEWS),views_sdc_$(1),$(VIEW_ENV) FLOW_VIEW_DB=$(FLOW_VIEW_DB) FLOW_MODE=$(1) $(FLOW_OPEN_TIMER) flow/views_sdc.tcl)

endef

# Write the timing model of one corner and measure its port arcs flat
# $(call view_model_run,corner)
define view_model_run
	$(call flow_run,$(FLOW_VIEWS),views_$(1),$(VIEW_ENV) FLOW_CORNER=$(1) FLOW_VIEW_SDC=$(FLOW_VIEW_SDC) $(FLOW_LAYOUT) flow/views.tcl)

endef

# Time one mode at one corner with the project's own constraints and the hand-off copy
# $(call view_slack_runs,mode,corner)
define view_slack_runs
	$(call flow_run,$(FLOW_VIEWS),slack_$(1)_$(2)_own,$(VIEW_ENV) FLOW_VIEW_DB=$(FLOW_VIEW_DB) FLOW_CORNER=$(2) \
	    FLOW_SLACK_SDC=constraints/$(1).sdc FLOW_SLACK_REPORT=$(FLOW_VIEWS)/checks/slack/$(1).$(2).constraints.tsv \
	    $(FLOW_OPEN_TIMER) flow/view_slack.tcl)
	$(call flow_run,$(FLOW_VIEWS),slack_$(1)_$(2)_handoff,$(VIEW_ENV) FLOW_VIEW_DB=$(FLOW_VIEW_DB) FLOW_CORNER=$(2) \
	    FLOW_SLACK_SDC=$(FLOW_VIEWS)/sdc/$(1).sdc FLOW_SLACK_REPORT=$(FLOW_VIEWS)/checks/slack/$(1).$(2).handoff.tsv \
	    $(FLOW_OPEN_TIMER) flow/view_slack.tcl)

endef

$(FLOW_VIEWS)/views.done: private FLOW_THREADS = $(FLOW_VIEW_THREADS)

$(FLOW_VIEWS)/inputs.sha: $(FLOW_FINAL) FORCE
	$(call flow_stamp,$@,$(FLOW_FINAL) $(FLOW_BUILD)/4_place/scan_groups.rpt $(FLOW_BUILD)/2_floorplan/spares.rpt $(FLOW_SPARES_TAKEN) $(wildcard constraints/*) $(FLOW_VIEW_SCRIPTS),$(FLOW_TOOL_VERSIONS))

$(FLOW_VIEWS)/views.done: $(FLOW_VIEWS)/inputs.sha
	@rm -f $(@D)/runtime.txt $@
	@rm -rf $(@D)/sdc $(@D)/checks
	@mkdir -p $(@D)/sdc $(@D)/checks/slack $(dir $(FLOW_VIEW_SDC))
	cp $(addprefix $(FLOW_BUILD)/final/$(FLOW_TOP),.gds .lef .v .spef) $(@D)/
	$(call flow_run,$(@D),views_db,$(VIEW_ENV) FLOW_VIEW_DB=$(FLOW_VIEW_DB) $(FLOW_OPEN_TIMER) flow/views_db.tcl)
	$(foreach mode,$(FLOW_VIEW_MODES),$(call view_sdc_run,$(mode)))
	sed '/^set_driving_cell/d' $(@D)/sdc/func.sdc > $(FLOW_VIEW_SDC)
	$(foreach corner,slow typ fast,$(call view_model_run,$(corner)))
	$(call flow_run,$(@D),views_scan,$(VIEW_ENV) $(FLOW_LAYOUT) flow/views_scan.tcl)
	$(foreach mode,$(FLOW_VIEW_MODES),$(foreach corner,slow fast,$(call view_slack_runs,$(mode),$(corner))))
	scripts/check_view_sdc $(@D)/checks/slack | tee $(@D)/checks/sdc.rpt
	for corner in slow typ fast; do \
	    echo "check_liberty: $$corner"; \
	    scripts/check_liberty $(@D)/$(FLOW_TOP)_$$corner.lib $(@D)/checks/flat_ports_$$corner.tsv | tee $(@D)/checks/liberty_$$corner.rpt; \
	done
	scripts/check_lef_def $(@D)/$(FLOW_TOP).lef $(FLOW_BUILD)/final/$(FLOW_TOP).def | tee $(@D)/checks/lef_def.rpt
	scripts/check_spares $(if $(FLOW_SPARES_TAKEN),--taken $(FLOW_SPARES_TAKEN)) \
	    $(FLOW_BUILD)/2_floorplan/spares.rpt $(FLOW_BUILD)/final/$(FLOW_TOP).def $(@D)/$(FLOW_TOP)_spares.tsv
	@touch $@

# Move a spare cell onto a macro and expect the floorplan check to fail
FLOORPLAN_BAD_DEF := $(FLOW_BUILD)/checks/spare_on_macro.def

floorplan-bad:
	@mkdir -p $(dir $(FLOORPLAN_BAD_DEF))
	origin=$$(awk '/^ *- .*u_fifo\.u_ram\.u_macro / { for (i = 1; i < NF; i++) if ($$i == "(") { print $$(i + 1) + 20000, $$(i + 2) + 20000; exit } }' $(ROUTED_DEF)); \
	test -n "$$origin"; \
	sed -E "/^ *- spare_000_inv_2_0 /s/\( [0-9]+ [0-9]+ \)/( $$origin )/" $(ROUTED_DEF) > $(FLOORPLAN_BAD_DEF); \
	! cmp -s $(FLOORPLAN_BAD_DEF) $(ROUTED_DEF); \
	status=0; \
	FLOW_DEF=$(FLOORPLAN_BAD_DEF) FLOW_PLACED_DEF=$(PLACED_DEF) $(FLOW_LAYOUT) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD_DEF).log 2>&1 || status=$$?; \
	grep "spare" $(FLOORPLAN_BAD_DEF).log; \
	if [ $$status -ne 1 ]; then echo "floorplan-bad: the check exited $$status, not 1"; exit 1; fi; \
	echo "floorplan-bad: the check failed on a spare moved onto a macro as it should"

# Picture of the routed layout
layout-picture: $(FLOW_FINAL)
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) FLOW_PICTURE=$(FLOW_LAYOUT_PICTURE) \
	    FLOW_PICTURE_DEF=$(FLOW_BUILD)/final/$(FLOW_TOP).def FLOW_PICTURE_ROUTED=1 \
	    openroad -exit -no_splash -threads 4 flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1
