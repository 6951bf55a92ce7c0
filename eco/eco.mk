ECO1_SRC := build/bonaire_hsm_eco1/src
ECO1_PATCHES := eco/rtl.patch eco/tb.patch
ECO1_INPUTS = $(sort $(shell find rtl tb -type f) $(wildcard model/*.py)) $(ECO1_PATCHES) eco/eco.mk

.PHONY: eco-sources eco1-inputs bench-eco1 mutants-eco1 coverage-eco1

eco-sources: $(ECO1_SRC)/patched

# the digest is written again only when the content of an input changes, so a new date alone
# rebuilds nothing
$(ECO1_SRC)/inputs.md5: eco1-inputs
	@mkdir -p $(@D)
	@md5sum $(ECO1_INPUTS) | md5sum | cut -c1-32 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# release 1.3 is a patch on copies, because rtl/, tb/ and tests/cases stay release 1.2's
$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.md5
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $@
	mkdir -p $(ECO1_SRC)/model
	cp -r rtl tb $(ECO1_SRC)/
	cp model/*.py $(ECO1_SRC)/model/
	patch -s -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/rtl.patch
	patch -s -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < eco/tb.patch
	$(PYTHON) $(ECO1_SRC)/model/make_cases.py
	touch $@

bench-eco1: eco-sources
	$(SIGNOFF) run signoff/bonaire_hsm_eco1.toml --only lock,design,bench -j $(CI_JOBS) --out build/signoff_runs/bench_eco1

mutants-eco1: eco-sources
	$(SIGNOFF) run signoff/bonaire_hsm_eco1.toml --only mutants -j $(CI_JOBS) --out build/signoff_runs/mutants_eco1

coverage-eco1: eco-sources
	$(SIGNOFF) run signoff/bonaire_hsm_eco1.toml --only coverage -j $(CI_JOBS) --out build/signoff_runs/coverage_eco1
