# Release 1.2: the metal-only ECO on release 1.1's final database. Release 1.1 is built by the
# stages above from the frozen RTL and flow, and each ECO stage reruns when the content of its
# inputs changes, as they do.

ECO1_DIR    := build/$(DESIGN)_eco1
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_LOGS   := $(ECO1_DIR)/logs
ECO1_RTL     = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO1_COPY)/design.json"))["files"]))')

eco1_synth_inputs  := $(ECO1_COPY)/design.json flow/lib/synth.tcl flow/lib/asap7.tcl flow/$(DESIGN)/setup.tcl
eco1_diff_inputs   := $(BUILD_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v eco/eco1/netlist_diff.py
eco1_map_inputs    := $(BUILD_DIR)/6_final.odb $(ECO1_DIR)/changes.csv flow/$(DESIGN)/spares.json eco/eco1/map.py
eco1_route_inputs  := $(ECO1_DIR)/7_eco_map.odb $(ECO1_DIR)/eco_nets.txt eco/eco1/route.py
eco1_final_inputs  := $(ECO1_DIR)/7_eco_route.odb eco/eco1/finish.tcl $(SETUP) $(SDC_FILES)
eco1_slack_inputs  := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(ECO1_DIR)/6_final.odb \
                      $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/eco_spares.csv eco/eco1/slack.tcl $(SETUP) $(SDC_FILES)

.PHONY: eco1-synth eco1-diff eco1-map eco1-route eco1-final eco1-views eco1-slack

eco1-synth: $(ECO1_DIR)/1_synth.v
eco1-diff: $(ECO1_DIR)/changes.csv
eco1-map: $(ECO1_DIR)/7_eco_map.odb
eco1-route: $(ECO1_DIR)/7_eco_route.odb
eco1-final: $(ECO1_DIR)/6_final.odb
eco1-slack: $(ECO1_DIR)/slack.csv

$(ECO1_STAMPS)/%.sha: FORCE
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(eco1_$*_inputs) > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO1_STAMPS)/synth.sha: $(ECO1_COPY)/design.json
$(ECO1_STAMPS)/diff.sha: $(BUILD_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v
$(ECO1_STAMPS)/map.sha: $(BUILD_DIR)/6_final.odb $(ECO1_DIR)/changes.csv
$(ECO1_STAMPS)/route.sha: $(ECO1_DIR)/7_eco_map.odb
$(ECO1_STAMPS)/final.sha: $(ECO1_DIR)/7_eco_route.odb
$(ECO1_STAMPS)/slack.sha: $(BUILD_DIR)/6_final.odb $(ECO1_DIR)/6_final.odb

define run_eco1_stage
	@mkdir -p $(ECO1_LOGS)
	@echo "$(1): log in $(ECO1_LOGS)/$(1).log"
	@$(2) > $(ECO1_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO1_LOGS)/$(1).log; exit 1; }
endef

# The patched RTL, synthesized as release 1.1's was
$(ECO1_DIR)/1_synth.v: $(ECO1_STAMPS)/synth.sha
	$(call run_eco1_stage,1_synth,env BUILD_DIR=$(ECO1_DIR) RTL_FILES="$(ECO1_RTL)" yosys -c flow/lib/synth.tcl)

# The registers whose next state changed, their cones and the change
$(ECO1_DIR)/changes.csv: $(ECO1_STAMPS)/diff.sha
	$(call run_eco1_stage,1_diff,$(PYTHON_EXE) eco/eco1/netlist_diff.py $(BUILD_DIR)/1_synth.v $(ECO1_DIR)/1_synth.v \
	    --changes $@ --report $(ECO1_DIR)/cones.txt)

# The change on spare gates, and the nets that it touches
$(ECO1_DIR)/7_eco_map.odb $(ECO1_DIR)/eco_nets.txt $(ECO1_DIR)/eco_spares.csv &: $(ECO1_STAMPS)/map.sha
	$(call run_eco1_stage,7_eco_map,openroad -no_init -exit -python eco/eco1/map.py $(BUILD_DIR)/6_final.odb \
	    $(ECO1_DIR)/changes.csv flow/$(DESIGN)/spares.json $(ECO1_DIR))

$(ECO1_DIR)/7_eco_route.odb: $(ECO1_STAMPS)/route.sha
	$(call run_eco1_stage,7_eco_route,openroad -threads $(NUM_CORES) -no_init -exit -python eco/eco1/route.py \
	    $(ECO1_DIR)/7_eco_map.odb $(ECO1_DIR)/eco_nets.txt $@ $(ECO1_DIR)/reports)

$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.spef $(ECO1_DIR)/6_final.gds &: $(ECO1_STAMPS)/final.sha
	$(call run_eco1_stage,6_final,env BUILD_DIR=$(ECO1_DIR) $(OPENROAD) eco/eco1/finish.tcl)

# The hand-off views come from the ECO's final database by the same recipe as release 1.1's.
# The ECO's final database is made by the rule above, never by the base flow's final stage.
eco1-views: $(ECO1_DIR)/6_final.odb
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO1_DIR) -o $(ECO1_DIR)/6_final.odb

# Slack of the changed registers before and after, one corner a session
$(ECO1_DIR)/slack.csv: $(ECO1_STAMPS)/slack.sha
	@for corner in SS TT FF; do \
	    for release in base eco; do \
	        if [ $$release = base ]; then db=$(BUILD_DIR); else db=$(ECO1_DIR); fi; \
	        env BUILD_DIR=$(ECO1_DIR) ECO_CORNER=$$corner ECO_DB=$$db/6_final.odb ECO_SPEF=$$db/6_final.spef \
	            ECO_REGISTERS=$(ECO1_DIR)/eco_spares.csv ECO_TABLE=$(ECO1_DIR)/slack_$${release}_$$corner.csv \
	            $(OPENROAD) eco/eco1/slack.tcl > $(ECO1_DIR)/logs/slack_$${release}_$$corner.log 2>&1 || \
	            { tail -n 20 $(ECO1_DIR)/logs/slack_$${release}_$$corner.log; exit 1; }; \
	        grep "^worst" $(ECO1_DIR)/logs/slack_$${release}_$$corner.log | sed "s/^/$$release $$corner: /"; \
	    done; \
	done
	$(PYTHON_EXE) eco/eco1/slack_table.py $(ECO1_DIR) > $@
	@cat $@

# The netlist comparison must fail when nothing changed, and say so
.PHONY: eco1-diff-bad

eco1-diff-bad: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(ECO1_DIR)/bad
	@if $(PYTHON_EXE) eco/eco1/netlist_diff.py $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v \
	        --changes $(ECO1_DIR)/bad/changes.csv --report $(ECO1_DIR)/bad/cones.txt > $(ECO1_DIR)/bad/diff.log 2>&1; then \
	    cat $(ECO1_DIR)/bad/diff.log; echo "netlist_diff passed two equal netlists"; exit 1; \
	fi
	@grep "^FAIL netlist_diff: the netlists have the same function" $(ECO1_DIR)/bad/diff.log
	@echo "netlist_diff failed on two equal netlists, as it must"
