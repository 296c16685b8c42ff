# ============================================================================
# tools.mk
# Tool commands for synthesis and layout
# ============================================================================

# Synthesis and the router each run alone under one lock, so two runs of
# NUM_CORES threads never overlap, whatever make's job count.
TOOL_LOCK := flock $(FLOW)/.tool.lock

# Words that enter each stamp, so a new tool version redoes the stage
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,LEVEL)
define synthesize
@mkdir -p $(FLOW)/$(1)
TMPDIR=/tmp $(TOOL_LOCK) gatesyn $(SYNTH_SCRIPT) $(1) $(FLOW)/$(1) constraints/$(1).func.sdc $(NUM_CORES) $(RTL) \
  2>&1 | tee $(FLOW)/$(1)/synth.log
@awk 'NF == 3 && $$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
  END { printf "cells %d, SLVT %d (%.1f%%)\n", cells, slvt, 100 * slvt / cells }' \
  $(FLOW)/$(1)/synth.log | tee $(FLOW)/$(1)/synth.summary
endef

# ============================================================================
# Layout
# ============================================================================

# Repair on a routed database moves no cell that it does not change, and
# places nothing again, so only the changed cells' nets are routed anew.
ROUTED_REPAIR_OPTIONS := -skip_cell_moves -skip_placing_again

# $(call layout,LEVEL,SCRIPT,INPUT,OUTPUT,SDC,LOG)
define layout
@mkdir -p $(FLOW)/$(1)/logs
DESIGN_NAME=$(1) RESULTS_DIR=$(FLOW)/$(1) NUM_CORES=$(LAYOUT_THREADS_$(1)) SDC_FILE=$(5) \
  ROUTED_REPAIR_OPTIONS="$(ROUTED_REPAIR_OPTIONS)" \
  $(if $(3),STAGE_IN=$(3)) STAGE_OUT=$(4) \
  $(TOOL_LOCK) laypnr -threads $(LAYOUT_THREADS_$(1)) -no_init -exit $(2) 2>&1 | tee $(FLOW)/$(1)/logs/$(6).log
endef
