# ============================================================================
# scan.mk
# Scan shift simulation of each level's stitched netlist
# ============================================================================

FLOW      ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

SCAN_DIR     := build/scan
SCAN_LEVELS  := cpr_lane_group cpr_loop cpr_top
SCAN_TB      := tests/scan_shift_tb.sv
SCAN_THREADS := 4

# Netlist writes and simulations take their turns, so the scan targets never
# run more than SCAN_THREADS threads, whatever make's job count.
SCAN_LOCK := flock $(SCAN_DIR)/.lock

# The kit's cell models are RVT only, so the netlist copy for simulation
# maps every flavour onto them. Fillers and taps come from empty.v.
SCAN_KIT    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v) $(SCAN_KIT)/empty.v $(wildcard tb/models/*.v)

# Top ports of the partitions' chains: lane group g chain k on 8g+k, loop
# chain k on 32+k
SCAN_LANE_GROUP_BASES := 0 8 16 24
SCAN_LOOP_BASE        := 32

# The newest stitched database of a level
scan_database = $(firstword $(wildcard $(FLOW)/$(1)/final.odb) $(FLOW)/$(1)/place.odb)

.PHONY: scan-shift scan-shift-selftest $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# ============================================================================
# Netlists and chain tables
# ============================================================================

# $(call scan_netlist_rules,LEVEL)
define scan_netlist_rules
$(SCAN_DIR)/$(1)/$(1).v: $(call scan_database,$(1))
	@mkdir -p $(SCAN_DIR)/$(1)
	printf 'read_db %s\nwrite_verilog %s\n' $$< $(SCAN_DIR)/$(1)/router.v > $(SCAN_DIR)/$(1)/write_netlist.tcl
	$(SCAN_LOCK) laypnr -threads $(SCAN_THREADS) -no_init -exit $(SCAN_DIR)/$(1)/write_netlist.tcl \
	  > $(SCAN_DIR)/$(1)/write_netlist.log 2>&1
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(SL|L) /\1R /' $(SCAN_DIR)/$(1)/router.v > $$@.new
	mv $$@.new $$@
	rm $(SCAN_DIR)/$(1)/router.v
	echo "$$@ written from $$<"
endef

$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_netlist_rules,$(level))))

# The stitch writes the chain report beside its database.
$(foreach level,$(SCAN_LEVELS),$(FLOW)/$(level)/reports/scan_chains.txt): $(FLOW)/%/reports/scan_chains.txt: $(FLOW)/%/scan_stitch.odb ;

# One line a chain: port, clock, length
$(SCAN_DIR)/cpr_lane_group/chains.txt: $(FLOW)/cpr_lane_group/reports/scan_chains.txt
	@mkdir -p $(dir $@)
	awk '{ print $$1, $$2, $$3 }' $< > $@

$(SCAN_DIR)/cpr_loop/chains.txt: $(FLOW)/cpr_loop/reports/scan_chains.txt
	@mkdir -p $(dir $@)
	awk '{ print $$1, $$2, $$3 }' $< > $@

$(SCAN_DIR)/cpr_top/chains.txt: $(foreach level,$(SCAN_LEVELS),$(FLOW)/$(level)/reports/scan_chains.txt)
	@mkdir -p $(dir $@)
	{ for base in $(SCAN_LANE_GROUP_BASES); do \
	    awk -v base=$$base '{ print base + $$1, $$2, $$3 }' $(FLOW)/cpr_lane_group/reports/scan_chains.txt; \
	  done; \
	  awk -v base=$(SCAN_LOOP_BASE) '{ print base + $$1, $$2, $$3 }' $(FLOW)/cpr_loop/reports/scan_chains.txt; \
	  awk '{ print $$1, $$2, $$3 }' $(FLOW)/cpr_top/reports/scan_chains.txt; } > $@

# ============================================================================
# Simulation
# ============================================================================

# $(call scan_simulate,LEVEL,NETLISTS,CHAINS,FOLDER): runs the bench into
# FOLDER/scan_shift.log and leaves the exit status in $status and the width
# of the scan ports in $width.
define scan_simulate
width=$$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;$$/\1/p' $(firstword $(2))); \
[ -n "$$width" ] || { echo "scan-shift: no scan_out port in $(firstword $(2))"; exit 1; }; \
width=$$((width + 1)); \
status=0; \
$(SCAN_LOCK) poppy sim $(SCAN_TB) $(2) $(addprefix -v ,$(SCAN_MODELS)) --top scan_shift_tb \
  +define+SCAN_LEVEL=$(1) +define+SCAN_CHAINS=$$width +chains=$(3) -nospecify \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  > $(4)/scan_shift.log 2>&1 || status=$$?; \
cat $(4)/scan_shift.log
endef

# The top runs with the partitions' own netlists linked in.
SCAN_NETLISTS_cpr_lane_group := $(SCAN_DIR)/cpr_lane_group/cpr_lane_group.v
SCAN_NETLISTS_cpr_loop       := $(SCAN_DIR)/cpr_loop/cpr_loop.v
SCAN_NETLISTS_cpr_top        := $(SCAN_DIR)/cpr_top/cpr_top.v $(SCAN_NETLISTS_cpr_lane_group) $(SCAN_NETLISTS_cpr_loop)

scan-shift-cpr_lane_group: $(SCAN_NETLISTS_cpr_lane_group)
scan-shift-cpr_loop:       $(SCAN_NETLISTS_cpr_loop)
scan-shift-cpr_top:        $(SCAN_NETLISTS_cpr_top)

# Only a run that exits 0 with a PASS line for every chain passes.
$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%: $(SCAN_DIR)/%/chains.txt $(SCAN_TB)
	@start=$$(date +%s); \
	$(call scan_simulate,$*,$(SCAN_NETLISTS_$*),$(SCAN_DIR)/$*/chains.txt,$(SCAN_DIR)/$*); \
	echo "$*: simulator exit status $$status, $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && \
	[ $$(grep -c '^SCAN PASS chain ' $(SCAN_DIR)/$*/scan_shift.log) -eq $$width ] && \
	grep -qx "SCAN PASS: $$width chains" $(SCAN_DIR)/$*/scan_shift.log

# ============================================================================
# Check on broken chains
# ============================================================================

# Two copies of the lane group's netlist, each with one chain broken: in one
# the last flop of SCAN_BYPASS_CHAIN skips the flop ahead of it, in the
# other the first flop of SCAN_MOVE_CHAIN moves to the clock of the ring
# chain. Each run must fail on its broken chain, and on that chain alone;
# the first must show the chain one flop shorter.
SCAN_BAD             := $(SCAN_DIR)/bad
SCAN_BYPASS_CHAIN    := 3
SCAN_MOVE_CHAIN      := 5
SCAN_RING_CHAIN      := 7
SCAN_SELFTEST_REPORT := $(FLOW)/cpr_lane_group/reports/scan_chains.txt

scan-shift-selftest: $(SCAN_DIR)/cpr_lane_group/cpr_lane_group.v $(SCAN_DIR)/cpr_lane_group/chains.txt $(SCAN_TB) scripts/scan_break.py
	@mkdir -p $(SCAN_BAD)/bypass $(SCAN_BAD)/clock
	python3 scripts/scan_break.py bypass $< \
	  "$$(awk '$$1 == $(SCAN_BYPASS_CHAIN) { print $$5 }' $(SCAN_SELFTEST_REPORT))" > $(SCAN_BAD)/bypass/cpr_lane_group.v
	python3 scripts/scan_break.py clock $< \
	  "$$(awk '$$1 == $(SCAN_MOVE_CHAIN) { print $$4 }' $(SCAN_SELFTEST_REPORT))" \
	  "$$(awk '$$1 == $(SCAN_RING_CHAIN) { print $$4 }' $(SCAN_SELFTEST_REPORT))" > $(SCAN_BAD)/clock/cpr_lane_group.v
	@length=$$(awk '$$1 == $(SCAN_BYPASS_CHAIN) { print $$3 }' $(SCAN_DIR)/cpr_lane_group/chains.txt); \
	shorter=$$((length - 1)); \
	$(call scan_simulate,cpr_lane_group,$(SCAN_BAD)/bypass/cpr_lane_group.v,$(SCAN_DIR)/cpr_lane_group/chains.txt,$(SCAN_BAD)/bypass); \
	log=$(SCAN_BAD)/bypass/scan_shift.log; \
	[ $$status -ne 0 ] || { echo "scan-shift-selftest: the bypassed chain passed"; exit 1; }; \
	grep -q "^SCAN FAIL chain *$(SCAN_BYPASS_CHAIN) .*: scan_out shows length $$shorter inversion $$((shorter % 2))" $$log || \
	  { echo "scan-shift-selftest: chain $(SCAN_BYPASS_CHAIN) not seen one flop shorter"; exit 1; }; \
	[ $$(grep -c '^SCAN PASS chain ' $$log) -eq $$((width - 1)) ] || \
	  { echo "scan-shift-selftest: a chain other than $(SCAN_BYPASS_CHAIN) failed"; exit 1; }
	@$(call scan_simulate,cpr_lane_group,$(SCAN_BAD)/clock/cpr_lane_group.v,$(SCAN_DIR)/cpr_lane_group/chains.txt,$(SCAN_BAD)/clock); \
	log=$(SCAN_BAD)/clock/scan_shift.log; \
	[ $$status -ne 0 ] || { echo "scan-shift-selftest: the mixed chain passed"; exit 1; }; \
	grep -q "^SCAN FAIL chain *$(SCAN_MOVE_CHAIN) " $$log || \
	  { echo "scan-shift-selftest: chain $(SCAN_MOVE_CHAIN) not failed"; exit 1; }; \
	[ $$(grep -c '^SCAN PASS chain ' $$log) -eq $$((width - 1)) ] || \
	  { echo "scan-shift-selftest: a chain other than $(SCAN_MOVE_CHAIN) failed"; exit 1; }
	@echo "scan-shift-selftest: both broken chains failed, every other chain passed"
