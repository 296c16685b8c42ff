# ============================================================================
# tests.mk
# Model, cases, bench and sign-off targets
# ============================================================================

LEVELS_SIGNOFF := cpr_lane_group cpr_loop cpr_top
PYTHON         ?= python3

.PHONY: test model-check check-cases signoff-bench signoff-early ci

# ============================================================================
# Model
# ============================================================================

# The algorithm checks pass only when the script runs to its closing line,
# "N checks run, M failed", with N and M as its PASS and FAIL lines count, and
# exits 0 with no failure or 3 with any; any other status is a crash. Every
# FAIL line must stand in the pending file under its key (algorithm_ and the
# check's name in lower case, words joined by _), and every algorithm_ row
# there must fail. The self-test runs this same
# recipe on its bad case through MODEL_SCRIPTS and MODEL_PENDING.
MODEL_SCRIPTS ?= model
MODEL_PENDING ?= signoff/pending
MODEL_OUT     ?= build/model/check_algorithm.txt

model-check:
	@mkdir -p $(dir $(MODEL_OUT))
	@status=0; (cd $(MODEL_SCRIPTS) && $(PYTHON) check_algorithm.py) > $(MODEL_OUT) || status=$$?; \
	cat $(MODEL_OUT); \
	ran=$$(grep -c '^\(PASS\|FAIL\) ' $(MODEL_OUT) || true); \
	failed=$$(grep -c '^FAIL ' $(MODEL_OUT) || true); \
	result=0; \
	case $$status in \
	  0) [ $$failed = 0 ] || { echo "exit status 0 with $$failed failed checks"; result=1; } ;; \
	  3) [ $$failed != 0 ] || { echo "exit status 3 with no failed check"; result=1; } ;; \
	  *) echo "check_algorithm.py stopped with exit status $$status"; result=1 ;; \
	esac; \
	[ "$$(tail -n 1 $(MODEL_OUT))" = "$$ran checks run, $$failed failed" ] || \
	  { echo "no closing line for $$ran checks run, $$failed failed"; result=1; }; \
	[ $$ran != 0 ] || { echo "no check ran"; result=1; }; \
	: > $(MODEL_OUT).keys; \
	while read -r name; do \
	  key=algorithm_$$(echo "$$name" | sed 's/:.*//; s/[^A-Za-z0-9]\+/_/g; s/_$$//' | tr A-Z a-z); \
	  echo "$$key" >> $(MODEL_OUT).keys; \
	  if grep -q "^$$key[[:space:]]" $(MODEL_PENDING); then echo "listed miss: $$key"; \
	  else echo "unlisted failure: $$key"; result=1; fi; \
	done < <(sed -n 's/^FAIL //p' $(MODEL_OUT)); \
	while read -r key; do \
	  grep -qx "$$key" $(MODEL_OUT).keys || { echo "listed but not failing: $$key"; result=1; }; \
	done < <(grep -o '^algorithm_[A-Za-z0-9_]*' $(MODEL_PENDING) || true); \
	exit $$result

# The recipe must fail a script that prints a PASS and a listed FAIL line and
# then raises.
BAD_MODEL := tests/cases/model_check_bad

.PHONY: model-check-selftest
model-check-selftest:
	@mkdir -p $(dir $(MODEL_OUT))
	if $(MAKE) --no-print-directory model-check MODEL_SCRIPTS=$(BAD_MODEL) MODEL_PENDING=$(BAD_MODEL)/pending \
	    MODEL_OUT=$(dir $(MODEL_OUT))model_check_bad.txt > $(dir $(MODEL_OUT))model_check_bad.log 2>&1; then \
	  cat $(dir $(MODEL_OUT))model_check_bad.log; echo "model-check passed a script that stopped"; exit 1; \
	fi
	cat $(dir $(MODEL_OUT))model_check_bad.log
	while read -r line; do \
	  grep -qF "$$line" $(dir $(MODEL_OUT))model_check_bad.log || { echo "'$$line' not reported"; exit 1; }; \
	done < $(BAD_MODEL)/expected.txt
	echo "model-check failed the stopped script on every listed line"

# The committed cases are exactly what the generator writes.
check-cases:
	rm -rf build/cases && mkdir -p build
	$(PYTHON) model/gen_cases.py --root build/cases > build/cases.log
	diff -r -q -x floorplan_bad -x route_bad -x flat_bad -x power_bad -x clip_window_bad -x skew_bad -x model_check_bad tests/cases build/cases

# ============================================================================
# Sign-off command
# ============================================================================

# The three levels run side by side, three threads each. Coverage joins from
# RTL freeze on.
signoff-bench:
	mkdir -p build/signoff
	for level in $(LEVELS_SIGNOFF); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 3 \
	    --out build/signoff/$$level.bench > build/signoff/$$level.bench.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(foreach level,$(LEVELS_SIGNOFF),build/signoff/$(level).bench.log); exit $$status

# The top's early run reads the partitions' placed outlines; their timing
# views exist only once they are routed.
signoff-early: place
	mkdir -p build/signoff
	for level in cpr_lane_group cpr_loop; do \
	  signoff run signoff/$$level.toml --early $(FLOW)/$$level/place.def \
	    --out build/signoff/$$level.early > build/signoff/$$level.early.log 2>&1 & \
	done; \
	signoff run signoff/cpr_top.toml -D views=placed --early $(FLOW)/cpr_top/place.def \
	  --out build/signoff/cpr_top.early > build/signoff/cpr_top.early.log 2>&1 & \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat build/signoff/*.early.log; exit $$status

# ============================================================================
# Full sign-off
# ============================================================================

# Every level from a clean checkout to GDS and its views, then the sign-off
# command on each level. The whole runs that do not read each other run side
# by side, SIGNOFF_PARALLEL at a time: the partitions of both revisions
# first, then the two tops, since a top's check of levels reads its
# partitions' reports. The project's own checks then run one at a time on
# the same layouts. The verdict of each level is its report's last line;
# FAIL stops the target, OPEN lets it go on to the other checks. After a
# layout change, SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_JOBS     := 4
SIGNOFF_PARALLEL := 4
SIGNOFF_RECORD   ?=

.PHONY: signoff $(addprefix signoff-,$(LEVELS_SIGNOFF))

$(addprefix signoff-,$(LEVELS_SIGNOFF)): signoff-%: route handoff-base
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/$*.log 2>&1 || { cat build/signoff/$*.log; exit 1; }
	cat build/signoff/$*.log

signoff-cpr_top: signoff-cpr_loop signoff-cpr_lane_group

# IR drop summed over the levels, and SRAM power (DR-9), from the whole runs
.PHONY: power-check power-check-selftest
power-check:
	python3 scripts/check_power.py signoff/pending build/signoff/cpr_top build/signoff/cpr_lane_group build/signoff/cpr_loop

BAD_POWER := tests/cases/power_bad

power-check-selftest:
	@mkdir -p build/signoff
	if python3 scripts/check_power.py $(BAD_POWER)/pending $(addprefix $(BAD_POWER)/,top lane_group loop) > build/signoff/power_bad.txt; then \
	  cat build/signoff/power_bad.txt; echo "check_power passed bad runs"; exit 1; \
	fi
	cat build/signoff/power_bad.txt
	while read -r line; do \
	  grep -q "^$$line" build/signoff/power_bad.txt || { echo "'$$line' not reported"; exit 1; }; \
	done < $(BAD_POWER)/expected.txt
	echo "check_power failed the bad runs on every listed line"

SIGNOFF_CHECKS := flat-timing skew-check power-check route-check check-floorplan scan-shift fourstate equiv handoff

.PHONY: signoff-runs
signoff-runs: signoff-cpr_top

signoff:
	$(MAKE) -j$(SIGNOFF_PARALLEL) signoff-runs
	$(MAKE) -j1 $(SIGNOFF_CHECKS)
	tail -n 1 $(foreach level,$(LEVELS_SIGNOFF),build/signoff/$(level).log build/signoff/$(level)_eco.log)

# The summaries of the whole runs and the flat timing table, as committed in
# runs/reports/ with the run record.
.PHONY: excerpts
excerpts:
	mkdir -p runs/reports
	for level in $(LEVELS_SIGNOFF) $(addsuffix _eco,$(LEVELS_SIGNOFF)); do \
	  [ -f build/signoff/$$level.log ] || continue; \
	  { echo "Summary of the sign-off command's whole run of $$level (signoff run signoff/$$level.toml, as make signoff runs it), copied by make excerpts."; \
	    echo; grep -v '^\(real\|user\|sys\)[[:space:]]' build/signoff/$$level.log | grep -v '^$$'; } > runs/reports/$${level}_signoff.txt; \
	done
	{ echo "Flat timing across the hierarchy (make flat-timing), copied by make excerpts."; \
	  echo "Worst slack in ps for each group of paths."; echo; cat build/flat/check.txt; } > runs/reports/flat_timing.txt
	{ echo "Skew across the levels (make skew-check), copied by make excerpts."; echo; \
	  cat build/flat/skew_check.txt; } > runs/reports/flat_skew.txt

# ============================================================================
# Everything that runs on each landing
# ============================================================================

# Every routed level's slack, rule markers, antennas and electrical limits;
# a miss fails unless signoff/pending lists it.
.PHONY: route-check
route-check: route
	status=0; for level in $(LEVELS); do \
	  python3 scripts/check_route.py $$level $(FLOW)/$$level signoff/pending || status=1; \
	done; exit $$status

# The check must fail on a bad routed level, on each line that the case lists.
BAD_ROUTE := tests/cases/route_bad

.PHONY: check-route-selftest
check-route-selftest:
	@mkdir -p build/flow
	if python3 scripts/check_route.py cpr_loop $(BAD_ROUTE) $(BAD_ROUTE)/pending > build/flow/route_bad.txt; then \
	  cat build/flow/route_bad.txt; echo "check_route passed a bad routed level"; exit 1; \
	fi
	cat build/flow/route_bad.txt
	while read -r line; do \
	  grep -q "^$$line" build/flow/route_bad.txt || { echo "'$$line' not reported"; exit 1; }; \
	done < $(BAD_ROUTE)/expected.txt
	echo "check_route failed the bad routed level on every listed line"

test: check-cases model-check-selftest model-check fourstate signoff-bench check-floorplan-selftest check-route-selftest flat-timing-selftest skew-check-selftest power-check-selftest place check-floorplan route-check equiv-selftest equiv scan-shift-selftest scan-shift signoff-early

ci: test

# ============================================================================
# Bench in Verilator, for work between sign-off runs
# ============================================================================

BENCH_RUNS  := $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('designs/cpr_top.json'))['bench']['plusargs']))")
KIT_SEQ     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_BUILD := build/bench

.PHONY: bench
bench:
	rm -rf $(BENCH_BUILD) && mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cpr_tb \
	  -Mdir $(BENCH_BUILD)/obj -f tb/files.f -v $(KIT_SEQ) > $(BENCH_BUILD)/build.log 2>&1
	status=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_BUILD)/obj/Vcpr_tb $$(echo $$run | tr , ' ') +period_ns=0.714 > $(BENCH_BUILD)/$$run.log 2>&1 || true; \
	  last=$$(grep -v "^- " $(BENCH_BUILD)/$$run.log | tail -1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# The clip window phase must fail on RTL whose ring nodes repeat each request.
BAD_CLIP       := tests/cases/clip_window_bad
BAD_CLIP_BUILD ?= build/clip_window_bad

.PHONY: clip-window-selftest
test: clip-window-selftest

clip-window-selftest:
	rm -rf $(BAD_CLIP_BUILD) && mkdir -p $(BAD_CLIP_BUILD)
	cp -r rtl $(BAD_CLIP_BUILD)/rtl
	patch -p1 --forward --fuzz=0 -d $(BAD_CLIP_BUILD) < $(BAD_CLIP)/ring_node.patch
	sed 's|^rtl/|$(BAD_CLIP_BUILD)/rtl/|' tb/files.f > $(BAD_CLIP_BUILD)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cpr_tb \
	  -Mdir $(BAD_CLIP_BUILD)/obj -f $(BAD_CLIP_BUILD)/files.f -v $(KIT_SEQ) > $(BAD_CLIP_BUILD)/build.log 2>&1
	if $(BAD_CLIP_BUILD)/obj/Vcpr_tb +case=ring_traffic +period_ns=0.714 > $(BAD_CLIP_BUILD)/run.log 2>&1; then \
	  grep -v '^- ' $(BAD_CLIP_BUILD)/run.log | tail -1; echo "the bench passed RTL that repeats ring requests"; exit 1; \
	fi
	grep '^ERROR \[clip window\]\|^BENCH' $(BAD_CLIP_BUILD)/run.log
	while read -r line; do \
	  grep -qF "$$line" $(BAD_CLIP_BUILD)/run.log || { echo "'$$line' not reported"; exit 1; }; \
	done < $(BAD_CLIP)/expected.txt
	echo "the clip window phase failed the repeating ring nodes on every listed line"

include tools/sim.mk

# ============================================================================
# Layout picture for the README
# ============================================================================

# The top's picture opens the README; the partitions' show the loop band's
# SRAMs and routes beside it.
.PHONY: picture
picture: $(foreach level,$(LEVELS),$(FLOW)/$(level)/final.def)
	for level in $(LEVELS); do \
	  QT_QPA_PLATFORM=offscreen LEVEL=$$level DEF=$(FLOW)/$$level/final.def PICTURE=$(CURDIR)/doc/images/$${level}_routed.png \
	    openroad -no_init -exit scripts/layout_picture.tcl > build/picture_$$level.log 2>&1; \
	  convert doc/images/$${level}_routed.png -resize '700x>' -colors 64 doc/images/$${level}_routed.png; \
	done

include tools/scan.mk
include tools/flat.mk
