# ============================================================================
# hold.mk
# Tool commands of the frequency hold change on the routed loop
# ============================================================================

HOLD_START   := $(ECO_FLOW)
HOLD_FLOW    := $(HOLD_BUILD)/flow/$(ECO_LEVEL)
HOLD_SYNTH   := $(HOLD_BUILD)/synth/$(ECO_LEVEL)
HOLD_EQUIV   := $(HOLD_BUILD)/equiv
HOLD_RTL     := $(patsubst rtl/%,$(HOLD_SRC)/rtl/%,$(RTL))
HOLD_THREADS := 4
HOLD_ROUNDS  := 3

# $(call hold_tool,SCRIPT,INPUT,OUTPUT,LOG,VARIABLES)
define hold_tool
@mkdir -p $(HOLD_FLOW)/logs
DESIGN_NAME=$(ECO_LEVEL) RESULTS_DIR=$(HOLD_FLOW) NUM_CORES=$(HOLD_THREADS) SDC_FILE=$(ECO_SDC) \
  $(if $(2),STAGE_IN=$(2)) $(if $(3),STAGE_OUT=$(3)) $(5) \
  $(ECO_LOCK) laypnr -threads $(HOLD_THREADS) -no_init -exit $(1) 2>&1 | tee $(HOLD_FLOW)/logs/$(4).log
endef

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(HOLD_RTL) &: $(RTL) $(ECO_PATCHES) $(HOLD_PATCHES)
	$(MAKE) --no-print-directory hold-src

# The synthesis of the patched RTL is the layout's functional reference.
$(HOLD_SYNTH)/synth.v: $(HOLD_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) $(SETTINGS) flow/settings/$(ECO_LEVEL).tcl
	@mkdir -p $(HOLD_SYNTH)
	TMPDIR=/tmp $(ECO_LOCK) gatesyn $(SYNTH_SCRIPT) $(ECO_LEVEL) $(HOLD_SYNTH) $(ECO_SDC) $(HOLD_THREADS) $(HOLD_RTL) \
	  > $(HOLD_SYNTH)/synth.log 2>&1 || { tail -20 $(HOLD_SYNTH)/synth.log; exit 1; }

# ============================================================================
# Metal-only change
# ============================================================================

HOLD_INPUTS := $(HOLD_START)/final.odb $(HOLD_START)/final.def eco/hold.tcl eco/hold_wires.py eco/hold_route.tcl \
               eco/hold_load.tcl $(SETTINGS) flow/settings/$(ECO_LEVEL).tcl $(ECO_SDC)

$(HOLD_FLOW)/hold.hash: $(HOLD_START)/final.odb FORCE
	$(call stamp,$@,$(HOLD_INPUTS),$(LAYOUT_VERSION) $(HOLD_ROUNDS))

# Spares wired on the rounding revision's routed database, old wires cut
# back below M5, new wires routed below M5 around every other net and
# spliced in. Rule markers of the spliced layout become places to keep clear
# in the next round.
$(HOLD_FLOW)/hold.odb: $(HOLD_FLOW)/hold.hash
	$(call hold_tool,eco/hold.tcl,$(HOLD_START)/final.odb,$(HOLD_FLOW)/hold_edit.odb,hold_edit)
	python3 eco/hold_wires.py trim $(HOLD_FLOW)/reports/hold_plan.txt $(HOLD_FLOW)/hold_edit.def \
	  $(HOLD_FLOW)/hold_trim.def $(HOLD_FLOW)/reports/hold_trim.txt
	rm -f $(HOLD_FLOW)/reports/hold_avoid.txt $@
	for round in $$(seq $(HOLD_ROUNDS)); do \
	  HOLD_PLAN=$(HOLD_FLOW)/reports/hold_plan.txt HOLD_TRIM_DEF=$(HOLD_FLOW)/hold_trim.def \
	    HOLD_AVOID=$(HOLD_FLOW)/reports/hold_avoid.txt HOLD_ROUTES_DEF=$(HOLD_FLOW)/hold_routes.def \
	    DESIGN_NAME=$(ECO_LEVEL) NUM_CORES=$(HOLD_THREADS) \
	    $(ECO_LOCK) laypnr -threads $(HOLD_THREADS) -no_init -exit eco/hold_route.tcl > $(HOLD_FLOW)/logs/hold_route_$$round.log 2>&1 || \
	    { tail -20 $(HOLD_FLOW)/logs/hold_route_$$round.log; exit 1; }; \
	  grep '^hold:' $(HOLD_FLOW)/logs/hold_route_$$round.log; \
	  python3 eco/hold_wires.py splice $(HOLD_FLOW)/reports/hold_plan.txt $(HOLD_FLOW)/hold_trim.def \
	    $(HOLD_FLOW)/hold_routes.def $(HOLD_START)/final.def $(HOLD_FLOW)/reports/hold_trim.txt \
	    $(HOLD_FLOW)/hold.def $(HOLD_FLOW)/reports/hold_masks.txt || exit 1; \
	  if DESIGN_NAME=$(ECO_LEVEL) RESULTS_DIR=$(HOLD_FLOW) NUM_CORES=$(HOLD_THREADS) SDC_FILE=$(ECO_SDC) \
	       HOLD_DEF=$(HOLD_FLOW)/hold.def STAGE_OUT=$@.new \
	       $(ECO_LOCK) laypnr -threads $(HOLD_THREADS) -no_init -exit eco/hold_load.tcl > $(HOLD_FLOW)/logs/hold_load_$$round.log 2>&1; then \
	    grep '^hold' $(HOLD_FLOW)/logs/hold_load_$$round.log; mv $@.new $@; echo "hold: clean in round $$round"; break; \
	  fi; \
	  grep '^hold:\|^Error' $(HOLD_FLOW)/logs/hold_load_$$round.log; \
	  [ -s $(HOLD_FLOW)/reports/hold_drc.rpt ] || exit 1; \
	  python3 eco/hold_wires.py avoid $(HOLD_FLOW)/reports/hold_plan.txt $(HOLD_FLOW)/reports/hold_drc.rpt \
	    $(HOLD_FLOW)/reports/hold_avoid.txt || exit 1; \
	done; \
	[ -f $@ ] || { echo "hold: rule markers left after $(HOLD_ROUNDS) rounds"; exit 1; }

$(HOLD_FLOW)/final.odb $(addprefix $(HOLD_FLOW)/final.,def v spef sources) &: $(HOLD_FLOW)/hold.odb flow/final.tcl
	$(call hold_tool,flow/final.tcl,$<,$(HOLD_FLOW)/final.odb,final)

$(HOLD_FLOW)/final.gds: $(HOLD_FLOW)/final.def $(HOLD_FLOW)/final.sources flow/gds.py
	klayout -zz -rd def_file=$(HOLD_FLOW)/final.def -rd sources=$(HOLD_FLOW)/final.sources -rd out=$@ \
	  -r flow/gds.py 2>&1 | tee $(HOLD_FLOW)/logs/gds.log

$(HOLD_FLOW)/final.rcx.spef: $(HOLD_FLOW)/final.def $(HOLD_FLOW)/final.sources flow/extract.tcl
	RESULTS_DIR=$(HOLD_FLOW) openroad -no_splash -no_init -threads $(HOLD_THREADS) -exit flow/extract.tcl \
	  2>&1 | tee $(HOLD_FLOW)/logs/extract.log

$(HOLD_FLOW)/views.sdc: $(ECO_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

HOLD_VIEW_INPUTS := $(HOLD_FLOW)/final.odb $(HOLD_FLOW)/final.spef $(HOLD_FLOW)/views.sdc flow/abstract.tcl

$(HOLD_FLOW)/$(ECO_LEVEL).lef $(HOLD_FLOW)/$(ECO_LEVEL)_ss.lib: export VIEW_CORNER := ss
$(HOLD_FLOW)/$(ECO_LEVEL)_tt.lib: export VIEW_CORNER := tt
$(HOLD_FLOW)/$(ECO_LEVEL)_ff.lib: export VIEW_CORNER := ff

$(HOLD_FLOW)/$(ECO_LEVEL).lef $(HOLD_FLOW)/$(ECO_LEVEL)_ss.lib &: $(HOLD_VIEW_INPUTS)
	$(call hold_tool,flow/abstract.tcl,$(HOLD_FLOW)/final.odb,,view_ss,SDC_FILE=$(HOLD_FLOW)/views.sdc)

$(HOLD_FLOW)/$(ECO_LEVEL)_tt.lib: $(HOLD_VIEW_INPUTS)
	$(call hold_tool,flow/abstract.tcl,$(HOLD_FLOW)/final.odb,,view_tt,SDC_FILE=$(HOLD_FLOW)/views.sdc)

$(HOLD_FLOW)/$(ECO_LEVEL)_ff.lib: $(HOLD_VIEW_INPUTS)
	$(call hold_tool,flow/abstract.tcl,$(HOLD_FLOW)/final.odb,,view_ff,SDC_FILE=$(HOLD_FLOW)/views.sdc)

HOLD_FIGURES = $(addprefix $(HOLD_FLOW)/reports/final_$(1).,figures electrical.rpt parasitics.rpt)

# $(call hold_timing_rules,CORNER)
define hold_timing_rules
$(call HOLD_FIGURES,$(1)): export TIMING_CORNER := $(1)

$(call HOLD_FIGURES,$(1)) &: $(HOLD_FLOW)/final.odb $(HOLD_FLOW)/final.rcx.spef flow/timing.tcl
	$$(call hold_tool,flow/timing.tcl,$(HOLD_FLOW)/final.odb,,timing_$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call hold_timing_rules,$(corner))))

HOLD_OUTPUTS := $(addprefix $(HOLD_FLOW)/final.,odb def v gds spef rcx.spef) $(HOLD_FLOW)/$(ECO_LEVEL).lef \
                $(foreach corner,$(CORNERS),$(HOLD_FLOW)/$(ECO_LEVEL)_$(corner).lib $(call HOLD_FIGURES,$(corner)))

# ============================================================================
# Equivalence
# ============================================================================

# The method of tools/equiv.mk on the patched RTL. The spare flop that holds
# f_hold keeps its spare name in the layout, so the netlist copy takes the
# register's name for the proof.
$(HOLD_EQUIV)/synth/synth.v: $(HOLD_RTL) $(ECO_SDC) $(SYNTH_SCRIPT) tools/equiv_stages.tcl $(SETTINGS) flow/settings/$(ECO_LEVEL).tcl
	@rm -rf $(HOLD_EQUIV)/stages $(HOLD_EQUIV)/synth
	@mkdir -p $(HOLD_EQUIV)/synth
	TMPDIR=/tmp $(ECO_LOCK) gatesyn tools/equiv_stages.tcl $(HOLD_EQUIV)/stages \
	  $(ECO_LEVEL) $(HOLD_EQUIV)/synth $(ECO_SDC) $(HOLD_THREADS) $(HOLD_RTL) \
	  > $(HOLD_EQUIV)/synth/synth.log 2>&1 || { tail -20 $(HOLD_EQUIV)/synth/synth.log; exit 1; }

$(HOLD_EQUIV)/in/ref.v: $(HOLD_RTL)
	@mkdir -p $(HOLD_EQUIV)/in
	TMPDIR=/tmp $(ECO_LOCK) gatesyn ref --top $(ECO_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --threads $(HOLD_THREADS) \
	  --findings $(HOLD_EQUIV)/in/ref.findings -o $@ $(HOLD_RTL) > $(HOLD_EQUIV)/in/ref.log 2>&1 || \
	  { cat $(HOLD_EQUIV)/in/ref.log; exit 1; }

$(HOLD_EQUIV)/in/net.v: $(HOLD_FLOW)/final.v $(HOLD_FLOW)/hold.odb tools/equiv_netlist.py
	@mkdir -p $(HOLD_EQUIV)/in
	flop=$$(awk '$$1 == "spare" && $$3 ~ /^SDFH/ { print $$2 }' $(HOLD_FLOW)/reports/hold_plan.txt); \
	[ $$(echo "$$flop" | wc -w) -eq 1 ] || { echo "hold-equiv: not one spare flop in the plan: $$flop"; exit 1; }; \
	python3 tools/equiv_netlist.py $< $@ --drop-port scan_out --rename "$$flop=u_config.f_hold_q\$$_DFFE_PP_"

HOLD_EQUIV_INPUTS := $(HOLD_EQUIV)/synth/synth.v $(HOLD_EQUIV)/in/ref.v $(HOLD_EQUIV)/in/net.v

hold-equiv: $(HOLD_EQUIV_INPUTS)
	@$(call equiv_job,$(HOLD_EQUIV),$(ECO_LEVEL))
	@$(call equiv_run,$(HOLD_EQUIV),$(ECO_LEVEL)); \
	[ $$status -eq 0 ] || { echo "$(ECO_LEVEL): hold layout not proved equal to the hold RTL"; exit 1; }; \
	echo "$(ECO_LEVEL): hold layout proved equal to the hold RTL"

# ============================================================================
# Scan shift
# ============================================================================

# The used spare flop keeps its place in its chain, so the chains are the
# rounding revision's: the base stitch with ctrl_q[2] on the chain that the
# rounding stage reports.
HOLD_SCAN := $(HOLD_BUILD)/scan

$(HOLD_SCAN)/$(ECO_LEVEL).v: $(HOLD_FLOW)/final.v
	@mkdir -p $(dir $@)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(SL|L) /\1R /' $< > $@

$(HOLD_SCAN)/chains.txt: $(ECO_FLOW)/eco.odb $(ECO_BASE)/reports/scan_chains.txt
	@mkdir -p $(dir $@)
	chain=$$(awk 'NR == 1 { print $$1 }' $(ECO_FLOW)/reports/eco_scan_chain.txt); \
	[ -n "$$chain" ] || { echo "hold-scan-shift: no chain in $(ECO_FLOW)/reports/eco_scan_chain.txt"; exit 1; }; \
	awk -v chain=$$chain '{ print $$1, $$2, $$3 + ($$1 == chain) }' $(ECO_BASE)/reports/scan_chains.txt > $@
	[ $$(wc -l < $@) -gt 0 ]

hold-scan-shift: $(HOLD_SCAN)/$(ECO_LEVEL).v $(HOLD_SCAN)/chains.txt tests/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	$(call scan_simulate,$(ECO_LEVEL),$(HOLD_SCAN)/$(ECO_LEVEL).v,$(HOLD_SCAN)/chains.txt,$(HOLD_SCAN)); \
	echo "$(ECO_LEVEL): simulator exit status $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && \
	[ $$(grep -c '^SCAN PASS chain ' $(HOLD_SCAN)/scan_shift.log) -eq $$width ] && \
	grep -qx "SCAN PASS: $$width chains" $(HOLD_SCAN)/scan_shift.log

# ============================================================================
# The revision's top views
# ============================================================================

# The top's own timing views over the hold revision's loop views, one
# session a corner, from the base top's database and wires; the lane group's
# views are the base ones. HOLD_TOP, HOLD_LANE_GROUP: eco/hold.mk.
HOLD_TOP_VIEW_INPUTS := $(HOLD_TOP)/final.odb $(HOLD_TOP)/final.spef $(HOLD_TOP)/views.sdc flow/abstract.tcl \
                        $(foreach corner,$(CORNERS),$(HOLD_FLOW)/$(ECO_LEVEL)_$(corner).lib $(HOLD_LANE_GROUP)/cpr_lane_group_$(corner).lib)

# $(call hold_top_view,CORNER)
define hold_top_view
$(HOLD_TOP)/cpr_top_$(1).lib: export VIEW_CORNER := $(1)
$(HOLD_TOP)/cpr_top_$(1).lib: $(HOLD_TOP_VIEW_INPUTS)
	@mkdir -p $(HOLD_TOP)/logs
	DESIGN_NAME=cpr_top RESULTS_DIR=$(HOLD_TOP) NUM_CORES=$(HOLD_THREADS) SDC_FILE=$(HOLD_TOP)/views.sdc STAGE_IN=$(HOLD_TOP)/final.odb \
	  $(ECO_LOCK) laypnr -threads $(HOLD_THREADS) -no_init -exit flow/abstract.tcl 2>&1 | tee $(HOLD_TOP)/logs/view_$(1).log
endef
$(foreach corner,$(CORNERS),$(eval $(call hold_top_view,$(corner))))

# The slow corner's session also writes the top's LEF.
$(HOLD_TOP)/cpr_top.lef: $(HOLD_TOP)/cpr_top_ss.lib ;

# ============================================================================
# Checks on a broken change
# ============================================================================

# The netlist copy with the revision byte's AO22 turned into the OA22 on
# the same pins: the proof must end in a difference (exit 1).
HOLD_EQUIV_BAD := $(HOLD_BUILD)/equiv_bad

hold-equiv-selftest: $(HOLD_EQUIV_INPUTS)
	@rm -rf $(HOLD_EQUIV_BAD)
	@mkdir -p $(HOLD_EQUIV_BAD)/in
	cp -r $(HOLD_EQUIV)/stages $(HOLD_EQUIV_BAD)/stages
	cp $(HOLD_EQUIV)/in/ref.v $(HOLD_EQUIV)/in/ref.v.boxes $(HOLD_EQUIV_BAD)/in/
	gate=$$(awk '$$1 == "spare" && $$2 ~ /^spare_ring_/ && $$3 ~ /^AO22/ { print $$2 }' $(HOLD_FLOW)/reports/hold_plan.txt); \
	[ $$(echo "$$gate" | wc -w) -eq 1 ] || { echo "hold-equiv-selftest: not one ring AO22 in the plan"; exit 1; }; \
	sed "s/^ *AO22x1_ASAP7_75t_R $$gate (/ OA22x2_ASAP7_75t_R $$gate (/" $(HOLD_EQUIV)/in/net.v > $(HOLD_EQUIV_BAD)/in/net.v; \
	[ $$(diff $(HOLD_EQUIV)/in/net.v $(HOLD_EQUIV_BAD)/in/net.v | grep -c "^> .*OA22x2_ASAP7_75t_R $$gate (") -eq 1 ] || \
	  { echo "hold-equiv-selftest: $$gate was not changed"; exit 1; }; \
	echo "hold-equiv-selftest: $$gate made an OA22"
	@$(call equiv_job,$(HOLD_EQUIV_BAD),$(ECO_LEVEL))
	@$(call equiv_run,$(HOLD_EQUIV_BAD),$(ECO_LEVEL) with the revision byte's gate changed); \
	[ $$status -eq 1 ] || { echo "hold-equiv-selftest: the broken change did not fail (exit status $$status)"; exit 1; }; \
	echo "hold-equiv-selftest: the broken change failed the proof"
