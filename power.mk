# Power of a signed-off build: the standard-cell power by class from the sign-off run's own
# per-instance table, and the flow's own estimate at SS and TT with the workload's activity.
# For release 1.2, for example
#   make power-table leakage-ss SIGNOFF_OUT=build/signoff/ebro_dwb_eco1 BUILD_DIR=build/ebro_dwb_eco1

POWER_DB    ?= $(BUILD_DIR)/6_final.odb
POWER_SPEF  ?= $(BUILD_DIR)/6_final.spef
ACTIVITY    ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_BUILD ?= build/power
POWER_CASES := tests/cases/power_bad

# The database and SPEF are deliberately not prerequisites. The stage rules would rebuild a
# finished or foreign build folder from the checkout's sources, and power.tcl fails on a
# missing file anyway.
POWER_RUN = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(ACTIVITY) $(OPENROAD) flow/lib/power.tcl

.PHONY: power-table power-table-bad leakage-ss leakage-tt

# Each register's internal power is split with the clock-pin share of the flow's own run at TT
power-table:
	@mkdir -p $(POWER_BUILD)
	POWER_CORNER=TT POWER_CLOCK_PINS=$(POWER_BUILD)/clock_pins.tsv $(POWER_RUN) > $(POWER_BUILD)/clock_pins.log 2>&1 \
	    || { tail -n 5 $(POWER_BUILD)/clock_pins.log; exit 1; }
	python3 scripts/power_table.py $(SIGNOFF_OUT) --db $(POWER_DB) --clock-pins $(POWER_BUILD)/clock_pins.tsv \
	    --rst $(POWER_BUILD)/power_table.rst --csv $(POWER_BUILD)/power_table.csv

# A cut-off instance table and one with a row doubled must both be refused
power-table-bad:
	@rm -rf $(POWER_BUILD)/bad
	sh $(POWER_CASES)/make_cases.sh $(SIGNOFF_OUT) $(POWER_BUILD)/bad
	@for case in truncated scaled; do \
	    if python3 scripts/power_table.py $(POWER_BUILD)/bad/$$case --db $(POWER_DB) \
	            > $(POWER_BUILD)/bad/$$case.log 2>&1; then \
	        echo "power table accepted the $$case case"; exit 1; \
	    fi; \
	    grep "^FAIL power table" $(POWER_BUILD)/bad/$$case.log || { tail -n 5 $(POWER_BUILD)/bad/$$case.log; exit 1; }; \
	done
	@echo "power table refused both damaged cases"

leakage-ss leakage-tt: leakage-%:
	@mkdir -p $(POWER_BUILD)
	POWER_CORNER=$(shell echo $* | tr a-z A-Z) $(POWER_RUN) > $(POWER_BUILD)/power_$*.log 2>&1 \
	    || { tail -n 5 $(POWER_BUILD)/power_$*.log; exit 1; }
	@sed -n '/^Group/,$$p' $(POWER_BUILD)/power_$*.log
