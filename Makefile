# ============================================================================
# Makefile
# Synthesis, placement, routing and views of the three levels
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVELS    := cpr_lane_group cpr_loop cpr_top
FLOW      := build/flow
NUM_CORES := 8

# Threads of each level's layout runs. A run repeats exactly only at the same
# thread count, so each level keeps the count that its signed-off layout was
# built with.
LAYOUT_THREADS_cpr_lane_group := 4
LAYOUT_THREADS_cpr_loop       := 6
LAYOUT_THREADS_cpr_top        := 8

export FLOW_HOME ?= /opt/orfs/flow

RTL      := rtl/cpr_pkg.sv $(filter-out rtl/cpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SETTINGS := flow/open.tcl flow/settings/asap7.tcl flow/settings/plan.tcl

# ============================================================================
# Stages
# ============================================================================

ROUTE_STAGES := port_buffers cts global_route detail_route eco final

STAGES_cpr_lane_group := floorplan taps grid pins scan_swap global_place spares scan_stitch detail_place $(ROUTE_STAGES)
STAGES_cpr_loop       := floorplan macros taps grid pins scan_swap global_place spares scan_stitch detail_place $(ROUTE_STAGES)
STAGES_cpr_top        := floorplan macros taps grid pins scan_swap global_place spares scan_stitch detail_place $(ROUTE_STAGES)

BLOCKS   := cpr_lane_group cpr_loop
CORNERS  := ss tt ff

# Inputs beyond the previous stage's database
INPUTS_cpr_lane_group_floorplan := $(FLOW)/cpr_lane_group/synth.v
INPUTS_cpr_loop_floorplan       := $(FLOW)/cpr_loop/synth.v
INPUTS_cpr_loop_pins            := $(FLOW)/cpr_lane_group/outline.tcl
INPUTS_cpr_top_floorplan        := $(FLOW)/cpr_top/synth.v \
                                   $(foreach block,cpr_lane_group cpr_loop,$(FLOW)/$(block)/$(block).lef $(FLOW)/$(block)/$(block)_ss.lib)
INPUTS_cpr_top_scan_swap        := $(foreach block,cpr_lane_group cpr_loop,$(FLOW)/$(block)/$(block)_ss.lib)

# The top's stages from the tree on time both corners of the routed blocks,
# and its GDS takes in theirs.
$(foreach stage,cts global_route detail_route eco final,\
  $(eval INPUTS_cpr_top_$(stage) := $(foreach block,$(BLOCKS),$(FLOW)/$(block)/$(block)_ss.lib $(FLOW)/$(block)/$(block)_ff.lib)))
INPUTS_cpr_top_gds := $(foreach block,$(BLOCKS),$(FLOW)/$(block)/final.gds)

# ============================================================================
# Content stamps
# ============================================================================

# $(call stamp,FILE,INPUTS,WORDS): FILE holds a hash of the inputs' content
# and of the words, and is rewritten only when that changes. A stage depends
# on its stamp, so it is redone only when an input's content changes.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Hand-off views
# ============================================================================

# For each revision (base, eco) and level: the routed database, GDS, LEF,
# Liberty at SS, TT and FF, routed netlist, parasitics at each corner and the
# constraints of both modes, under the level's name. The top's LEF and
# Liberty are its own abstracts for the chip top. The kit has one set of
# extraction rules, so the three corners' SPEF files hold the same
# extraction, as sign-off's do. In the rounding (eco) revision the lane
# group is the base one (frozen), and the top
# keeps the base top's database, netlist and wires; its routed layout is the
# DEF with the revised loop partition, and its timing views are written
# again over the revised loop partition's views.
HANDOFF := build/handoff

handoff_names = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef _ss.lib _tt.lib _ff.lib .v \
                  _ss.spef _tt.spef _ff.spef .func.sdc .shift.sdc $(if $(3),$(3),.odb))

# $(call handoff_rules,REVISION,LEVEL,FOLDER,DATABASE)
define handoff_rules
$(HANDOFF)/$(1)/$(2)/$(2).gds:      $(3)/final.gds ; @mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).v:        $(3)/final.v ; @mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2)_%.spef:   $(3)/final.rcx.spef ; @mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).lef:      $(3)/$(2).lef ; @mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib:    $(3)/$(2)_%.lib ; @mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2).%.sdc:    constraints/$(2).%.sdc ; @mkdir -p $$(@D) && cp $$< $$@
$(HANDOFF)/$(1)/$(2)/$(2)$(4):      $(3)/final$(4) ; @mkdir -p $$(@D) && cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,base,$(level),$(FLOW)/$(level),.odb)))

.PHONY: handoff handoff-base
handoff-base: $(foreach level,$(LEVELS),$(call handoff_names,base,$(level)))

handoff: handoff-base handoff-eco
	cd $(HANDOFF) && find base eco -type f | sort | xargs sha256sum > SHA256SUMS
	cat $(HANDOFF)/SHA256SUMS

include tools/tools.mk
include tools/equiv.mk
include eco/eco.mk

# ============================================================================
# Stream to GDS
# ============================================================================

STREAM_VERSION := $(shell klayout -v 2>/dev/null)

# $(call stream,LEVEL)
define stream
klayout -zz -rd def_file=$(FLOW)/$(1)/final.def -rd sources=$(FLOW)/$(1)/final.sources -rd out=$(FLOW)/$(1)/final.gds \
  -r flow/gds.py 2>&1 | tee $(FLOW)/$(1)/logs/gds.log
endef

# ============================================================================
# Extraction for the routed figures
# ============================================================================

EXTRACT_VERSION := $(shell openroad -version 2>/dev/null | head -1)

# $(call extract,LEVEL): OpenROAD's extraction of the final DEF, as at sign-off
define extract
@mkdir -p $(FLOW)/$(1)/logs
RESULTS_DIR=$(FLOW)/$(1) openroad -no_splash -no_init -threads $(LAYOUT_THREADS_$(1)) -exit flow/extract.tcl \
  2>&1 | tee $(FLOW)/$(1)/logs/extract.log
endef

# ============================================================================
# Rules by level
# ============================================================================

stage_out = $(FLOW)/$(1)/$(if $(filter detail_place,$(2)),place,$(2)).odb

# Files that a stage writes beside its database
stage_extra = $(if $(filter detail_place,$(2)),$(FLOW)/$(1)/place.def) \
              $(if $(filter final,$(2)),$(addprefix $(FLOW)/$(1)/final.,def v spef sources))

# $(call synth_rules,LEVEL)
define synth_rules
synth-$(1): $(FLOW)/$(1)/synth.v

$(FLOW)/$(1)/synth.hash: $(RTL) constraints/$(1).func.sdc $(SYNTH_SCRIPT) $(SETTINGS) flow/settings/$(1).tcl FORCE
	$$(call stamp,$(FLOW)/$(1)/synth.hash,$(RTL) constraints/$(1).func.sdc $(SYNTH_SCRIPT) $(SETTINGS) flow/settings/$(1).tcl,$(SYNTH_VERSION))

$(FLOW)/$(1)/synth.v: $(FLOW)/$(1)/synth.hash
	$$(call synthesize,$(1))
endef

# $(call stage_rules,LEVEL,STAGE,INPUT_DATABASE)
define stage_rules
$(FLOW)/$(1)/$(2).hash: $(3) $(INPUTS_$(1)_$(2)) flow/$(2).tcl $(SETTINGS) flow/settings/$(1).tcl constraints/$(1).func.sdc FORCE
	$$(call stamp,$(FLOW)/$(1)/$(2).hash,$(3) $(INPUTS_$(1)_$(2)) flow/$(2).tcl $(SETTINGS) flow/settings/$(1).tcl constraints/$(1).func.sdc,$(LAYOUT_VERSION))

$(call stage_out,$(1),$(2)) $(call stage_extra,$(1),$(2)) &: $(FLOW)/$(1)/$(2).hash
	$$(call layout,$(1),flow/$(2).tcl,$(3),$(call stage_out,$(1),$(2)),constraints/$(1).func.sdc,$(2))
endef

# $(call gds_rules,LEVEL): the final DEF streamed with the cells' layouts
define gds_rules
$(FLOW)/$(1)/gds.hash: $(FLOW)/$(1)/final.def $(FLOW)/$(1)/final.sources $(INPUTS_$(1)_gds) flow/gds.py FORCE
	$$(call stamp,$(FLOW)/$(1)/gds.hash,$(FLOW)/$(1)/final.def $(FLOW)/$(1)/final.sources $(INPUTS_$(1)_gds) flow/gds.py,$(STREAM_VERSION))

$(FLOW)/$(1)/final.gds: $(FLOW)/$(1)/gds.hash
	$$(call stream,$(1))
endef

# $(call view_rules,LEVEL): the routed level's LEF and one timing view a
# corner, each in a session of its own. The partitions' views build the top;
# the top's own views go to chip integration. The views' constraints drop the port
# drivers, which would count the driver's delay into every arc.
define view_rules
$(FLOW)/$(1)/views.hash: $(FLOW)/$(1)/final.odb $(FLOW)/$(1)/final.spef flow/abstract.tcl $(SETTINGS) flow/settings/$(1).tcl constraints/$(1).func.sdc FORCE
	$$(call stamp,$(FLOW)/$(1)/views.hash,$(FLOW)/$(1)/final.odb $(FLOW)/$(1)/final.spef flow/abstract.tcl $(SETTINGS) flow/settings/$(1).tcl constraints/$(1).func.sdc,$(LAYOUT_VERSION))

$(FLOW)/$(1)/views.sdc: constraints/$(1).func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(FLOW)/$(1)/$(1).lef $(FLOW)/$(1)/$(1)_ss.lib: export VIEW_CORNER := ss
$(FLOW)/$(1)/$(1)_tt.lib: export VIEW_CORNER := tt
$(FLOW)/$(1)/$(1)_ff.lib: export VIEW_CORNER := ff

$(FLOW)/$(1)/$(1).lef $(FLOW)/$(1)/$(1)_ss.lib &: $(FLOW)/$(1)/views.hash $(FLOW)/$(1)/views.sdc
	$$(call layout,$(1),flow/abstract.tcl,$(FLOW)/$(1)/final.odb,,$(FLOW)/$(1)/views.sdc,view_ss)

$(FLOW)/$(1)/$(1)_tt.lib: $(FLOW)/$(1)/views.hash $(FLOW)/$(1)/views.sdc
	$$(call layout,$(1),flow/abstract.tcl,$(FLOW)/$(1)/final.odb,,$(FLOW)/$(1)/views.sdc,view_tt)

$(FLOW)/$(1)/$(1)_ff.lib: $(FLOW)/$(1)/views.hash $(FLOW)/$(1)/views.sdc
	$$(call layout,$(1),flow/abstract.tcl,$(FLOW)/$(1)/final.odb,,$(FLOW)/$(1)/views.sdc,view_ff)
endef

# $(call extract_rules,LEVEL)
define extract_rules
$(FLOW)/$(1)/rcx.hash: $(FLOW)/$(1)/final.def $(FLOW)/$(1)/final.sources flow/extract.tcl flow/settings/asap7.tcl FORCE
	$$(call stamp,$(FLOW)/$(1)/rcx.hash,$(FLOW)/$(1)/final.def $(FLOW)/$(1)/final.sources flow/extract.tcl flow/settings/asap7.tcl,$(EXTRACT_VERSION))

$(FLOW)/$(1)/final.rcx.spef: $(FLOW)/$(1)/rcx.hash
	$$(call extract,$(1))
endef

# $(call timing_rules,LEVEL,CORNER): the routed figures, worst paths and
# electrical limits of one corner, each corner in a session of its own. The
# top reads the partitions' views of the same corner.
corner_figures = $(addprefix $(FLOW)/$(1)/reports/final_$(2).,figures electrical.rpt parasitics.rpt)
timing_inputs  = $(FLOW)/$(1)/final.odb $(FLOW)/$(1)/final.rcx.spef flow/timing.tcl $(SETTINGS) flow/settings/$(1).tcl \
                 constraints/$(1).func.sdc $(if $(filter cpr_top,$(1)),$(foreach block,$(BLOCKS),$(FLOW)/$(block)/$(block)_$(2).lib))

define timing_rules
$(FLOW)/$(1)/timing_$(2).hash: $(call timing_inputs,$(1),$(2)) FORCE
	$$(call stamp,$(FLOW)/$(1)/timing_$(2).hash,$(call timing_inputs,$(1),$(2)),$(LAYOUT_VERSION) $(2))

$(call corner_figures,$(1),$(2)): export TIMING_CORNER := $(2)

$(call corner_figures,$(1),$(2)) &: $(FLOW)/$(1)/timing_$(2).hash
	$$(call layout,$(1),flow/timing.tcl,$(FLOW)/$(1)/final.odb,,constraints/$(1).func.sdc,timing_$(2))
endef

previous_stage = $(if $(filter 1,$(2)),,$(call stage_out,$(1),$(word $(shell expr $(2) - 1),$(STAGES_$(1)))))
level_stages   = $(foreach index,$(shell seq 1 $(words $(STAGES_$(1)))),$(eval $(call stage_rules,$(1),$(word $(index),$(STAGES_$(1))),$(call previous_stage,$(1),$(index)))))

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(call level_stages,$(level)))
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call extract_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call timing_rules,$(level),$(corner)))))

$(FLOW)/cpr_lane_group/outline.tcl: $(FLOW)/cpr_lane_group/floorplan.odb ;

# ============================================================================
# Targets
# ============================================================================

.PHONY: synth place route check-floorplan check-floorplan-selftest
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix route-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

# The top is placed with the routed partitions' views.
place-cpr_lane_group: $(FLOW)/cpr_lane_group/place.def
place-cpr_loop:       $(FLOW)/cpr_loop/place.def
place-cpr_top:        $(FLOW)/cpr_top/place.def

place: place-cpr_lane_group place-cpr_loop place-cpr_top

level_views = $(FLOW)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(FLOW)/$(1)/$(1)_$(corner).lib)

level_figures = $(foreach corner,$(CORNERS),$(call corner_figures,$(1),$(corner)))

route-cpr_lane_group: $(FLOW)/cpr_lane_group/final.def $(FLOW)/cpr_lane_group/final.gds $(call level_views,cpr_lane_group) $(call level_figures,cpr_lane_group)
route-cpr_loop:       $(FLOW)/cpr_loop/final.def $(FLOW)/cpr_loop/final.gds $(call level_views,cpr_loop) $(call level_figures,cpr_loop)
route-cpr_top:        $(FLOW)/cpr_top/final.def $(FLOW)/cpr_top/final.gds $(call level_figures,cpr_top)

route: route-cpr_lane_group route-cpr_loop route-cpr_top

# The placed levels against the floorplan and scan plan
check-floorplan: $(foreach level,$(LEVELS),$(FLOW)/$(level)/place.def)
	for level in $(LEVELS); do \
	  python3 scripts/check_floorplan.py $$level $(FLOW)/$$level/place.def --pending signoff/pending || status=1; \
	done; exit $${status:-0}

# The check must fail on a placement that breaks the plan, on each of the
# checks that the case lists. A listed line may carry the start of the
# check's detail after the padded name. Each case is level:folder, and a
# folder's used.txt lists the spares that its change uses.
BAD_FLOORPLAN       := tests/cases/floorplan_bad
BAD_FLOORPLAN_CASES := cpr_loop:. cpr_top:cpr_top cpr_top:cpr_top_unparsed cpr_lane_group:cpr_lane_group_spares \
                       cpr_loop:cpr_loop_spare_use

check-floorplan-selftest:
	@mkdir -p $(FLOW)
	for case in $(BAD_FLOORPLAN_CASES); do \
	  level=$${case%%:*}; folder=$(BAD_FLOORPLAN)/$${case#*:}; \
	  pending=; [ -f $$folder/pending ] && pending="--pending $$folder/pending"; \
	  used=; [ -f $$folder/used.txt ] && used="--used $$folder/used.txt"; \
	  if python3 scripts/check_floorplan.py $$level $$folder/place.def $$pending $$used > $(FLOW)/floorplan_bad.txt; then \
	    cat $(FLOW)/floorplan_bad.txt; echo "check_floorplan passed a bad placement in $$folder"; exit 1; \
	  fi; \
	  cat $(FLOW)/floorplan_bad.txt; \
	  while read -r check; do \
	    grep -q "^FAIL  $$check " $(FLOW)/floorplan_bad.txt || { echo "check '$$check' did not fail in $$folder"; exit 1; }; \
	  done < $$folder/expected.txt; \
	done
	echo "check_floorplan failed every bad placement on every listed check"

-include tests/tests.mk
