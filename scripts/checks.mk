# Scan, reset and clock checks

BUILD ?= build
FLOW_BUILD ?= $(BUILD)/faujasite
FLOW_TOP ?= faujasite
CHECK_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 4

# Take the final netlist once it exists. The chains are stitched at placement
# and keep their order after it.
CHECK_FINAL := $(FLOW_BUILD)/final/$(FLOW_TOP).v
CHECK_NETLIST ?= $(if $(wildcard $(CHECK_FINAL)),$(CHECK_FINAL),$(FLOW_BUILD)/4_place/$(FLOW_TOP).v)
CHECK_CHAIN_REPORT ?= $(FLOW_BUILD)/4_place/scan_groups.rpt
CHECK_SYNTH_NETLIST ?= $(FLOW_BUILD)/1_synth/$(FLOW_TOP).v

# Take the latest database that holds a clock tree
CHECK_CLOCK_DATABASES := $(FLOW_BUILD)/final/$(FLOW_TOP).odb $(FLOW_BUILD)/6_route/$(FLOW_TOP).odb $(FLOW_BUILD)/5_cts/$(FLOW_TOP).odb
CHECK_CLOCK_DATABASE ?= $(firstword $(wildcard $(CHECK_CLOCK_DATABASES)))
# The final database is timed on its extracted wires
CHECK_CLOCK_SPEF ?= $(if $(filter %/final/$(FLOW_TOP).odb,$(CHECK_CLOCK_DATABASE)),$(FLOW_BUILD)/final/$(FLOW_TOP).spef)

.PHONY: checks scan-sim scan-sim-bad reset-check clock-lead bist-faults clock-groups clock-groups-bad spares spares-bad utilization-bad ir-maps

checks: scan-sim reset-check clock-lead bist-faults clock-groups spares

# Flush every chain in shift mode, with a capture in between
scan-sim:
	SIM_THREADS=$(CHECK_THREADS) scripts/scan_shift_sim $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT) $(CHECK_BUILD)/scan_shift

# Tie a spare flop's D high and expect the scan capture to fail on it
scan-sim-bad:
	mkdir -p $(CHECK_BUILD)/scan_shift_bad
	sed '/ spare_000_sdfrbp_1_0 (/,/;/s/\.D(spare_000_low)/.D(spare_000_high)/' $(CHECK_NETLIST) > $(CHECK_BUILD)/scan_shift_bad/untied.v
	! cmp -s $(CHECK_BUILD)/scan_shift_bad/untied.v $(CHECK_NETLIST)
	status=0; \
	SIM_THREADS=$(CHECK_THREADS) scripts/scan_shift_sim $(CHECK_BUILD)/scan_shift_bad/untied.v $(CHECK_CHAIN_REPORT) $(CHECK_BUILD)/scan_shift_bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan-sim-bad: the simulation exited $$status, not 1"; exit 1; fi; \
	echo "scan-sim-bad: the capture check failed on a spare flop tied high as it should"

# Run the BIST and reset benches from this folder, which holds the design file,
# the RTL and the tests that they read (a metal fix gives its patched copy)
CHECK_ROOT ?= .

# Plant a stuck read bit in each macro and check that BIST flags it
bist-faults:
	cd $(CHECK_ROOT) && SIM_THREADS=$(CHECK_THREADS) CHECK_SIMULATOR=$(CURDIR)/tools/simulate $(CURDIR)/scripts/bist_fault_sim $(abspath $(CHECK_NETLIST)) $(abspath $(CHECK_BUILD))/bist_faults

# Look for unknown control outputs after reset on the RTL and the synthesized netlist
reset-check:
	cd $(CHECK_ROOT) && SIM_THREADS=$(CHECK_THREADS) CHECK_SIMULATOR=$(CURDIR)/tools/simulate $(CURDIR)/scripts/reset_xcheck $(abspath $(CHECK_SYNTH_NETLIST)) $(abspath $(CHECK_BUILD))/reset_xcheck

# Trace every chain and walk each flop's clock back to its group gate
clock-groups:
	scripts/check_clock_groups $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT)

# Plant a clock from another group and a cut clock, and expect the check to fail on each
CLOCK_GROUP_FAULTS := wrong-group cut-clock

clock-groups-bad:
	mkdir -p $(CHECK_BUILD)/clock_groups
	for fault in $(CLOCK_GROUP_FAULTS); do \
	    netlist=$(CHECK_BUILD)/clock_groups/$$fault.v; \
	    scripts/check_clock_groups --plant $$fault $(CHECK_NETLIST) $(CHECK_CHAIN_REPORT) $$netlist || exit 1; \
	    status=0; \
	    scripts/check_clock_groups $$netlist $(CHECK_CHAIN_REPORT) || status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        echo "clock-groups-bad: the check exited $$status on $$fault, not 1"; \
	        exit 1; \
	    fi; \
	    echo "clock-groups-bad: the check failed on $$fault as it should"; \
	done

# Hold the spare cells of the final layout to those inserted
CHECK_SPARES_INSERTED ?= $(FLOW_BUILD)/2_floorplan/spares.rpt
CHECK_SPARES_DEF ?= $(FLOW_BUILD)/final/$(FLOW_TOP).def
# Change list of a metal fix, whose spares are taken off their ties
CHECK_SPARES_TAKEN ?=
CHECK_SPARES_OPTIONS = $(if $(CHECK_SPARES_TAKEN),--taken $(CHECK_SPARES_TAKEN))

spares:
	scripts/check_spares $(CHECK_SPARES_OPTIONS) $(CHECK_SPARES_INSERTED) $(CHECK_SPARES_DEF)

# Move, resize, untie and remove a spare, and expect the check to fail on each.
# On a metal fix, also drop one taken spare from a copy of the change list.
SPARE_FAULTS := moved resized untied missing $(if $(CHECK_SPARES_TAKEN),unlisted)

spares-bad:
	mkdir -p $(CHECK_BUILD)/spares
	for fault in $(SPARE_FAULTS); do \
	    def=$(CHECK_BUILD)/spares/$$fault.def; \
	    taken=$(CHECK_SPARES_TAKEN); \
	    planted=$$def; \
	    original=$(CHECK_SPARES_DEF); \
	    case $$fault in \
	        moved) sed -E '/^ *- spare_000_xor2_1_0 /s/\( ([0-9]+) ([0-9]+) \)/( \1 999960 )/' $(CHECK_SPARES_DEF) > $$def ;; \
	        resized) sed -E '/^ *- spare_000_nand2_1_0 /s/sg13g2_nand2_1/sg13g2_nand2_2/' $(CHECK_SPARES_DEF) > $$def ;; \
	        untied) sed -E 's/ \( spare_000_or2_1_0 A \)//' $(CHECK_SPARES_DEF) > $$def ;; \
	        missing) sed -E '/^ *- spare_000_buf_4_0 /d' $(CHECK_SPARES_DEF) > $$def ;; \
	        unlisted) \
	            def=$(CHECK_SPARES_DEF); \
	            taken=$(CHECK_BUILD)/spares/unlisted.tsv; \
	            planted=$$taken; \
	            original=$(CHECK_SPARES_TAKEN); \
	            awk '!dropped && /^spare_/ { dropped = 1; next } { print }' $(CHECK_SPARES_TAKEN) > $$taken ;; \
	    esac; \
	    if cmp -s $$planted $$original; then \
	        echo "spares-bad: planting $$fault changed nothing"; \
	        exit 1; \
	    fi; \
	    status=0; \
	    scripts/check_spares $${taken:+--taken $$taken} $(CHECK_SPARES_INSERTED) $$def || status=$$?; \
	    if [ $$status -ne 1 ]; then \
	        echo "spares-bad: the check exited $$status on $$fault, not 1"; \
	        exit 1; \
	    fi; \
	    echo "spares-bad: the check failed on $$fault as it should"; \
	done

# Copy every tenth standard cell of the placed DEF, then drop every tenth, and
# expect the floorplan check to fail on the utilization of each
UTILIZATION_FAULTS := grown shrunk

utilization-bad:
	mkdir -p $(CHECK_BUILD)/utilization
	for fault in $(UTILIZATION_FAULTS); do \
	    def=$(CHECK_BUILD)/utilization/$$fault.def; \
	    awk -v fault=$$fault '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	        inside && $$3 ~ /^sg13g2_/ && $$2 !~ /^spare_/ && ++count % 10 == 0 { \
	            if (fault == "shrunk") next; \
	            print; $$2 = $$2 "_grown" \
	        } \
	        { print }' $(PLACED_DEF) > $$def; \
	    if cmp -s $$def $(PLACED_DEF); then \
	        echo "utilization-bad: planting $$fault changed nothing"; \
	        exit 1; \
	    fi; \
	    status=0; \
	    FLOW_DEF=$(PLACED_DEF) FLOW_PLACED_DEF=$$def $(FLOW_LAYOUT) scripts/check_floorplan.tcl > $$def.log 2>&1 || status=$$?; \
	    grep "utilization" $$def.log || true; \
	    if [ $$status -ne 1 ] || ! grep -q "^FAIL placed utilization" $$def.log; then \
	        echo "utilization-bad: the check exited $$status on $$fault without a utilization failure"; \
	        exit 1; \
	    fi; \
	    echo "utilization-bad: the check failed on the $$fault design as it should"; \
	done

# Measure the lead of the macro clocks over the registers
clock-lead: FLOW_THREADS = $(CHECK_THREADS)
clock-lead:
	CLOCK_LEAD_DB=$(CHECK_CLOCK_DATABASE) CLOCK_LEAD_SPEF=$(CHECK_CLOCK_SPEF) CLOCK_LEAD_REPORT=$(CHECK_BUILD)/macro_clock_lead.rpt \
	    FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) $(FLOW_LAYOUT) scripts/macro_clock_lead.tcl

# Draw the static IR drop maps of both rails in both modes
IR_FUNC_DIR ?= $(BUILD)/signoff/faujasite/ir
IR_SHIFT_DIR ?= $(BUILD)/signoff/faujasite-shift/ir
IR_IMAGE_DIR ?= doc/images

ir-maps:
	scripts/ir_maps func $(IR_FUNC_DIR) $(IR_IMAGE_DIR) $(CHECK_BUILD)/ir
	scripts/ir_maps shift $(IR_SHIFT_DIR) $(IR_IMAGE_DIR) $(CHECK_BUILD)/ir
