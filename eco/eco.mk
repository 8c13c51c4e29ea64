# Metal revision 1

ECO_PATCH ?= eco/release-2.2.patch
ECO_BUILD ?= $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/src
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_NETLIST = $(ECO_BUILD)/1_synth/$(FLOW_TOP).v
ECO_CONFIG := signoff/faujasite-eco.toml
ECO_COPIED = design.json $(shell find rtl tb tests -type f | LC_ALL=C sort)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

.PHONY: eco-source eco-synth eco-bench-ci eco-source-bad eco-clean

eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)

# Point the design file at the patched copy
# The bench data stays at the root, where the lock holds it, because the bench
# opens tests/cases from the directory it runs in.
define ECO_DESIGN_SCRIPT
import json, sys

source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))
bench = design["bench"]

def moved(paths):
    return [f"{source}/{path}" for path in paths]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"] + [folder for folder in ["tb"] if folder not in bench["inc"]])
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_DESIGN_SCRIPT

# Copy and patch the frozen sources
$(ECO_BUILD)/source.sha: FORCE
	$(call flow_stamp,$@,$(ECO_PATCH) $(ECO_COPIED),)

$(ECO_DESIGN): $(ECO_BUILD)/source.sha
	@rm -rf $(ECO_DESIGN) $(ECO_SOURCE) $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -a rtl tb tests design.json $(ECO_SOURCE).new/
	@echo "eco: applying $(ECO_PATCH) to a copy in $(ECO_SOURCE)"
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new < $(ECO_PATCH) \
	    || { rm -rf $(ECO_SOURCE).new; echo "eco: $(ECO_PATCH) does not apply to the frozen sources"; exit 1; }
	@mv $(ECO_SOURCE).new $(ECO_SOURCE)
	@python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_SOURCE) > $@.new
	@mv $@.new $@
	@echo "eco: wrote $@"

# Synthesize the patched RTL as the frozen flow does
$(ECO_BUILD)/1_synth/inputs.sha: $(ECO_DESIGN) FORCE
	$(call flow_stamp,$@,$(ECO_DESIGN) $(ECO_RTL) $(FLOW_SYNTH_SDC) $(FLOW_SDC_FILES) tools/synth.tcl,$(FLOW_TOOL_VERSIONS))

$(ECO_NETLIST): $(ECO_BUILD)/1_synth/inputs.sha
	@rm -f $(@D)/runtime.txt
	$(call flow_run,$(@D),synth,$(FLOW_SYNTH) $(@D) $(FLOW_SYNTH_SDC) $(ECO_RTL))
	@grep -h "^cells\|^registers\|^area\|^buffers\|^logic" $(@D)/cell_summary.rpt

# Check the lock, the patched design and its bench
eco-bench-ci: eco-source
	signoff run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-eco

# Break a removed line of the patch and expect the copy to stop
eco-source-bad:
	@mkdir -p $(BUILD)/eco_bad
	sed "0,/^-  localparam logic \[31:0\] ID_VALUE = {24'hFA0500/s//-  localparam logic [31:0] ID_VALUE = {24'hFA0501/" $(ECO_PATCH) > $(BUILD)/eco_bad/broken.patch
	! cmp -s $(BUILD)/eco_bad/broken.patch $(ECO_PATCH)
	status=0; \
	$(MAKE) --no-print-directory eco-source ECO_PATCH=$(BUILD)/eco_bad/broken.patch ECO_BUILD=$(BUILD)/eco_bad || status=$$?; \
	if [ $$status -eq 0 ] || [ -e $(BUILD)/eco_bad/design.json ]; then echo "eco-source-bad: a broken patch gave a patched copy"; exit 1; fi; \
	echo "eco-source-bad: the copy stopped on the broken hunk as it should"

eco-clean:
	rm -rf $(ECO_BUILD) $(BUILD)/eco_bad
