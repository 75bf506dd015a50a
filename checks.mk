# Ebro-DWB's own checks of the targets that sign-off does not measure
#
# The layout checks take the placed database by default, and the RTL checks the sources of
# design.json. For the routed design, name the final views and the slow corner's SPEF, and
# for a metal-only change its own sources (CHECKS_RTL, CHECKS_DESIGN), for example
#   make checks CHECKS_DB=build/ebro_dwb/6_final.odb CHECKS_NETLIST=build/ebro_dwb/6_final.v \
#       CHECKS_SPEF=build/signoff/ebro_dwb/parasitics/SS.spef

CHECKS_BUILD   ?= build/checks
CHECKS_DB      ?= $(BUILD_DIR)/3_place.odb
CHECKS_NETLIST ?= $(BUILD_DIR)/3_place.v
CHECKS_CHAINS  ?= $(BUILD_DIR)/scan_chains.txt
CHECKS_SPEF    ?=
CHECKS_RTL     ?=
CHECKS_DESIGN  ?= design.json
CHECK_CASES    := tests/cases/checks
CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: checks check-reset-x check-four-state check-latency check-stage-balance check-fanout check-slvt \
        check-scan-shift check-spares check-spares-change scan-chains-traced check-trace-bad \
        checks-bad check-reset-x-bad check-four-state-bad check-latency-bad check-stage-balance-bad \
        check-fanout-bad check-slvt-bad check-scan-shift-bad check-spares-bad

# Every check runs even when an earlier one fails, and the target fails if any did. A check
# that ends OPEN has misses that are all on the pending list, and is counted apart.
checks:
	@mkdir -p $(CHECKS_BUILD)
	@failed=""; open=""; \
	for check in check-reset-x check-four-state check-latency check-stage-balance check-fanout check-slvt \
	        check-scan-shift check-spares; do \
	    $(CHECKS_MAKE) $$check > $(CHECKS_BUILD)/$$check.log 2>&1 || failed="$$failed $$check"; \
	    cat $(CHECKS_BUILD)/$$check.log; \
	    if grep -q "^OPEN " $(CHECKS_BUILD)/$$check.log; then open="$$open $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "checks passed, open on the pending list:$$open"; exit 0; fi; \
	echo "checks passed"

check-reset-x:
	python3 scripts/check_reset_x.py $(if $(CHECKS_RTL),--rtl $(CHECKS_RTL)) --build $(CHECKS_BUILD)/reset_x

# The top-level bench's runs with four states, as many at once as the flow has threads
check-four-state:
	python3 scripts/check_four_state.py $(if $(CHECKS_RTL),--rtl $(CHECKS_RTL)) -j $(NUM_CORES) \
	    --build $(CHECKS_BUILD)/four_state

check-latency:
	python3 scripts/check_latency.py --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/latency

check-stage-balance: $(CHECKS_DB)
	python3 scripts/check_stage_balance.py $(CHECKS_DB) $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF)) \
	    --log $(CHECKS_BUILD)/stage_balance.log

check-fanout: $(CHECKS_DB)
	python3 scripts/check_fanout.py $(CHECKS_DB)

check-slvt: $(CHECKS_DB)
	python3 scripts/check_slvt.py $(CHECKS_DB)

check-scan-shift: $(CHECKS_NETLIST) $(CHECKS_CHAINS)
	python3 scripts/scan_shift_sim.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) --build $(CHECKS_BUILD)/scan_shift

check-spares: $(CHECKS_DB)
	python3 scripts/check_spares.py $(CHECKS_DB)

# A small change made on spares must pass and list the spares it used. Each AXI_ATTR bit that
# release 1.2 changes gets D or reset through a spare NOR2 and INV, in a copy of the database.
check-spares-change: $(CHECKS_DB)
	@mkdir -p $(CHECKS_BUILD)
	python3 $(CHECK_CASES)/spares_change.py $(CHECKS_DB) $(CHECKS_BUILD)/spares_changed.odb
	@python3 scripts/check_spares.py $(CHECKS_BUILD)/spares_changed.odb > $(CHECKS_BUILD)/spares_changed.log 2>&1; \
	status=$$?; cat $(CHECKS_BUILD)/spares_changed.log; \
	if [ $$status -ne 0 ] || ! grep -q '^used spares [1-9]' $(CHECKS_BUILD)/spares_changed.log; then \
	    echo "check-spares-change: the check must pass a finished change and list its spares"; exit 1; \
	fi

# Bad inputs. Each must make its check fail, and the output must name the fault that the
# input carries, so that a design that fails already cannot stand in for the demonstration.
define expect_failure
	@mkdir -p $(CHECKS_BUILD)
	@echo "$(2): $(1)"
	@if $(1) > $(CHECKS_BUILD)/$(2).log 2>&1; then \
	    cat $(CHECKS_BUILD)/$(2).log; echo "$(2): the check passed a bad input"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL)|$(3)' $(CHECKS_BUILD)/$(2).log; \
	if ! grep -q -E '$(3)' $(CHECKS_BUILD)/$(2).log; then \
	    echo "$(2): the check failed, but not on the fault of the bad input"; exit 1; \
	fi; \
	echo "$(2): failed on the bad input, as it must"
endef

checks-bad:
	@failed=""; \
	for check in check-reset-x-bad check-four-state-bad check-latency-bad check-stage-balance-bad check-fanout-bad \
	        check-slvt-bad check-scan-shift-bad check-trace-bad check-spares-bad; do \
	    $(CHECKS_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad-input demonstrations failed:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"

# The stream register's valid bit loses its reset in a patched copy of the RTL
reset_x_bad = python3 scripts/check_reset_x.py --rtl $(CHECKS_BUILD)/reset_x_bad/rtl --build $(CHECKS_BUILD)/reset_x_bad

check-reset-x-bad:
	rm -rf $(CHECKS_BUILD)/reset_x_bad
	mkdir -p $(CHECKS_BUILD)/reset_x_bad
	cp -r rtl $(CHECKS_BUILD)/reset_x_bad/
	patch -p1 -d $(CHECKS_BUILD)/reset_x_bad < $(CHECK_CASES)/reset_x_bad.patch
	$(call expect_failure,$(reset_x_bad),reset_x_bad,pix_valid=x)

# The smoothstep's clamp below zero loses its driver in a patched copy of the RTL. Two-state
# simulation reads the floating net as 0, where no output changes; the identity run fails
# with four states.
four_state_bad = python3 scripts/check_four_state.py --rtl $(CHECKS_BUILD)/four_state_bad/rtl --runs test=identity \
    --build $(CHECKS_BUILD)/four_state_bad

check-four-state-bad:
	rm -rf $(CHECKS_BUILD)/four_state_bad
	mkdir -p $(CHECKS_BUILD)/four_state_bad
	cp -r rtl $(CHECKS_BUILD)/four_state_bad/
	patch -p1 -d $(CHECKS_BUILD)/four_state_bad < $(CHECK_CASES)/four_state_bad.patch
	$(call expect_failure,$(four_state_bad),four_state_bad,test=identity.*BENCH FAIL)

# A log one cycle over the limit, and one without the latency lines
check-latency-bad:
	$(call expect_failure,python3 scripts/check_latency.py --log $(CHECK_CASES)/latency_over.log,latency_over,9 to 23 cycles)
	$(call expect_failure,python3 scripts/check_latency.py --log $(CHECK_CASES)/latency_unparsed.log,latency_unparsed,no LATENCY_RANGE)

# A two-cycle exception leaves P6 under its floor
stage_balance_bad = python3 scripts/check_stage_balance.py $(CHECKS_DB) --extra-sdc $(CHECK_CASES)/stage_balance_slack_p6.sdc \
    --log $(CHECKS_BUILD)/stage_balance_bad_run.log

check-stage-balance-bad: $(CHECKS_DB)
	$(call expect_failure,$(stage_balance_bad),stage_balance_bad,^P6 .*under the floor)

# A register without a reset over the limit, and a lerp fraction with a reset over it
fanout_bad = python3 scripts/check_fanout.py $(CHECK_CASES)/$(1).v --control $(2) --pending /dev/null

check-fanout-bad:
	$(call expect_failure,$(call fanout_bad,fanout_over,$(CHECK_CASES)/fanout_over_control.txt),fanout_over,drives 26 sinks .data_r)
	$(call expect_failure,$(call fanout_bad,fanout_reset_over,/dev/null),fanout_reset_over,drives 26 sinks .u_lerp.fraction_r)

check-slvt-bad:
	$(call expect_failure,python3 scripts/check_slvt.py $(CHECK_CASES)/slvt_over.v,slvt_over,37.5% SLVT)

# A chain cut inside the testbench, and a chain description with unequal lengths
scan_shift_cut = python3 scripts/scan_shift_sim.py $(CHECKS_NETLIST) $(CHECKS_CHAINS) --cut 3:10 \
    --build $(CHECKS_BUILD)/scan_shift_cut
scan_unbalanced = python3 scripts/scan_shift_sim.py $(CHECK_CASES)/scan_unbalanced.v $(CHECK_CASES)/scan_unbalanced.txt \
    --build $(CHECKS_BUILD)/scan_unbalanced

check-scan-shift-bad: $(CHECKS_NETLIST) $(CHECKS_CHAINS)
	$(call expect_failure,$(scan_shift_cut),scan_shift_cut,^CHAIN 3 .* mismatches [1-9])
	$(call expect_failure,$(scan_unbalanced),scan_unbalanced,differ by more than one)

# Two bad databases. The first has a hole in the spare grid around the cluster nearest the
# core's centre and another cluster's flop of the wrong cell. The second carries a change on
# spares left unfinished: a used spare's input left floating, a spare with an input moved but
# its output open, and a spare output added to a net that already has a driver. The check
# must name every fault.
spares_damaged = python3 scripts/check_spares.py $(CHECKS_BUILD)/spares_damaged.odb
spares_unfinished = python3 scripts/check_spares.py $(CHECKS_BUILD)/spares_unfinished.odb

check-spares-bad: $(CHECKS_DB)
	python3 $(CHECK_CASES)/spares_damage.py $(CHECKS_DB) $(CHECKS_BUILD)/spares_damaged.odb
	$(call expect_failure,$(spares_damaged),spares_damaged,^too far: register .* um from the nearest full cluster)
	$(call expect_failure,$(spares_damaged),spares_damaged_flop,^wrong cell: .*flop)
	python3 $(CHECK_CASES)/spares_change.py $(CHECKS_DB) $(CHECKS_BUILD)/spares_unfinished.odb --damage
	$(call expect_failure,$(spares_unfinished),spares_unfinished_floating,^floating input: .* of a used spare)
	$(call expect_failure,$(spares_unfinished),spares_unfinished_half,^half-made: .* drives nothing)
	$(call expect_failure,$(spares_unfinished),spares_unfinished_contention,^output contention: )

# The chain description traced from a netlist, for a database whose flow description is
# gone or in doubt. A chain cut after its first flop must stop the trace.
scan-chains-traced:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/trace_scan_chains.py $(CHECKS_NETLIST) $(CHECKS_BUILD)/scan_chains_traced.txt

trace_cut = python3 scripts/trace_scan_chains.py $(CHECKS_BUILD)/scan_cut.v $(CHECKS_BUILD)/scan_cut.txt

check-trace-bad:
	@mkdir -p $(CHECKS_BUILD)
	sed 's/\.SI(q\[0\])/.SI(1'"'"'b0)/' $(CHECK_CASES)/scan_unbalanced.v > $(CHECKS_BUILD)/scan_cut.v
	$(call expect_failure,$(trace_cut),trace_cut,chain 0 reaches 0 scan inputs)
