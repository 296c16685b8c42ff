# ============================================================================
# eco.mk
# Rounding change: patched copy, its cases and its bench
# ============================================================================

PYTHON      ?= python3
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch

.PHONY: eco-src eco-bench eco-selftest

# The frozen sources stay as they are, so that make still rebuilds the base
# databases. The patches apply to a copy, and any hunk that does not apply
# exactly stops the target.
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb designs doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done

	# the copy's cases are exactly what its generator writes
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --root generated > generated.log
	cat $(ECO_SRC)/generated.log
	diff -r -q -x '*_bad' $(ECO_SRC)/tests/cases $(ECO_SRC)/generated

# Every case on the patched RTL, through the sign-off command's bench
eco-bench: eco-src
	signoff run signoff/cpr_loop_eco_bench.toml --only lock,design,bench -j 3 \
	  --out $(ECO_BUILD)/signoff_bench > $(ECO_BUILD)/signoff_bench.log 2>&1 || { cat $(ECO_BUILD)/signoff_bench.log; exit 1; }
	cat $(ECO_BUILD)/signoff_bench.log

# With the base revision's rounding the dead-band case must fail its rest check.
eco-selftest: eco-src
	if cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py eco_deadband --base-rounding --root selftest > selftest.log 2>&1; then \
	  cat $(ECO_SRC)/selftest.log; echo "the dead-band check passed the base rounding"; exit 1; \
	fi
	cat $(ECO_SRC)/selftest.log
	grep -q "AssertionError: eco_deadband: rounding toward zero moved F" $(ECO_SRC)/selftest.log
	echo "the dead-band check failed the base rounding"
