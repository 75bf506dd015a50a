# Release 1.2's sources: release 1.1's RTL, bench, model and cases with the patches of
# eco/eco1 applied, in a copy under build/eco1 that signoff/ebro_dwb_eco1.toml reads

PYTHON_EXE ?= python3

ECO1_COPY    := build/eco1
ECO1_STAGE   := build/eco1.new
ECO1_STAMP   := build/eco1.sha
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))

# Case folders of the bench runs. The attributes case is made by the patched model.
ECO1_CASES     := identity workload scale refill frames packets edges grid
ECO1_GENERATED := attributes

ECO1_INPUTS := $(ECO1_PATCHES) eco/eco1/copy.mk eco/eco1/copy_design.py design.json \
               $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py model/ebro_dwb/*.py)) \
               $(sort $(wildcard $(ECO1_CASES:%=tests/cases/%/*)))

.PHONY: eco1-source eco1-inputs

eco1-source: $(ECO1_COPY)/design.json

# The stamp holds the names and hashes of every input and is rewritten only when they
# change, so a removed file or an edited patch rebuilds the copy too
$(ECO1_STAMP): eco1-inputs
	@mkdir -p $(dir $@)
	@{ echo "$(ECO1_INPUTS)"; sha256sum $(ECO1_INPUTS); } > $@.$$$$ && \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The old copy goes first, so a patch that fails leaves no copy behind to be signed off
$(ECO1_COPY)/design.json: $(ECO1_STAMP)
	rm -rf $(ECO1_COPY) $(ECO1_STAGE)
	mkdir -p $(ECO1_STAGE)/tests/cases
	cp -R rtl tb model design.json $(ECO1_STAGE)/
	cp -R $(ECO1_CASES:%=tests/cases/%) $(ECO1_STAGE)/tests/cases/
	@for patch in $(ECO1_PATCHES); do \
	    echo "patch -p1 < $$patch"; \
	    patch -d $(ECO1_STAGE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || \
	        { echo "eco1-source: $$patch does not apply to release 1.1's sources"; exit 1; }; \
	done
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) $(ECO1_STAGE)/model/make_cases.py $(ECO1_GENERATED)
	$(PYTHON_EXE) eco/eco1/copy_design.py $(ECO1_STAGE) $(ECO1_COPY)
	mv $(ECO1_STAGE) $(ECO1_COPY)
