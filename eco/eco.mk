# ============================================================================
# eco.mk
# Rounding change: patched copy, its cases and its bench
# ============================================================================

PYTHON      ?= python3
ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/cases.patch

.PHONY: eco-src eco-bench eco-selftest eco-synth eco-layout eco-equiv eco-scan-shift eco-equiv-selftest eco-scan-shift-selftest

ECO_LANE_GROUP := $(ECO_BUILD)/flow/cpr_lane_group
ECO_TOP        := $(ECO_BUILD)/flow/cpr_top

include tools/eco.mk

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

# ============================================================================
# Patched layout
# ============================================================================

eco-synth: $(ECO_SYNTH)/synth.v

# The routed loop partition with the change, and all that the base flow
# writes for it: database, DEF, netlist, GDS, parasitics, views and figures
eco-layout: $(ECO_OUTPUTS)
	cat $(ECO_FLOW)/reports/final_*.figures

# ============================================================================
# Unchanged levels
# ============================================================================

.PHONY: eco-top

# The lane group and the top keep their base layouts. Each is read and
# written again into the revision's folder, because the frozen check needs
# a database other than its start. The top is read with the revised loop
# partition's abstract.
# $(call carry,LEVEL,SOURCES)
define carry
@mkdir -p $(ECO_BUILD)/flow/$(1)/logs
CARRY_SOURCES=$(2) CARRY_DEF_IN=$(FLOW)/$(1)/final.def CARRY_DEF_OUT=$(ECO_BUILD)/flow/$(1)/final.def \
  openroad -no_splash -no_init -threads 2 -exit eco/carry.tcl 2>&1 | tee $(ECO_BUILD)/flow/$(1)/logs/carry.log
endef

$(ECO_LANE_GROUP)/final.def: $(FLOW)/cpr_lane_group/final.def $(FLOW)/cpr_lane_group/final.sources eco/carry.tcl
	$(call carry,cpr_lane_group,$(FLOW)/cpr_lane_group/final.sources)

# The top's sources name the revised partition's LEF and GDS in place of
# the base ones, so that its GDS takes in the new layout.
$(ECO_TOP)/final.sources: $(FLOW)/cpr_top/final.sources
	@mkdir -p $(@D)/logs
	test $$(grep -c '/flow/cpr_loop/' $<) -eq 2
	grep -v '/flow/cpr_loop/' $< > $@
	echo "lef $(abspath $(ECO_FLOW)/cpr_loop.lef)" >> $@
	echo "gds $(abspath $(ECO_FLOW)/final.gds)" >> $@

$(ECO_TOP)/final.def: $(FLOW)/cpr_top/final.def $(ECO_TOP)/final.sources $(FLOW)/cpr_lane_group/cpr_lane_group.lef \
                      $(ECO_FLOW)/cpr_loop.lef eco/carry.tcl
	$(call carry,cpr_top,$(ECO_TOP)/final.sources)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_TOP)/final.sources $(FLOW)/cpr_lane_group/final.gds $(ECO_FLOW)/final.gds flow/gds.py
	klayout -zz -rd def_file=$(ECO_TOP)/final.def -rd sources=$(ECO_TOP)/final.sources -rd out=$@ \
	  -r flow/gds.py 2>&1 | tee $(ECO_TOP)/logs/gds.log

eco-top: $(ECO_TOP)/final.def $(ECO_TOP)/final.gds

# ============================================================================
# Hand-off of the revision
# ============================================================================

# What the revision takes over unchanged from the base layouts
$(ECO_TOP)/final.odb:      $(FLOW)/cpr_top/final.odb ; @mkdir -p $(@D) && cp $< $@
$(ECO_TOP)/final.spef:     $(FLOW)/cpr_top/final.spef ; @mkdir -p $(@D) && cp $< $@
$(ECO_TOP)/final.rcx.spef: $(FLOW)/cpr_top/final.rcx.spef ; @mkdir -p $(@D) && cp $< $@
$(ECO_TOP)/final.v:        $(FLOW)/cpr_top/final.v ; @mkdir -p $(@D) && cp $< $@
$(ECO_TOP)/views.sdc:      $(FLOW)/cpr_top/views.sdc ; @mkdir -p $(@D) && cp $< $@
$(ECO_LANE_GROUP)/cpr_lane_group_%.lib: $(FLOW)/cpr_lane_group/cpr_lane_group_%.lib ; @mkdir -p $(@D) && cp $< $@

$(eval $(call handoff_rules,eco,cpr_lane_group,$(FLOW)/cpr_lane_group,.odb))
$(eval $(call handoff_rules,eco,cpr_loop,$(ECO_FLOW),.odb))
$(eval $(call handoff_rules,eco,cpr_top,$(ECO_TOP),.def))

.PHONY: handoff-eco
handoff-eco: $(call handoff_names,eco,cpr_lane_group) $(call handoff_names,eco,cpr_loop) $(call handoff_names,eco,cpr_top,.def)

# ============================================================================
# Sign-off of the revision
# ============================================================================

# Each level's whole run, with the verdict handling of the base levels,
# beside the base runs. The top's check of levels reads the revision's runs
# of both partitions.
ECO_SIGNOFF := $(addprefix signoff-eco-,cpr_loop cpr_lane_group cpr_top)

.PHONY: $(ECO_SIGNOFF)

$(ECO_SIGNOFF): signoff-eco-%: $(ECO_RTL)
	mkdir -p build/signoff
	signoff run signoff/$*_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/$*_eco.log 2>&1 || { cat build/signoff/$*_eco.log; exit 1; }
	cat build/signoff/$*_eco.log

signoff-eco-cpr_loop:       route eco-synth eco-layout
signoff-eco-cpr_lane_group: route $(ECO_LANE_GROUP)/final.def
signoff-eco-cpr_top:        signoff-eco-cpr_loop signoff-eco-cpr_lane_group eco-top

# Both revisions in the full sign-off; the revision's stage and its proof on
# every landing
signoff-runs: signoff-eco-cpr_top
test: eco-selftest eco-layout eco-equiv eco-equiv-selftest eco-scan-shift
