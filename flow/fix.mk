# Metal-only fix on the released layout

FIX_BUILD ?= $(BUILD)/fix
FIX_START := $(FLOW_BUILD)/final/$(FLOW_TOP).def
FIX_START_HASH := eco/release-2.1.sha256
FIX_GATES := eco/patch_gates.tsv
FIX_FINAL := $(FIX_BUILD)/final/$(FLOW_TOP).gds
FIX_ROUNDS ?= 6
FIX_RUN ?= make fix
FIX_ROUTER = FIX_BUILD=$(FIX_BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -python -exit -no_splash -threads $(FLOW_THREADS)
FIX_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: fix-start fix-start-bad fix

fix: $(FIX_FINAL)

# Hold the rebuilt start to the released layout
fix-start: $(FLOW_FINAL)
	scripts/layout_hash --check $(FIX_START_HASH)

# Change one site of the start and expect the hold to stop
fix-start-bad: $(FLOW_FINAL)
	mkdir -p $(FIX_BUILD)/start_bad/build/faujasite/final
	sed -E '0,/^ *- spare_000_xor2_1_0 /s/\( ([0-9]+) ([0-9]+) \)/( \1 999960 )/' $(FIX_START) \
	    > $(FIX_BUILD)/start_bad/build/faujasite/final/$(FLOW_TOP).def
	cp $(FLOW_FINAL) $(FIX_BUILD)/start_bad/build/faujasite/final/
	! cmp -s $(FIX_START) $(FIX_BUILD)/start_bad/build/faujasite/final/$(FLOW_TOP).def
	status=0; (cd $(FIX_BUILD)/start_bad && $(CURDIR)/scripts/layout_hash --check $(CURDIR)/$(FIX_START_HASH)) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "fix-start-bad: the hold exited $$status, not 1"; exit 1; fi; \
	echo "fix-start-bad: the hold stopped on a changed start as it should"

$(FIX_BUILD)/inputs.sha: $(FLOW_FINAL) FORCE
	$(call flow_stamp,$@,$(FIX_START) $(FLOW_FINAL) $(FIX_START_HASH) $(FIX_GATES) flow/fix_plan.py flow/fix_edit.py flow/fix_route.py \
	    flow/fix_check.tcl flow/fix_report.py flow/fix_final.tcl flow/settings.tcl flow/stream_gds.py,$(FLOW_TOOL_VERSIONS) $(FIX_ROUNDS))

# Plan, cut, route, splice and check
# The router may meet a held wire that it cannot pass, or a spare's pin that
# it cannot reach, and the rule check of the spliced layout, where every wire
# is its net's own again, may find what the router did not. Each round frees
# such wires, or leaves such spares out of the plan, and routes again from the
# start.
$(FIX_FINAL): $(FIX_BUILD)/inputs.sha
	scripts/layout_hash --check $(FIX_START_HASH)
	@mkdir -p $(FIX_BUILD)/final
	@rm -f $(FIX_BUILD)/runtime.txt $(FIX_BUILD)/release.tsv $(FIX_BUILD)/avoid.tsv
	@touch $(FIX_BUILD)/release.tsv $(FIX_BUILD)/avoid.tsv
	@start=$$(date +%s); \
	for round in $$(seq 1 $(FIX_ROUNDS)); do \
	    echo "fix: round $$round"; \
	    $(PYTHON) flow/fix_plan.py --def $(FIX_START) --gates $(FIX_GATES) --lef $(FIX_CELL_LEF) \
	        --avoid $(FIX_BUILD)/avoid.tsv --out $(FIX_BUILD)/plan.tsv --changes $(FIX_BUILD)/changes.tsv \
	        > $(FIX_BUILD)/plan_$$round.log 2>&1 || { cat $(FIX_BUILD)/plan_$$round.log; exit 1; }; \
	    grep "spares taken\|farthest" $(FIX_BUILD)/plan_$$round.log; \
	    $(PYTHON) flow/fix_edit.py prepare --def $(FIX_START) --plan $(FIX_BUILD)/plan.tsv --lef $(FIX_CELL_LEF) \
	        --release $(FIX_BUILD)/release.tsv --out $(FIX_BUILD)/scratch.def --nets $(FIX_BUILD)/nets.tsv \
	        > $(FIX_BUILD)/prepare_$$round.log 2>&1 || { cat $(FIX_BUILD)/prepare_$$round.log; exit 1; }; \
	    tail -2 $(FIX_BUILD)/prepare_$$round.log; \
	    $(FIX_ROUTER) flow/fix_route.py > $(FIX_BUILD)/route_$$round.log 2>&1 || { tail -30 $(FIX_BUILD)/route_$$round.log; exit 1; }; \
	    $(PYTHON) flow/fix_edit.py splice --def $(FIX_START) --prepared $(FIX_BUILD)/scratch.def --routed $(FIX_BUILD)/routed.def \
	        --plan $(FIX_BUILD)/plan.tsv --nets $(FIX_BUILD)/nets.tsv --out $(FIX_BUILD)/spliced.def --box $(FIX_BUILD)/check_box.txt || exit 1; \
	    FIX_BUILD=$(FIX_BUILD) FLOW_THREADS=$(FLOW_THREADS) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/fix_check.tcl \
	        > $(FIX_BUILD)/check_$$round.log 2>&1 || { tail -20 $(FIX_BUILD)/check_$$round.log; exit 1; }; \
	    grep "^fix_check" $(FIX_BUILD)/check_$$round.log; \
	    cat $(FIX_BUILD)/route_drc.rpt $(FIX_BUILD)/check_drc.rpt > $(FIX_BUILD)/violations_$$round.rpt; \
	    status=0; \
	    $(PYTHON) flow/fix_edit.py release --drc $(FIX_BUILD)/violations_$$round.rpt --antenna $(FIX_BUILD)/check_antenna.rpt \
	        --nets $(FIX_BUILD)/nets.tsv \
	        --def $(FIX_START) --plan $(FIX_BUILD)/plan.tsv --lef $(FIX_CELL_LEF) \
	        --out $(FIX_BUILD)/release.tsv --avoid $(FIX_BUILD)/avoid.tsv || status=$$?; \
	    if [ $$status -eq 0 ]; then break; fi; \
	    if [ $$status -ne 3 ] || [ $$round -eq $(FIX_ROUNDS) ]; then echo "fix: the router left violations, see $(FIX_BUILD)/route_drc.rpt"; exit 1; fi; \
	done; \
	echo "route $$(( $$(date +%s) - start )) s, $$round rounds" >> $(FIX_BUILD)/runtime.txt
	$(call flow_run,$(FIX_BUILD),final,FIX_BUILD=$(FIX_BUILD) $(FLOW_LAYOUT) flow/fix_final.tcl)
	@mkdir -p $(FIX_BUILD)/2_floorplan $(FIX_BUILD)/4_place
	cp $(FLOW_BUILD)/2_floorplan/spares.rpt $(FIX_BUILD)/2_floorplan/
	cp $(FLOW_BUILD)/4_place/scan_groups.rpt $(FIX_BUILD)/4_place/
	$(PYTHON) flow/fix_report.py --start $(FIX_START) --final $(FIX_BUILD)/final/$(FLOW_TOP).def --changes $(FIX_BUILD)/changes.tsv \
	    --nets $(FIX_BUILD)/nets.tsv --run "$(FIX_RUN)" --out $(FIX_BUILD)/views | tee $(FIX_BUILD)/report.txt

# Picture of the changed nets and the taken spares
FIX_PICTURE ?= doc/images/fix.png

.PHONY: fix-picture
fix-picture: $(FIX_FINAL)
	$(PYTHON) scripts/fix_picture $(FIX_BUILD) $(FIX_BUILD)/final/$(FLOW_TOP).def $(FIX_CELL_LEF) $(FIX_PICTURE)

# Setup slack at each bit of the loss count, before and after the fix
# Estimates on the open extraction (scripts/slack_by_bit.tcl), slow corner,
# func mode; eco/patch_gates.tsv orders the bits by the start's figures.
.PHONY: fix-slack-bits
fix-slack-bits: $(FIX_FINAL)
	@mkdir -p $(FIX_BUILD)/slack_bits
	for layout in start:$(FIX_START) fix:$(FIX_BUILD)/final/$(FLOW_TOP).def; do \
	    name=$${layout%%:*}; \
	    FLOW_CORNER=slow PATH_DEF=$${layout#*:} PATH_SDC=constraints/func.sdc PATH_WORK=$(FIX_BUILD)/slack_bits/$$name \
	        openroad -exit -no_splash -threads 2 scripts/slack_by_bit.tcl > $(FIX_BUILD)/slack_bits/$$name.log 2>&1 \
	        || { tail -20 $(FIX_BUILD)/slack_bits/$$name.log; exit 1; }; \
	    grep "^bit" $(FIX_BUILD)/slack_bits/$$name.log > $(FIX_BUILD)/slack_bits/$$name.tsv; \
	    test $$(wc -l < $(FIX_BUILD)/slack_bits/$$name.tsv) -eq 16 || { echo "fix-slack-bits: $$name lacks bits"; exit 1; }; \
	done
	paste $(FIX_BUILD)/slack_bits/start.tsv $(FIX_BUILD)/slack_bits/fix.tsv | awk -F '\t' \
	    'BEGIN { print "bit\tstart_ns\tfix_ns" } { print $$2 "\t" $$3 "\t" $$6 }' | tee $(FIX_BUILD)/slack_bits/slack_bits.tsv
