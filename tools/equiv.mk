# ============================================================================
# equiv.mk
# Equivalence of each level's routed netlist with the RTL
# ============================================================================

FLOW      ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
RTL       ?= rtl/cpr_pkg.sv $(filter-out rtl/cpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

EQUIV         := build/equiv
EQUIV_LEVELS  := cpr_lane_group cpr_loop cpr_top
EQUIV_THREADS := 4
EQUIV_BUDGET  := 1800

# Synthesis, reference writes and proofs take their turns, so the targets
# never run more than EQUIV_THREADS threads, whatever make's job count.
EQUIV_LOCK = flock $(abspath $(EQUIV))/.lock

# Inputs of the flow's synthesis of a level
EQUIV_SYNTH_INPUTS = $(RTL) constraints/$(1).func.sdc tools/synth.tcl flow/settings/asap7.tcl \
                     flow/settings/plan.tcl flow/settings/$(1).tcl

# The hardened partitions are black boxes at the top, compared at their pins.
EQUIV_BOXES_cpr_top := cpr_lane_group cpr_loop

# Slow cells of every flavour and the SRAMs, as synthesis reads them
EQUIV_LIBS = $(shell echo 'source flow/settings/asap7.tcl; puts [concat $$LIB_FILES $$SRAM_LIB]' | \
                     FLOW_HOME=$(FLOW_HOME) tclsh)

.PHONY: equiv equiv-selftest $(addprefix equiv-,$(EQUIV_LEVELS))

equiv: $(addprefix equiv-,$(EQUIV_LEVELS))

# ============================================================================
# Stages, reference and netlist copy
# ============================================================================

# The flow's synthesis once more, for its inner stages. Its netlist is
# compared with the flow's own and the outcome printed, since stages of
# another netlist only slow the proof.
define equiv_input_rules
$(EQUIV)/$(1)/synth/synth.v: $(call EQUIV_SYNTH_INPUTS,$(1)) tools/equiv_stages.tcl
	@rm -rf $(EQUIV)/$(1)/stages $(EQUIV)/$(1)/synth
	@mkdir -p $(EQUIV)/$(1)/synth
	TMPDIR=/tmp $(EQUIV_LOCK) gatesyn tools/equiv_stages.tcl $(EQUIV)/$(1)/stages \
	  $(1) $(EQUIV)/$(1)/synth constraints/$(1).func.sdc $(EQUIV_THREADS) $(RTL) \
	  > $(EQUIV)/$(1)/synth/synth.log 2>&1 || { tail -20 $(EQUIV)/$(1)/synth/synth.log; exit 1; }
	@if cmp -s $$@ $(FLOW)/$(1)/synth.v; then echo "$(1): stages describe the flow's netlist"; \
	else echo "$(1): the flow's netlist differs from this synthesis; its stages serve as hints only"; fi

$(EQUIV)/$(1)/in/ref.v: $(RTL)
	@mkdir -p $(EQUIV)/$(1)/in
	TMPDIR=/tmp $(EQUIV_LOCK) gatesyn ref --top $(1) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_BOXES_$(1))) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV)/$(1)/in/ref.findings -o $$@ $(RTL) > $(EQUIV)/$(1)/in/ref.log 2>&1 || \
	  { cat $(EQUIV)/$(1)/in/ref.log; exit 1; }

$(EQUIV)/$(1)/in/net.v: $(FLOW)/$(1)/final.v tools/equiv_netlist.py
	@mkdir -p $(EQUIV)/$(1)/in
	$(EQUIV_LOCK) python3 tools/equiv_netlist.py $$< $$@ --drop-port scan_out
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_input_rules,$(level))))

# ============================================================================
# Job and proof
# ============================================================================

# $(call equiv_job,FOLDER,TOP): the job file in FOLDER. Registers are free
# (mode replace), because the stages guide only such a job. The kit's flop
# models store the complement, so pairing registers by name needs
# polarity: either, and that job left the lane group's gradient products
# undecided after 30 minutes. Both clocks are listed, so the pulse guards
# are off. Scan is held off.
define equiv_job
libraries=; \
for library in $(EQUIV_LIBS); do \
  path=$$(readlink -e $$library) || { echo "equiv: no library $$library"; exit 1; }; \
  libraries="$$libraries$${libraries:+, }$$path"; \
done; \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$$libraries]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, ring_clk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['stages']"; \
  echo "threads: $(EQUIV_THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
endef

# $(call equiv_run,FOLDER,TOP): runs the proof in the real folder, since the
# checker refuses a path through a symbolic link, and leaves the exit status
# in $status. Only exit 0 is a proof; 2 is no answer.
define equiv_run
folder=$$(readlink -f $(1)); \
start=$$(date +%s); \
status=0; \
( cd $$folder && rm -f report.json eqcheck.log && $(EQUIV_LOCK) eqcheck --config job.yaml ) \
  > $(1)/eqcheck.out 2>&1 || status=$$?; \
grep -v 'the search is at work' $(1)/eqcheck.out | tail -3 || true; \
echo "$(2): equivalence check exit status $$status, $$(( $$(date +%s) - start )) s"
endef

$(addprefix equiv-,$(EQUIV_LEVELS)): equiv-%: $(EQUIV)/%/synth/synth.v $(EQUIV)/%/in/ref.v $(EQUIV)/%/in/net.v
	@$(call equiv_job,$(EQUIV)/$*,$*)
	@$(call equiv_run,$(EQUIV)/$*,$*); \
	[ $$status -eq 0 ] || { echo "$*: not proved equal to the RTL"; exit 1; }; \
	echo "$*: routed netlist proved equal to the RTL"

# ============================================================================
# Check on a broken netlist
# ============================================================================

# A copy of the lane group's netlist with its first EQUIV_BAD_CELL turned
# into EQUIV_BAD_TWIN, the same gate with its output inverted. The proof
# must end in a difference (exit 1); no answer does not count.
EQUIV_BAD       := $(EQUIV)/bad
EQUIV_BAD_LEVEL := cpr_lane_group
EQUIV_BAD_CELL  := XOR2xp5_ASAP7_75t_R
EQUIV_BAD_TWIN  := XNOR2xp5_ASAP7_75t_R

equiv-selftest: $(addprefix $(EQUIV)/$(EQUIV_BAD_LEVEL)/,synth/synth.v in/ref.v in/net.v)
	@rm -rf $(EQUIV_BAD)
	@mkdir -p $(EQUIV_BAD)/in
	cp -r $(EQUIV)/$(EQUIV_BAD_LEVEL)/stages $(EQUIV_BAD)/stages
	cp $(EQUIV)/$(EQUIV_BAD_LEVEL)/in/ref.v $(EQUIV)/$(EQUIV_BAD_LEVEL)/in/ref.v.boxes $(EQUIV_BAD)/in/
	sed '0,/^ $(EQUIV_BAD_CELL) /s// $(EQUIV_BAD_TWIN) /' $(EQUIV)/$(EQUIV_BAD_LEVEL)/in/net.v > $(EQUIV_BAD)/in/net.v
	@changed=$$(diff $(EQUIV)/$(EQUIV_BAD_LEVEL)/in/net.v $(EQUIV_BAD)/in/net.v | grep '^>' || true); \
	[ $$(echo "$$changed" | grep -c '$(EQUIV_BAD_TWIN)') -eq 1 ] || \
	  { echo "equiv-selftest: no $(EQUIV_BAD_CELL) was changed"; exit 1; }; \
	echo "equiv-selftest: $$(echo "$$changed" | sed 's/^> *//') in place of $(EQUIV_BAD_CELL)"
	@$(call equiv_job,$(EQUIV_BAD),$(EQUIV_BAD_LEVEL))
	@$(call equiv_run,$(EQUIV_BAD),$(EQUIV_BAD_LEVEL) with one gate inverted); \
	[ $$status -eq 1 ] || { echo "equiv-selftest: the broken netlist did not fail (exit status $$status)"; exit 1; }; \
	echo "equiv-selftest: the broken netlist failed the proof"
