# ============================================================================
# hold.mk
# Frequency hold revision: patched copy, cases, bench and metal-only layout
# ============================================================================

HOLD_BUILD   := build/hold
HOLD_SRC     := $(HOLD_BUILD)/src
HOLD_PATCHES := eco/hold_rtl.patch eco/hold_model.patch eco/hold_tb.patch eco/hold_cases.patch

.PHONY: hold-src hold-bench hold-selftest hold-synth hold-layout hold-equiv hold-scan-shift hold-top \
        hold-equiv-selftest hold-wires-selftest

HOLD_TOP        := $(HOLD_BUILD)/flow/cpr_top
HOLD_LANE_GROUP := $(HOLD_BUILD)/flow/cpr_lane_group

include tools/hold.mk

# The hold revision starts from the rounding revision's sources: the
# rounding patches go first, then the hold ones.
hold-src:
	rm -rf $(HOLD_SRC) && mkdir -p $(HOLD_SRC)/tests
	cp -r rtl model tb designs doc $(HOLD_SRC)/
	cp -r tests/cases $(HOLD_SRC)/tests/
	for file in $(ECO_PATCHES) $(HOLD_PATCHES); do \
	  patch -d $(HOLD_SRC) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $$file || exit 1; \
	done

	# the copy's cases are exactly what its generator writes
	cd $(HOLD_SRC) && $(PYTHON) model/gen_cases.py --root generated > generated.log
	cat $(HOLD_SRC)/generated.log
	diff -r -q -x '*_bad' $(HOLD_SRC)/tests/cases $(HOLD_SRC)/generated

# Every case on the patched RTL, through the sign-off command's bench
hold-bench: hold-src
	signoff run signoff/cpr_loop_hold_bench.toml --only lock,design,bench -j 3 \
	  --out $(HOLD_BUILD)/signoff_bench > $(HOLD_BUILD)/signoff_bench.log 2>&1 || { cat $(HOLD_BUILD)/signoff_bench.log; exit 1; }
	cat $(HOLD_BUILD)/signoff_bench.log

# With the rounding revision's descriptor and ID the hold case must fail its
# hold check.
hold-selftest: hold-src
	if cd $(HOLD_SRC) && $(PYTHON) model/gen_cases.py hold_frequency --rounding-revision --root selftest > selftest.log 2>&1; then \
	  cat $(HOLD_SRC)/selftest.log; echo "the hold check passed the rounding revision"; exit 1; \
	fi
	cat $(HOLD_SRC)/selftest.log
	grep -q "AssertionError: hold_frequency: F of the held ONU moved" $(HOLD_SRC)/selftest.log
	echo "the hold check failed the rounding revision"

# ============================================================================
# Layout
# ============================================================================

hold-synth: $(HOLD_SYNTH)/synth.v

# The routed loop partition with the change on its spares, and all that the
# base flow writes for it
hold-layout: $(HOLD_OUTPUTS)
	cat $(HOLD_FLOW)/reports/hold_masks.txt
	cat $(HOLD_FLOW)/reports/final_*.figures

# ============================================================================
# Top of the revision
# ============================================================================

# The top keeps the base layout, read and written again with the hold
# revision's loop partition, whose LEF and GDS its sources name.
$(HOLD_TOP)/final.sources: $(FLOW)/cpr_top/final.sources
	@mkdir -p $(@D)/logs
	test $$(grep -c '/flow/cpr_loop/' $<) -eq 2
	grep -v '/flow/cpr_loop/' $< > $@
	echo "lef $(abspath $(HOLD_FLOW)/cpr_loop.lef)" >> $@
	echo "gds $(abspath $(HOLD_FLOW)/final.gds)" >> $@

$(HOLD_TOP)/final.def: $(FLOW)/cpr_top/final.def $(HOLD_TOP)/final.sources $(FLOW)/cpr_lane_group/cpr_lane_group.lef \
                       $(HOLD_FLOW)/cpr_loop.lef eco/carry.tcl
	@mkdir -p $(HOLD_TOP)/logs
	CARRY_SOURCES=$(HOLD_TOP)/final.sources CARRY_DEF_IN=$(FLOW)/cpr_top/final.def CARRY_DEF_OUT=$@ \
	  openroad -no_splash -no_init -threads 2 -exit eco/carry.tcl 2>&1 | tee $(HOLD_TOP)/logs/carry.log

$(HOLD_TOP)/final.gds: $(HOLD_TOP)/final.def $(HOLD_TOP)/final.sources $(FLOW)/cpr_lane_group/final.gds $(HOLD_FLOW)/final.gds flow/gds.py
	klayout -zz -rd def_file=$(HOLD_TOP)/final.def -rd sources=$(HOLD_TOP)/final.sources -rd out=$@ \
	  -r flow/gds.py 2>&1 | tee $(HOLD_TOP)/logs/gds.log

hold-top: $(HOLD_TOP)/final.def $(HOLD_TOP)/final.gds

# ============================================================================
# Hand-off of the revision
# ============================================================================

# The lane group is the base one, and the top keeps the base top's database,
# netlist and wires; its routed layout is the DEF with the hold revision's
# loop partition, and its timing views are written again over that
# partition's views.
$(HOLD_TOP)/final.odb:      $(FLOW)/cpr_top/final.odb ; @mkdir -p $(@D) && cp $< $@
$(HOLD_TOP)/final.spef:     $(FLOW)/cpr_top/final.spef ; @mkdir -p $(@D) && cp $< $@
$(HOLD_TOP)/final.rcx.spef: $(FLOW)/cpr_top/final.rcx.spef ; @mkdir -p $(@D) && cp $< $@
$(HOLD_TOP)/final.v:        $(FLOW)/cpr_top/final.v ; @mkdir -p $(@D) && cp $< $@
$(HOLD_TOP)/views.sdc:      $(FLOW)/cpr_top/views.sdc ; @mkdir -p $(@D) && cp $< $@
$(HOLD_LANE_GROUP)/cpr_lane_group_%.lib: $(FLOW)/cpr_lane_group/cpr_lane_group_%.lib ; @mkdir -p $(@D) && cp $< $@

$(eval $(call handoff_rules,hold,cpr_lane_group,$(FLOW)/cpr_lane_group,.odb))
$(eval $(call handoff_rules,hold,cpr_loop,$(HOLD_FLOW),.odb))
$(eval $(call handoff_rules,hold,cpr_top,$(HOLD_TOP),.def))

.PHONY: handoff-hold
handoff-hold: $(call handoff_names,hold,cpr_lane_group) $(call handoff_names,hold,cpr_loop) $(call handoff_names,hold,cpr_top,.def)

# ============================================================================
# Sign-off of the revision
# ============================================================================

# The lane group's database is the base one in every revision, so the hold
# revision's top reads the base lane group's run.
HOLD_SIGNOFF := $(addprefix signoff-hold-,cpr_loop cpr_top)

.PHONY: $(HOLD_SIGNOFF)

$(HOLD_SIGNOFF): signoff-hold-%: $(HOLD_RTL)
	mkdir -p build/signoff
	signoff run signoff/$*_hold.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/$*_hold.log 2>&1 || { cat build/signoff/$*_hold.log; exit 1; }
	cat build/signoff/$*_hold.log

signoff-hold-cpr_loop: eco-layout hold-synth hold-layout
signoff-hold-cpr_top:  signoff-hold-cpr_loop signoff-cpr_lane_group hold-top

signoff-runs: signoff-hold-cpr_top

# Flat timing and skew of the revision's hierarchy, from its whole runs
.PHONY: hold-flat
hold-flat:
	$(MAKE) --no-print-directory flat-timing skew-check FLAT_DIR=$(HOLD_BUILD)/flat \
	  FLAT_RUN_cpr_loop=build/signoff/cpr_loop_hold FLAT_RUN_cpr_top=build/signoff/cpr_top_hold
test: hold-selftest hold-layout hold-equiv hold-equiv-selftest hold-wires-selftest hold-scan-shift
test: check-floorplan-hold

# The splice on broken routes: one new wire moved to M5 must fail the mask
# check, and a wire of an untouched net changed must fail the net check.
HOLD_WIRES_BAD := $(HOLD_BUILD)/wires_bad

hold-wires-selftest: $(HOLD_FLOW)/hold.odb
	@rm -rf $(HOLD_WIRES_BAD) && mkdir -p $(HOLD_WIRES_BAD)
	awk '!done && /^ *- hold_/ { net = 1 } net && /NEW M3 / { sub(/NEW M3 /, "NEW M5 "); done = 1; net = 0 } { print }' \
	  $(HOLD_FLOW)/hold_routes.def > $(HOLD_WIRES_BAD)/layer_routes.def
	! cmp -s $(HOLD_FLOW)/hold_routes.def $(HOLD_WIRES_BAD)/layer_routes.def
	if python3 eco/hold_wires.py splice $(HOLD_FLOW)/reports/hold_plan.txt $(HOLD_FLOW)/hold_trim.def \
	     $(HOLD_WIRES_BAD)/layer_routes.def $(HOLD_START)/final.def $(HOLD_FLOW)/reports/hold_trim.txt \
	     $(HOLD_WIRES_BAD)/layer.def $(HOLD_WIRES_BAD)/layer.txt > $(HOLD_WIRES_BAD)/layer.log 2>&1; then \
	  echo "hold-wires-selftest: an M5 wire passed"; exit 1; fi
	grep -q "the change reaches M5" $(HOLD_WIRES_BAD)/layer.log
	awk '!done && /^ *- _000001_ / { net = 1 } net && /NEW M2 / { sub(/NEW M2 /, "NEW M3 "); done = 1; net = 0 } { print }' \
	  $(HOLD_FLOW)/hold_trim.def > $(HOLD_WIRES_BAD)/stray_trim.def
	! cmp -s $(HOLD_FLOW)/hold_trim.def $(HOLD_WIRES_BAD)/stray_trim.def
	if python3 eco/hold_wires.py splice $(HOLD_FLOW)/reports/hold_plan.txt $(HOLD_WIRES_BAD)/stray_trim.def \
	     $(HOLD_FLOW)/hold_routes.def $(HOLD_START)/final.def $(HOLD_FLOW)/reports/hold_trim.txt \
	     $(HOLD_WIRES_BAD)/stray.def $(HOLD_WIRES_BAD)/stray.txt > $(HOLD_WIRES_BAD)/stray.log 2>&1; then \
	  echo "hold-wires-selftest: a changed wire of an untouched net passed"; exit 1; fi
	grep -q "wires changed on nets outside the change: _000001_" $(HOLD_WIRES_BAD)/stray.log
	echo "hold-wires-selftest: the splice failed the M5 wire and the untouched net's changed wire"
