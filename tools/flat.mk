# ============================================================================
# flat.mk
# Flat timing of the routed hierarchy
# ============================================================================

FLAT_MAKEFILE := $(lastword $(MAKEFILE_LIST))

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

FLAT_DIR     ?= build/flat
FLAT_PENDING ?= signoff/pending
FLAT_SCRIPT  := scripts/flat_timing.tcl
FLAT_CHECK   := scripts/check_flat_timing.py
FLAT_THREADS := 4

SKEW_SCRIPT := scripts/flat_skew.tcl
SKEW_CHECK  := scripts/check_skew.py

# Liberty views that the top's layout was built against, one folder a level
FLAT_VIEWS ?= build/flow

# Sign-off output folders of the three levels, from their whole runs
FLAT_RUN_cpr_top        ?= build/signoff/cpr_top
FLAT_RUN_cpr_lane_group ?= build/signoff/cpr_lane_group
FLAT_RUN_cpr_loop       ?= build/signoff/cpr_loop

.PHONY: flat-timing flat-timing-selftest skew-check skew-check-selftest

# ============================================================================
# Sessions
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which the sign-off timer does not, so each session turns that
# off and reads the same cell delays as sign-off.
FLAT_SESSION := $(FLAT_DIR)/session.tcl

# $(call flat_session,MODE,CORNER): one session in the background, which
# prints its exit status and run time when it ends
define flat_session
( start=$$(date +%s); status=0; \
  FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_RUN_CPR_TOP=$(FLAT_RUN_cpr_top) FLAT_RUN_CPR_LANE_GROUP=$(FLAT_RUN_cpr_lane_group) \
  FLAT_RUN_CPR_LOOP=$(FLAT_RUN_cpr_loop) FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
  FLAT_SKEW_REPORT=$(FLAT_DIR)/skew_$(1)_$(2).txt \
  laypnr -threads $(FLAT_THREADS) -no_init -exit $(FLAT_SESSION) > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
  echo "$(1)_$(2): exit status $$status, $$(( $$(date +%s) - start )) s"; exit $$status ) &
endef

# The two modes of a corner run side by side, so no more than twice
# FLAT_THREADS threads run at once. The reports are read even when a
# session fails, and the check then fails on what is missing.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.rpt $(FLAT_DIR)/skew_*.txt
	@printf 'set_joint_inputs 0\nsource %s\nsource %s\n' $(FLAT_SCRIPT) $(SKEW_SCRIPT) > $(FLAT_SESSION)
	@status=0; \
	for corner in ss ff; do \
	  $(call flat_session,func,$$corner) \
	  $(call flat_session,shift,$$corner) \
	  for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	python3 $(FLAT_CHECK) $(FLAT_DIR) $(FLAT_PENDING) > $(FLAT_DIR)/check.txt || status=1; \
	cat $(FLAT_DIR)/check.txt; \
	exit $$status

# ============================================================================
# Check on bad inputs
# ============================================================================

# Hand-written reports, each with its own fault: the check must fail on each
# line that the case lists. Then every session of a run whose loop partition
# lacks its parasitics must stop with that file named, and the target fail.
FLAT_BAD      := tests/cases/flat_bad
FLAT_SELFTEST := $(FLAT_DIR)/selftest
FLAT_STANDIN  := $(FLAT_SELFTEST)/runs

flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST) && mkdir -p $(FLAT_SELFTEST)
	@if python3 $(FLAT_CHECK) $(FLAT_BAD) $(FLAT_BAD)/pending > $(FLAT_SELFTEST)/bad_reports.txt; then \
	  cat $(FLAT_SELFTEST)/bad_reports.txt; echo "check_flat_timing passed the bad reports"; exit 1; \
	fi
	@cat $(FLAT_SELFTEST)/bad_reports.txt
	@while read -r line; do \
	  grep -qF -- "$$line" $(FLAT_SELFTEST)/bad_reports.txt || { echo "'$$line' not reported"; exit 1; }; \
	done < $(FLAT_BAD)/expected.txt
	@echo "check_flat_timing failed the bad reports on every listed line"
	@for level in cpr_top cpr_lane_group cpr_loop; do \
	  mkdir -p $(FLAT_STANDIN)/$$level/layout $(FLAT_STANDIN)/$$level/parasitics; \
	  touch $(FLAT_STANDIN)/$$level/layout/final.v; \
	  [ $$level = cpr_loop ] || touch $(FLAT_STANDIN)/$$level/parasitics/{SS,FF}.spef; \
	done
	@if $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing FLAT_DIR=$(FLAT_SELFTEST)/missing_spef \
	  $(foreach level,cpr_top cpr_lane_group cpr_loop,FLAT_RUN_$(level)=$(FLAT_STANDIN)/$(level)) \
	  > $(FLAT_SELFTEST)/missing_spef.txt 2>&1; then \
	  cat $(FLAT_SELFTEST)/missing_spef.txt; echo "flat-timing passed without the loop's parasitics"; exit 1; \
	fi
	@cat $(FLAT_SELFTEST)/missing_spef.txt
	@for session in func_ss shift_ss func_ff shift_ff; do \
	  corner=$${session#*_}; \
	  spef=$(FLAT_STANDIN)/cpr_loop/parasitics/$${corner^^}.spef; \
	  grep -q "^$$session: exit status [1-9]" $(FLAT_SELFTEST)/missing_spef.txt || \
	    { echo "$$session did not exit with an error"; exit 1; }; \
	  grep -qF "missing input $$spef" $(FLAT_SELFTEST)/missing_spef/$$session.log || \
	    { echo "$$session did not name the missing parasitics"; exit 1; }; \
	done
	@echo "flat-timing failed on the missing parasitics in every session"

# ============================================================================
# Skew across the levels
# ============================================================================

# Reads the skew reports of the last flat-timing run in FLAT_DIR, which
# must be newer than every layout file they name.
skew-check:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	python3 $(SKEW_CHECK) $(FLAT_DIR) $(FLAT_VIEWS) $(FLAT_PENDING) > $(FLAT_DIR)/skew_check.txt || status=1; \
	cat $(FLAT_DIR)/skew_check.txt; \
	exit $$status

# Reports edited by hand, each with its own faults, and small views: the
# check must fail on each line that the case lists. The case is copied and
# its reports touched, so that only the input that the case leaves out is
# missing.
SKEW_BAD      := tests/cases/skew_bad
SKEW_SELFTEST := $(FLAT_DIR)/skew_selftest

skew-check-selftest:
	@rm -rf $(SKEW_SELFTEST) && mkdir -p $(FLAT_DIR)
	@cp -r $(SKEW_BAD) $(SKEW_SELFTEST) && touch $(SKEW_SELFTEST)/skew_*.txt
	@if python3 $(SKEW_CHECK) $(SKEW_SELFTEST) $(SKEW_SELFTEST)/views $(SKEW_SELFTEST)/pending \
	  > $(SKEW_SELFTEST)/check.txt; then \
	  cat $(SKEW_SELFTEST)/check.txt; echo "check_skew passed the bad reports"; exit 1; \
	fi
	@cat $(SKEW_SELFTEST)/check.txt
	@while read -r line; do \
	  grep -qF -- "$$line" $(SKEW_SELFTEST)/check.txt || { echo "'$$line' not reported"; exit 1; }; \
	done < $(SKEW_BAD)/expected.txt
	@echo "check_skew failed the bad reports on every listed line"
