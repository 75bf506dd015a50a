# Ebro-DWB implementation flow
#
# Each stage reads the previous stage's database from $(BUILD_DIR) and writes its own. A
# stage reruns when the content of its inputs changes: its stamp holds their hashes and is
# rewritten only when they differ.

DESIGN     ?= ebro_dwb
BUILD_DIR  ?= build/$(DESIGN)
NUM_CORES  ?= 8
PYTHON_EXE ?= python3

RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# The SDC calls at_mean_arrival from the sign-off command's helper, which sits beside it
SIGNOFF_HOME       ?= $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
SIGNOFF_SDC_HELPER ?= $(SIGNOFF_HOME)/sdc.tcl

# OpenROAD draws the layout picture without a display
QT_QPA_PLATFORM ?= offscreen

export DESIGN BUILD_DIR NUM_CORES RTL_FILES SIGNOFF_SDC_HELPER QT_QPA_PLATFORM

STAMPS := $(BUILD_DIR)/stamps
LOGS   := $(BUILD_DIR)/logs

SETUP     := flow/lib/asap7.tcl flow/lib/common.tcl flow/lib/report.tcl flow/$(DESIGN)/setup.tcl
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc

synth_inputs     := $(RTL_FILES) flow/lib/synth.tcl flow/lib/asap7.tcl flow/$(DESIGN)/setup.tcl
floorplan_inputs := $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/pdn.tcl \
                    flow/$(DESIGN)/floorplan.tcl $(SETUP) $(SDC_FILES)
place_inputs     := $(BUILD_DIR)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl flow/lib/spares.tcl \
                    flow/$(DESIGN)/spares.json $(SETUP) $(SDC_FILES)
cts_inputs       := $(BUILD_DIR)/3_place.odb flow/lib/cts.tcl flow/$(DESIGN)/clock.tcl $(SETUP) $(SDC_FILES)
route_inputs     := $(BUILD_DIR)/4_cts.odb flow/lib/route.tcl $(SETUP) $(SDC_FILES)
eco_inputs       := $(BUILD_DIR)/5_route.odb flow/lib/extract.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/clock.tcl \
                    flow/lib/port_clock.tcl flow/lib/eco_route.tcl $(SETUP) $(SDC_FILES)
eco_vt_inputs    := $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef flow/lib/eco_setup_vt.tcl flow/lib/eco_vt.tcl \
                    $(SETUP) $(SDC_FILES)
final_inputs     := $(BUILD_DIR)/5_eco_vt.odb flow/lib/finish.tcl flow/lib/gds.tcl $(SETUP) $(SDC_FILES)

OPENROAD = openroad -threads $(NUM_CORES) -no_init -exit

.PHONY: synth floorplan place cts route eco eco-vt final ci-flow flow-checks check-floorplan early \
        floorplan-bad-case clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
eco-vt: $(BUILD_DIR)/5_eco_vt.odb
final: $(BUILD_DIR)/6_final.odb

# Stamps
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(strip $(RTL_FILES))"; sha256sum $($*_inputs); } > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/floorplan.sha: $(BUILD_DIR)/1_synth.v
$(STAMPS)/place.sha: $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/cts.sha: $(BUILD_DIR)/3_place.odb
$(STAMPS)/route.sha: $(BUILD_DIR)/4_cts.odb
$(STAMPS)/eco.sha: $(BUILD_DIR)/5_route.odb
$(STAMPS)/eco_vt.sha: $(BUILD_DIR)/5_eco.odb
$(STAMPS)/final.sha: $(BUILD_DIR)/5_eco_vt.odb

# Stages
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): log in $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
endef

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	$(call run_stage,1_synth,yosys -c flow/lib/synth.tcl)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha
	$(call run_stage,3_place,$(OPENROAD) flow/lib/place.tcl)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,4_cts,$(OPENROAD) flow/lib/cts.tcl)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha
	$(call run_stage,5_route,$(OPENROAD) flow/lib/route.tcl)

# Timing ECO on the routed database: repair on extracted parasitics, then detailed routing
# again from the guides
$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,5_extract,$(OPENROAD) flow/lib/extract.tcl)
	$(call run_stage,5_eco,$(OPENROAD) flow/$(DESIGN)/eco.tcl)
	$(call run_stage,5_eco_route,$(OPENROAD) flow/lib/eco_route.tcl)

# Threshold swaps for the setup misses, judged one corner a session, and for the hold
# misses that the reroute leaves, with no wire changed
$(BUILD_DIR)/5_eco_vt.odb: $(STAMPS)/eco_vt.sha
	$(call run_stage,5_eco_setup_SS,env VT_CORNER=SS $(OPENROAD) flow/lib/eco_setup_vt.tcl)
	$(call run_stage,5_eco_setup_FF,env VT_CORNER=FF $(OPENROAD) flow/lib/eco_setup_vt.tcl)
	$(call run_stage,5_eco_setup_TT,env VT_CORNER=TT $(OPENROAD) flow/lib/eco_setup_vt.tcl)
	$(call run_stage,5_eco_vt,$(OPENROAD) flow/lib/eco_vt.tcl)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha
	$(call run_stage,6_final,$(OPENROAD) flow/lib/finish.tcl)

# CI: the flow through placement, its own checks, then sign-off's early run
flow-checks: $(BUILD_DIR)/3_place.odb
	$(call run_stage,flow_checks,$(OPENROAD) flow/lib/checks.tcl)

check-floorplan: $(BUILD_DIR)/3_place.odb
	openroad -no_init -exit -python scripts/check_floorplan.py $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/2_floorplan.odb

# The check must fail on a rotated macro, a pin off the south edge and a broken chain, and
# for those reasons rather than a crash
floorplan-bad-case: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(BUILD_DIR)/bad
	openroad -no_init -exit -python tests/cases/floorplan_bad/damage.py $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/bad
	-openroad -no_init -exit -python scripts/check_floorplan.py $(BUILD_DIR)/bad/3_place.odb > $(BUILD_DIR)/bad/check.log 2>&1
	@grep -q "is turned R90" $(BUILD_DIR)/bad/check.log
	@grep -q "cmd_valid is not on the south edge" $(BUILD_DIR)/bad/check.log
	@grep -q "chain 3 " $(BUILD_DIR)/bad/check.log
	@grep -q "^check_floorplan: .* failures" $(BUILD_DIR)/bad/check.log
	@echo "check_floorplan failed the damaged floorplan, as it must"

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb

ci-flow: flow-checks check-floorplan floorplan-bad-case early

clean-flow:
	rm -rf $(BUILD_DIR)

# Sign-off: every stage from a clean build folder to the GDS and the hand-off views, the whole
# sign-off run, then the project's own checks on the final database with the slow corner's
# extracted parasitics. Releases before 1.3 build from their own commits.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

.PHONY: signoff ci ci-model ci-function ci-rtl-checks decap-report clock-compare clock-branches bank-slacks

# The sign-off command makes its output folder only once it runs, so the log goes beside it
signoff: $(BUILD_DIR)/6_final.odb views
	@mkdir -p $(dir $(SIGNOFF_OUT))
	-signoff run signoff/$(DESIGN).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1
	@tail -n 3 $(SIGNOFF_OUT).log
	-$(MAKE) checks CHECKS_DB=$(BUILD_DIR)/6_final.odb CHECKS_NETLIST=$(BUILD_DIR)/6_final.v \
	    CHECKS_CHAINS=$(BUILD_DIR)/scan_chains.txt CHECKS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef 2>&1 | tee build/checks.log
	-python3 scripts/decap_report.py $(BUILD_DIR)/6_final.odb 2>&1 | tee build/decap_report.log
	@grep -q "^checks passed" build/checks.log || { echo "own checks failed: see build/checks.log"; exit 1; }
	@grep -q "^decoupling capacitance" build/decap_report.log || { echo "no decap report: see build/decap_report.log"; exit 1; }
	@grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT).log || { echo "not signed off: see $(SIGNOFF_OUT).log"; exit 1; }

# Decap and filler in the final database, with the capacitance and leakage from the
# ngspice table
decap-report: $(BUILD_DIR)/6_final.odb
	python3 scripts/decap_report.py $(BUILD_DIR)/6_final.odb

# Routed minus estimated clock arrival at the registers: the tree stage's estimate against
# the routed database with the parasitics that the ECO stage extracted
CLOCK_COMPARE := $(BUILD_DIR)/clock_compare

clock-compare: $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/5_eco.odb
	@mkdir -p $(CLOCK_COMPARE)
	CLOCK_DB=$(BUILD_DIR)/4_cts.odb CLOCK_TABLE=$(CLOCK_COMPARE)/estimated.csv \
	    $(OPENROAD) flow/lib/clock_compare.tcl > $(CLOCK_COMPARE)/estimated.log 2>&1
	CLOCK_DB=$(BUILD_DIR)/5_route.odb CLOCK_SPEF=$(BUILD_DIR)/5_route.spef CLOCK_TABLE=$(CLOCK_COMPARE)/routed.csv \
	    $(OPENROAD) flow/lib/clock_compare.tcl > $(CLOCK_COMPARE)/routed.log 2>&1
	python3 scripts/clock_compare.py $(CLOCK_COMPARE)/estimated.csv $(CLOCK_COMPARE)/routed.csv

# Where the routed arrivals leave the estimate: the spread within groups of registers that
# share a tree net, and the branch nets' extracted capacitance against their Steiner length
clock-branches: clock-compare
	CLOCK_DB=$(BUILD_DIR)/5_route.odb CLOCK_TABLE=$(CLOCK_COMPARE)/nets.csv \
	    $(OPENROAD) flow/lib/clock_nets.tcl > $(CLOCK_COMPARE)/nets.log 2>&1
	python3 scripts/clock_branches.py $(CLOCK_COMPARE)/estimated.csv $(CLOCK_COMPARE)/routed.csv \
	    $(CLOCK_COMPARE)/nets.csv $(BUILD_DIR)/5_route.spef

# Each SRAM's routed setup and hold slack on its input and its output side, its clock lead
# and the delay cells on its branch, before the ECO: the basis for the clock stage's leads
BANK_SLACKS := $(BUILD_DIR)/bank_slacks.csv

bank-slacks: $(BUILD_DIR)/5_route.odb
	BANK_DB=$(BUILD_DIR)/5_route.odb BANK_SPEF=$(BUILD_DIR)/5_route.spef BANK_TABLE=$(BANK_SLACKS) \
	    $(OPENROAD) flow/lib/bank_slacks.tcl > $(BUILD_DIR)/bank_slacks.log 2>&1 || { tail -n 5 $(BUILD_DIR)/bank_slacks.log; exit 1; }
	@cat $(BANK_SLACKS)

# Continuous integration: the model's own tests, the RTL's functional sign-off checks, the
# RTL-level own checks, and the flow through placement with its checks and the early run.
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-model ci-function ci-rtl-checks ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
	    --out build/signoff/$(DESIGN).function

ci-rtl-checks: check-reset-x check-four-state check-latency

include checks.mk
include views.mk
include eco/eco.mk
include power.mk
