# Metal-only change on the base release's final database in $(BUILD_DIR)
#
# The change has its own folder, given as ECO=eco/NAME. Its design description (ECO_DESIGN)
# names the sources with the change, and every stage writes into ECO_DIR. Each stage reruns
# when the content of its inputs changes, as the base flow's stages do.
#   make metal-eco-final ECO=eco/NAME
#   make metal-eco-views metal-eco-slack ECO=eco/NAME

ECO        ?=
ECO_NAME   ?= $(notdir $(ECO))
ECO_DIR    ?= $(BUILD_DIR)_$(ECO_NAME)
ECO_DESIGN ?= $(ECO)/design.json
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS   := $(ECO_DIR)/logs
ECO_RTL     = $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco_synth_inputs = $(ECO_DESIGN) $(ECO_RTL) flow/lib/synth.tcl flow/lib/asap7.tcl flow/$(DESIGN)/setup.tcl
eco_diff_inputs  = $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v eco/netlist_diff.py
eco_map_inputs   = $(BUILD_DIR)/6_final.odb $(ECO_DIR)/changes.csv flow/$(DESIGN)/spares.json eco/map.py
eco_route_inputs = $(ECO_DIR)/7_eco_map.odb $(ECO_DIR)/eco_nets.txt eco/route.py
eco_final_inputs = $(ECO_DIR)/7_eco_route.odb eco/finish.tcl flow/lib/gds.tcl $(SETUP) $(SDC_FILES)
eco_slack_inputs = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(ECO_DIR)/6_final.odb \
                   $(ECO_DIR)/6_final.spef $(ECO_DIR)/eco_spares.csv eco/slack.tcl $(SETUP) $(SDC_FILES)

.PHONY: metal-eco-synth metal-eco-diff metal-eco-map metal-eco-route metal-eco-final metal-eco-views \
        metal-eco-slack metal-eco-diff-bad eco1-diff-bad

metal-eco-synth: $(ECO_DIR)/1_synth.v
metal-eco-diff: $(ECO_DIR)/changes.csv
metal-eco-map: $(ECO_DIR)/7_eco_map.odb
metal-eco-route: $(ECO_DIR)/7_eco_route.odb
metal-eco-final: $(ECO_DIR)/6_final.odb
metal-eco-slack: $(ECO_DIR)/slack.csv

# Stamps
$(ECO_STAMPS)/%.sha: FORCE
	$(if $(ECO),,$(error no change folder: give ECO=eco/NAME))
	@test -f $(ECO_DESIGN) || { echo "$(ECO_DESIGN) is missing"; exit 1; }
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(eco_$*_inputs) > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_STAMPS)/diff.sha: $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v
$(ECO_STAMPS)/map.sha: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/changes.csv
$(ECO_STAMPS)/route.sha: $(ECO_DIR)/7_eco_map.odb
$(ECO_STAMPS)/final.sha: $(ECO_DIR)/7_eco_route.odb
$(ECO_STAMPS)/slack.sha: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb

# Stages
define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "$(1): log in $(ECO_LOGS)/$(1).log"
	@$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# The changed sources, synthesized as the base release's were
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sha
	$(call run_eco_stage,1_synth,env BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" yosys -c flow/lib/synth.tcl)

# The registers whose next state changed, their cones and the change
$(ECO_DIR)/changes.csv: $(ECO_STAMPS)/diff.sha
	$(call run_eco_stage,1_diff,$(PYTHON_EXE) eco/netlist_diff.py $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v \
	    --changes $@ --report $(ECO_DIR)/cones.txt)

# The change on spare gates, and the nets that it touches
$(ECO_DIR)/7_eco_map.odb $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_spares.csv &: $(ECO_STAMPS)/map.sha
	$(call run_eco_stage,7_eco_map,openroad -no_init -exit -python eco/map.py $(BUILD_DIR)/6_final.odb \
	    $(ECO_DIR)/changes.csv flow/$(DESIGN)/spares.json $(ECO_DIR) $(ECO_NAME))

$(ECO_DIR)/7_eco_route.odb: $(ECO_STAMPS)/route.sha
	$(call run_eco_stage,7_eco_route,openroad -threads $(NUM_CORES) -no_init -exit -python eco/route.py \
	    $(ECO_DIR)/7_eco_map.odb $(ECO_DIR)/eco_nets.txt $@ $(ECO_DIR)/reports)

$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.gds &: $(ECO_STAMPS)/final.sha
	$(call run_eco_stage,6_final,env BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/finish.tcl)

# The hand-off views come from the change's final database by the base release's recipe.
# That database is made by the rule above, never by the base flow's final stage.
metal-eco-views: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory views BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/6_final.odb

# Slack of the changed registers before and after, one corner a session
$(ECO_DIR)/slack.csv: $(ECO_STAMPS)/slack.sha
	@for corner in SS TT FF; do \
	    for release in base eco; do \
	        if [ $$release = base ]; then db=$(BUILD_DIR); else db=$(ECO_DIR); fi; \
	        env BUILD_DIR=$(ECO_DIR) ECO_CORNER=$$corner ECO_DB=$$db/6_final.odb ECO_SPEF=$$db/6_final.spef \
	            ECO_REGISTERS=$(ECO_DIR)/eco_spares.csv ECO_TABLE=$(ECO_DIR)/slack_$${release}_$$corner.csv \
	            $(OPENROAD) eco/slack.tcl > $(ECO_LOGS)/slack_$${release}_$$corner.log 2>&1 || \
	            { tail -n 20 $(ECO_LOGS)/slack_$${release}_$$corner.log; exit 1; }; \
	        grep "^worst" $(ECO_LOGS)/slack_$${release}_$$corner.log | sed "s/^/$$release $$corner: /"; \
	    done; \
	done
	$(PYTHON_EXE) eco/slack_table.py $(ECO_DIR) > $@
	@cat $@

# The netlist comparison must fail when nothing changed, and say so. It needs no change
# folder, and release 1.2's name for it is kept.
DIFF_BAD := $(BUILD_DIR)/netlist_diff_bad

metal-eco-diff-bad: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(DIFF_BAD)
	@if $(PYTHON_EXE) eco/netlist_diff.py $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth.v \
	        --changes $(DIFF_BAD)/changes.csv --report $(DIFF_BAD)/cones.txt > $(DIFF_BAD)/diff.log 2>&1; then \
	    cat $(DIFF_BAD)/diff.log; echo "netlist_diff passed two equal netlists"; exit 1; \
	fi
	@grep "^FAIL netlist_diff: the netlists have the same function" $(DIFF_BAD)/diff.log
	@echo "netlist_diff failed on two equal netlists, as it must"

eco1-diff-bad: metal-eco-diff-bad
