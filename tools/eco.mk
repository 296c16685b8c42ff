# ============================================================================
# eco.mk
# Tool commands of the rounding change on the routed loop
# ============================================================================

ECO_LEVEL   := cpr_loop
ECO_BASE    ?= $(FLOW)/$(ECO_LEVEL)
ECO_FLOW    := $(ECO_BUILD)/flow/$(ECO_LEVEL)
ECO_SYNTH   := $(ECO_BUILD)/synth/$(ECO_LEVEL)
ECO_EQUIV   := $(ECO_BUILD)/equiv
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SDC     := constraints/$(ECO_LEVEL).func.sdc
ECO_THREADS := 4

# The change runs under a lock of its own, so it never waits for the base
# flow; ECO_LOCK=$(TOOL_LOCK) puts it in turn with the base runs.
ECO_LOCK ?= flock $(ECO_BUILD)/.tool.lock

# $(call eco_layout,SCRIPT,INPUT,OUTPUT,SDC,LOG)
define eco_layout
@mkdir -p $(ECO_FLOW)/logs
DESIGN_NAME=$(ECO_LEVEL) RESULTS_DIR=$(ECO_FLOW) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(4) \
  $(if $(2),STAGE_IN=$(2)) STAGE_OUT=$(3) \
  $(ECO_LOCK) laypnr -threads $(ECO_THREADS) -no_init -exit $(1) 2>&1 | tee $(ECO_FLOW)/logs/$(5).log
endef

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(ECO_RTL) &: $(RTL) $(ECO_PATCHES)
	$(MAKE) --no-print-directory eco-src

# The synthesis of the patched RTL is the functional reference of the layout.
$(ECO_SYNTH)/synth.v: $(ECO_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) $(SETTINGS) flow/settings/$(ECO_LEVEL).tcl
	@mkdir -p $(ECO_SYNTH)
	TMPDIR=/tmp $(ECO_LOCK) gatesyn $(SYNTH_SCRIPT) $(ECO_LEVEL) $(ECO_SYNTH) $(ECO_SDC) $(ECO_THREADS) $(ECO_RTL) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# ============================================================================
# Layout
# ============================================================================

# The base database enters by its content, and is built first from a clean
# checkout; where it stands, its own stamps keep it as it is.
ECO_PATCH_INPUTS := $(ECO_BASE)/final.odb eco/rounding.tcl $(SETTINGS) flow/settings/$(ECO_LEVEL).tcl $(ECO_SDC)

$(ECO_FLOW)/eco.hash: $(ECO_BASE)/final.odb FORCE
	$(call stamp,$@,$(ECO_PATCH_INPUTS),$(LAYOUT_VERSION))

# The patch, then the base flow's own final stage, stream, extraction, views
# and figures on the patched database
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.hash
	$(call eco_layout,eco/rounding.tcl,$(ECO_BASE)/final.odb,$@,$(ECO_SDC),rounding)

$(ECO_FLOW)/final.odb $(addprefix $(ECO_FLOW)/final.,def v spef sources) &: $(ECO_FLOW)/eco.odb flow/final.tcl
	$(call eco_layout,flow/final.tcl,$<,$(ECO_FLOW)/final.odb,$(ECO_SDC),final)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.sources flow/gds.py
	klayout -zz -rd def_file=$(ECO_FLOW)/final.def -rd sources=$(ECO_FLOW)/final.sources -rd out=$@ \
	  -r flow/gds.py 2>&1 | tee $(ECO_FLOW)/logs/gds.log

$(ECO_FLOW)/final.rcx.spef: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.sources flow/extract.tcl
	RESULTS_DIR=$(ECO_FLOW) openroad -no_splash -no_init -threads $(ECO_THREADS) -exit flow/extract.tcl \
	  2>&1 | tee $(ECO_FLOW)/logs/extract.log

$(ECO_FLOW)/views.sdc: $(ECO_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

ECO_VIEW_INPUTS := $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.spef $(ECO_FLOW)/views.sdc flow/abstract.tcl

$(ECO_FLOW)/$(ECO_LEVEL).lef $(ECO_FLOW)/$(ECO_LEVEL)_ss.lib: export VIEW_CORNER := ss
$(ECO_FLOW)/$(ECO_LEVEL)_tt.lib: export VIEW_CORNER := tt
$(ECO_FLOW)/$(ECO_LEVEL)_ff.lib: export VIEW_CORNER := ff

$(ECO_FLOW)/$(ECO_LEVEL).lef $(ECO_FLOW)/$(ECO_LEVEL)_ss.lib &: $(ECO_VIEW_INPUTS)
	$(call eco_layout,flow/abstract.tcl,$(ECO_FLOW)/final.odb,,$(ECO_FLOW)/views.sdc,view_ss)

$(ECO_FLOW)/$(ECO_LEVEL)_tt.lib: $(ECO_VIEW_INPUTS)
	$(call eco_layout,flow/abstract.tcl,$(ECO_FLOW)/final.odb,,$(ECO_FLOW)/views.sdc,view_tt)

$(ECO_FLOW)/$(ECO_LEVEL)_ff.lib: $(ECO_VIEW_INPUTS)
	$(call eco_layout,flow/abstract.tcl,$(ECO_FLOW)/final.odb,,$(ECO_FLOW)/views.sdc,view_ff)

ECO_FIGURES = $(addprefix $(ECO_FLOW)/reports/final_$(1).,figures electrical.rpt parasitics.rpt)

# $(call eco_timing_rules,CORNER)
define eco_timing_rules
$(call ECO_FIGURES,$(1)): export TIMING_CORNER := $(1)

$(call ECO_FIGURES,$(1)) &: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.rcx.spef flow/timing.tcl
	$$(call eco_layout,flow/timing.tcl,$(ECO_FLOW)/final.odb,,$(ECO_SDC),timing_$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_timing_rules,$(corner))))

ECO_OUTPUTS := $(addprefix $(ECO_FLOW)/final.,odb def v gds spef rcx.spef) $(ECO_FLOW)/$(ECO_LEVEL).lef \
               $(foreach corner,$(CORNERS),$(ECO_FLOW)/$(ECO_LEVEL)_$(corner).lib $(call ECO_FIGURES,$(corner)))

# ============================================================================
# Equivalence
# ============================================================================

# The method of tools/equiv.mk: stages of a synthesis of the patched RTL as
# hints, the reference written from that RTL, the routed netlist without
# its scan output.
$(ECO_EQUIV)/synth/synth.v: $(ECO_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) tools/equiv_stages.tcl $(SETTINGS) flow/settings/$(ECO_LEVEL).tcl
	@rm -rf $(ECO_EQUIV)/stages $(ECO_EQUIV)/synth
	@mkdir -p $(ECO_EQUIV)/synth
	TMPDIR=/tmp $(ECO_LOCK) gatesyn tools/equiv_stages.tcl $(ECO_EQUIV)/stages \
	  $(ECO_LEVEL) $(ECO_EQUIV)/synth $(ECO_SDC) $(ECO_THREADS) $(ECO_RTL) \
	  > $(ECO_EQUIV)/synth/synth.log 2>&1 || { tail -20 $(ECO_EQUIV)/synth/synth.log; exit 1; }

$(ECO_EQUIV)/in/ref.v: $(ECO_RTL)
	@mkdir -p $(ECO_EQUIV)/in
	TMPDIR=/tmp $(ECO_LOCK) gatesyn ref --top $(ECO_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --threads $(ECO_THREADS) \
	  --findings $(ECO_EQUIV)/in/ref.findings -o $@ $(ECO_RTL) > $(ECO_EQUIV)/in/ref.log 2>&1 || \
	  { cat $(ECO_EQUIV)/in/ref.log; exit 1; }

$(ECO_EQUIV)/in/net.v: $(ECO_FLOW)/final.v tools/equiv_netlist.py
	@mkdir -p $(ECO_EQUIV)/in
	python3 tools/equiv_netlist.py $< $@ --drop-port scan_out

ECO_EQUIV_INPUTS := $(ECO_EQUIV)/synth/synth.v $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/net.v

eco-equiv: $(ECO_EQUIV_INPUTS)
	@$(call equiv_job,$(ECO_EQUIV),$(ECO_LEVEL))
	@$(call equiv_run,$(ECO_EQUIV),$(ECO_LEVEL)); \
	[ $$status -eq 0 ] || { echo "$(ECO_LEVEL): patched layout not proved equal to the patched RTL"; exit 1; }; \
	echo "$(ECO_LEVEL): patched layout proved equal to the patched RTL"

# ============================================================================
# Scan shift
# ============================================================================

# The shift bench of tools/scan.mk on the patched netlist. The chain table
# is the base stitch's, with one more register on the chain that the patch
# reports for ctrl_q[2]; the base report is read, never rebuilt from here.
ECO_SCAN := $(ECO_BUILD)/scan

$(ECO_SCAN)/$(ECO_LEVEL).v: $(ECO_FLOW)/final.v
	@mkdir -p $(dir $@)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(SL|L) /\1R /' $< > $@

eco-scan-shift: $(ECO_SCAN)/$(ECO_LEVEL).v $(ECO_FLOW)/eco.odb tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@chain=$$(awk 'NR == 1 { print $$1 }' $(ECO_FLOW)/reports/eco_scan_chain.txt); \
	[ -n "$$chain" ] || { echo "eco-scan-shift: no chain in $(ECO_FLOW)/reports/eco_scan_chain.txt"; exit 1; }; \
	awk -v chain=$$chain '{ print $$1, $$2, $$3 + ($$1 == chain) }' $(ECO_BASE)/reports/scan_chains.txt > $(ECO_SCAN)/chains.txt; \
	[ $$(wc -l < $(ECO_SCAN)/chains.txt) -gt 0 ] || { echo "eco-scan-shift: no base chain table"; exit 1; }; \
	echo "eco-scan-shift: chain $$chain one register longer"
	@start=$$(date +%s); \
	$(call scan_simulate,$(ECO_LEVEL),$(ECO_SCAN)/$(ECO_LEVEL).v,$(ECO_SCAN)/chains.txt,$(ECO_SCAN)); \
	echo "$(ECO_LEVEL): simulator exit status $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && \
	[ $$(grep -c '^SCAN PASS chain ' $(ECO_SCAN)/scan_shift.log) -eq $$width ] && \
	grep -qx "SCAN PASS: $$width chains" $(ECO_SCAN)/scan_shift.log

# ============================================================================
# Checks on a broken patch
# ============================================================================

# The patched netlist with its first rounding mux (AO22) turned into the
# OA22 on the same pins: the proof must end in a difference (exit 1).
ECO_EQUIV_BAD  := $(ECO_BUILD)/equiv_bad
ECO_BAD_CELL   := AO22x1_ASAP7_75t_R eco_round_
ECO_BAD_TWIN   := OA22x2_ASAP7_75t_R eco_round_

eco-equiv-selftest: $(ECO_EQUIV_INPUTS)
	@rm -rf $(ECO_EQUIV_BAD)
	@mkdir -p $(ECO_EQUIV_BAD)/in
	cp -r $(ECO_EQUIV)/stages $(ECO_EQUIV_BAD)/stages
	cp $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/ref.v.boxes $(ECO_EQUIV_BAD)/in/
	sed '0,/^ $(ECO_BAD_CELL)/s// $(ECO_BAD_TWIN)/' $(ECO_EQUIV)/in/net.v > $(ECO_EQUIV_BAD)/in/net.v
	@changed=$$(diff $(ECO_EQUIV)/in/net.v $(ECO_EQUIV_BAD)/in/net.v | grep '^>' || true); \
	[ $$(echo "$$changed" | grep -c 'OA22x2_ASAP7_75t_R eco_round_') -eq 1 ] || \
	  { echo "eco-equiv-selftest: no rounding mux was changed"; exit 1; }; \
	echo "eco-equiv-selftest: $$(echo "$$changed" | sed 's/^> *//')"
	@$(call equiv_job,$(ECO_EQUIV_BAD),$(ECO_LEVEL))
	@$(call equiv_run,$(ECO_EQUIV_BAD),$(ECO_LEVEL) with one rounding mux changed); \
	[ $$status -eq 1 ] || { echo "eco-equiv-selftest: the broken patch did not fail (exit status $$status)"; exit 1; }; \
	echo "eco-equiv-selftest: the broken patch failed the proof"

# The shift bench with the base chain table, which misses the new register:
# the patched chain must fail, and every other chain pass.
ECO_SCAN_BAD := $(ECO_BUILD)/scan_bad

eco-scan-shift-selftest: $(ECO_SCAN)/$(ECO_LEVEL).v $(ECO_FLOW)/eco.odb tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR) $(ECO_SCAN_BAD)
	awk '{ print $$1, $$2, $$3 }' $(ECO_BASE)/reports/scan_chains.txt > $(ECO_SCAN_BAD)/chains.txt
	@chain=$$(awk 'NR == 1 { print $$1 }' $(ECO_FLOW)/reports/eco_scan_chain.txt); \
	grep -q "^ *$$chain " $(ECO_SCAN_BAD)/chains.txt || { echo "eco-scan-shift-selftest: no chain $$chain in the base table"; exit 1; }; \
	$(call scan_simulate,$(ECO_LEVEL),$(ECO_SCAN)/$(ECO_LEVEL).v,$(ECO_SCAN_BAD)/chains.txt,$(ECO_SCAN_BAD)); \
	log=$(ECO_SCAN_BAD)/scan_shift.log; \
	[ $$status -ne 0 ] || { echo "eco-scan-shift-selftest: the base table passed"; exit 1; }; \
	grep -q "^SCAN FAIL chain *$$chain " $$log || { echo "eco-scan-shift-selftest: chain $$chain did not fail"; exit 1; }; \
	[ $$(grep -c '^SCAN PASS chain ' $$log) -eq $$((width - 1)) ] || \
	  { echo "eco-scan-shift-selftest: a chain other than $$chain failed"; exit 1; }; \
	echo "eco-scan-shift-selftest: chain $$chain failed on the base length, every other chain passed"

# ============================================================================
# The revision's top views
# ============================================================================

# The top's own timing views over the revised loop partition's views, one
# session a corner, from the base top's database and wires; the lane group's
# views are the base ones. ECO_TOP, ECO_LANE_GROUP: eco/eco.mk.
ECO_TOP_VIEW_INPUTS := $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef $(ECO_TOP)/views.sdc flow/abstract.tcl \
                       $(foreach corner,$(CORNERS),$(ECO_FLOW)/$(ECO_LEVEL)_$(corner).lib $(ECO_LANE_GROUP)/cpr_lane_group_$(corner).lib)

# $(call eco_top_view,CORNER)
define eco_top_view
$(ECO_TOP)/cpr_top_$(1).lib: export VIEW_CORNER := $(1)
$(ECO_TOP)/cpr_top_$(1).lib: $(ECO_TOP_VIEW_INPUTS)
	@mkdir -p $(ECO_TOP)/logs
	DESIGN_NAME=cpr_top RESULTS_DIR=$(ECO_TOP) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(ECO_TOP)/views.sdc STAGE_IN=$(ECO_TOP)/final.odb \
	  $(ECO_LOCK) laypnr -threads $(ECO_THREADS) -no_init -exit flow/abstract.tcl 2>&1 | tee $(ECO_TOP)/logs/view_$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_top_view,$(corner))))

# The slow corner's session also writes the top's LEF.
$(ECO_TOP)/cpr_top.lef: $(ECO_TOP)/cpr_top_ss.lib ;
