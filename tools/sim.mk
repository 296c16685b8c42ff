# ============================================================================
# sim.mk
# Simulator commands for the four-state reset check
# ============================================================================

SIM_KIT_SEQ    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_THREADS    := 2

# FOURSTATE_RTL points the run at another copy of the RTL folder
FOURSTATE_RTL  ?= rtl
FOURSTATE_OUT  ?= build/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_TB   := tb/cpr_fourstate_tb.sv

.PHONY: fourstate

# The file list is the bench's, with the RTL folder replaced and the
# four-state testbench in place of the top-level one. Only a run that exits
# 0 and prints the PASS line passes.
fourstate:
	@mkdir -p $(FOURSTATE_OUT)
	@rm -f $(FOURSTATE_OUT)/files.f $(FOURSTATE_OUT)/fourstate.log $(FOURSTATE_OUT)/status.txt
	sed -e '\|^tb/cpr_tb\.sv$$|d' -e 's|^rtl/|$(FOURSTATE_RTL)/|' tb/files.f > $(FOURSTATE_OUT)/files.f
	echo $(FOURSTATE_TB) >> $(FOURSTATE_OUT)/files.f
	@for file in $$(cat $(FOURSTATE_OUT)/files.f) $(SIM_KIT_SEQ); do \
	  [ -f $$file ] || { echo "fourstate: missing $$file"; exit 1; }; \
	done
	status=0; \
	poppy sim -f $(FOURSTATE_OUT)/files.f -v $(SIM_KIT_SEQ) --top cpr_fourstate_tb \
	  --seed $(FOURSTATE_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	  --cache $(FOURSTATE_OUT)/cache --status $(FOURSTATE_OUT)/status.txt --status-ended \
	  > $(FOURSTATE_OUT)/fourstate.log 2>&1 || status=$$?; \
	cat $(FOURSTATE_OUT)/fourstate.log; \
	if [ $$status -ne 0 ]; then echo "fourstate: simulator exit status $$status"; exit 1; fi; \
	grep -qx 'FOURSTATE PASS' $(FOURSTATE_OUT)/fourstate.log || { echo "fourstate: no PASS line"; exit 1; }
