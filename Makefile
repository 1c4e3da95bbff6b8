# ============================================================================
# Makefile : implementation flow of one hardened level
# ============================================================================

LEVEL   ?= vai_partition
BUILD   := build/$(LEVEL)
STAMPS  := build/make/$(LEVEL)
LOGS    := $(BUILD)/logs

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export LEVEL
export TMPDIR  := /tmp
export PYTHON_EXE ?= python3

OPENROAD := openroad -no_init -exit

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

COMMON := flow/setup.tcl flow/checks.tcl flow/reports.tcl flow/$(LEVEL)/settings.tcl
SDC    := $(wildcard constraints/$(LEVEL)_*.sdc)
BLOCKS_vai_top := vai_partition
# The partition views and GDS that the top reads in every timing and
# streaming stage
BLOCKS := $(foreach block,$(BLOCKS_$(LEVEL)),$(wildcard build/$(block)/views/* build/$(block)/budget/*))
BLOCK_GDS := $(foreach block,$(BLOCKS_$(LEVEL)),$(wildcard build/$(block)/final.gds))
hook    = $(wildcard flow/$(LEVEL)/$(1).tcl)

LEVEL_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
SYNTH_IN     := flow/setup.tcl flow/$(LEVEL)/settings.tcl flow/synth.tcl flow/abc_speed.script \
                designs/$(LEVEL).json $(call hook,synth_post) $(LEVEL_RTL)
FLOORPLAN_IN := $(COMMON) flow/floorplan.tcl flow/scan.tcl $(call hook,floorplan) $(SDC) $(BLOCKS) $(BUILD)/synth.v
PDN_IN       := $(COMMON) flow/pdn.tcl $(call hook,pdn) $(BUILD)/floorplan.odb
GLOBAL_IN    := $(COMMON) flow/global_place.tcl $(SDC) $(BLOCKS) $(BUILD)/pdn.odb
# A level's own place.tcl, where there is one, replaces both placement
# stages and starts from the power grid
PLACE_SCRIPT := $(or $(call hook,place),flow/place.tcl)
PLACE_FROM   := $(if $(call hook,place),pdn,global_place)

PLACE_IN     := $(COMMON) $(PLACE_SCRIPT) flow/layout_image.py $(SDC) $(BLOCKS) $(BUILD)/$(PLACE_FROM).odb
STITCH_IN    := $(COMMON) flow/stitch.tcl $(BUILD)/place.odb
CTS_IN       := $(COMMON) flow/cts.tcl $(call hook,cts) $(SDC) $(BLOCKS) $(BUILD)/stitch.odb
ROUTE_IN     := $(COMMON) flow/route.tcl $(call hook,route_settings) $(SDC) $(BLOCKS) $(BUILD)/cts.odb
FINISH_IN    := $(COMMON) flow/finish.tcl $(wildcard flow/gds/*) $(BLOCKS) $(BLOCK_GDS) $(BUILD)/eco.odb
VIEWS_IN     := $(COMMON) flow/views.tcl scripts/view_transition.py scripts/view_derate.py $(call hook,views_settings) $(SDC) $(BLOCKS) \
                $(BUILD)/final.odb
# A block's port slack under its own constraint set, and the views that
# hold the level above to it (scripts/budget_views.py), written on the
# budget base that the views stage leaves (flow/views.tcl)
BUDGET_IN    := flow/setup.tcl scripts/flat_timing.tcl scripts/budget_views.py $(SDC) $(BUILD)/final.v \
                $(BUILD)/$(LEVEL)_ss.spef $(BUILD)/$(LEVEL)_ff.spef \
                $(foreach file,SS.lib FF.lib TT.lib SS.clock FF.clock TT.clock,$(BUILD)/budget_base/$(LEVEL)_$(file)) \
                $(BUILD)/budget_base/$(LEVEL).lef
ECO_IN       := $(COMMON) flow/eco.tcl $(call hook,eco_settings) $(call hook,eco) $(SDC) $(BLOCKS) $(BUILD)/route.odb

# A stage reruns when the hash of its inputs changes, never on dates alone:
# the hash file is rewritten only when its content differs
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); yosys -V; openroad -version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: all synth floorplan pdn global_place place stitch cts route finish views eco budget ci ci-flow \
        signoff handoff levels clean FORCE

all: views

synth:        $(STAMPS)/synth.done
floorplan:    $(STAMPS)/floorplan.done
pdn:          $(STAMPS)/pdn.done
global_place: $(STAMPS)/global_place.done
place:        $(STAMPS)/place.done
stitch:       $(STAMPS)/stitch.done
cts:          $(STAMPS)/cts.done
route:        $(STAMPS)/route.done
finish:       $(STAMPS)/finish.done
views:        $(STAMPS)/views.done
eco:          $(STAMPS)/eco.done
budget:       $(STAMPS)/budget.done

$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,$(SYNTH_IN))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.done FORCE
	$(call hash_inputs,$(FLOORPLAN_IN))

$(STAMPS)/pdn.hash: $(STAMPS)/floorplan.done FORCE
	$(call hash_inputs,$(PDN_IN))

$(STAMPS)/global_place.hash: $(STAMPS)/pdn.done FORCE
	$(call hash_inputs,$(GLOBAL_IN))

$(STAMPS)/place.hash: $(STAMPS)/$(PLACE_FROM).done FORCE
	$(call hash_inputs,$(PLACE_IN))

$(STAMPS)/stitch.hash: $(STAMPS)/place.done FORCE
	$(call hash_inputs,$(STITCH_IN))

$(STAMPS)/cts.hash: $(STAMPS)/stitch.done FORCE
	$(call hash_inputs,$(CTS_IN))

$(STAMPS)/route.hash: $(STAMPS)/cts.done FORCE
	$(call hash_inputs,$(ROUTE_IN))

$(STAMPS)/finish.hash: $(STAMPS)/eco.done FORCE
	$(call hash_inputs,$(FINISH_IN))

$(STAMPS)/views.hash: $(STAMPS)/finish.done FORCE
	$(call hash_inputs,$(VIEWS_IN))

$(STAMPS)/budget.hash: $(STAMPS)/views.done FORCE
	$(call hash_inputs,$(BUDGET_IN))

# The last violations are repaired on the routed database
$(STAMPS)/eco.hash: $(STAMPS)/route.done FORCE
	$(call hash_inputs,$(ECO_IN))

# Yosys runs synthesis, OpenROAD every later stage
TOOL_synth   := yosys -c
SCRIPT_place := $(PLACE_SCRIPT)
# A level's own cts.tcl runs the common stage and then its own steps
SCRIPT_cts   := $(or $(call hook,cts),flow/cts.tcl)
SCRIPT_eco   := $(or $(call hook,eco),flow/eco.tcl)

$(STAMPS)/%.done: $(STAMPS)/%.hash
	@mkdir -p $(LOGS) $(BUILD)/reports
	FLOW_STAGE=$* /usr/bin/time -f '$* %e s' $(or $(TOOL_$*),$(OPENROAD)) $(or $(SCRIPT_$*),flow/$*.tcl) > $(LOGS)/$*.log 2>&1 || { tail -20 $(LOGS)/$*.log; exit 1; }
	@tail -1 $(LOGS)/$*.log
	touch $@

# Each timing view is written in a session with its corner alone
$(STAMPS)/views.done: $(STAMPS)/views.hash
	@mkdir -p $(LOGS)
	for corner in ss ff tt; do \
	  VIEW_CORNER=$$corner /usr/bin/time -f "views $$corner %e s" $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  tail -1 $(LOGS)/views_$$corner.log; \
	done
	touch $@

# The partition's port slack under its own constraint set, one session a
# mode and corner, and the budget views written from it
$(STAMPS)/budget.done: $(STAMPS)/budget.hash
	@mkdir -p $(LOGS) $(BUILD)/budget
	for mode in func shift; do \
	  for corner in ss ff; do \
	    SESSION=budget MODE=$$mode CORNER=$$corner STAGE=final OUT=$(BUILD)/budget \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(LOGS)/budget_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(LOGS)/budget_$${mode}_$$corner.log; exit 1; }; \
	    grep '^flat_timing: partition worst' $(LOGS)/budget_$${mode}_$$corner.log; \
	  done; \
	done
	python3 scripts/budget_views.py $(BUILD)/budget_base $(BUILD)/budget $(BUILD)/budget
	touch $@

# ----------------------------------------------------------------------------
# Both levels, sign-off and hand-off
# ----------------------------------------------------------------------------

# The partition is built first, since the top reads its views
levels:
	$(MAKE) LEVEL=vai_partition views budget
	$(MAKE) LEVEL=vai_top views

signoff: levels
	scripts/release.sh

handoff: levels
	scripts/handoff.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Synthesis to global placement of the partition. Each stage stops on an
# unconstrained endpoint, an SDC object that matches nothing, an illegal
# macro or a supply pin, row or macro off the grid.
ci-flow:
	$(MAKE) LEVEL=vai_partition global_place

# The test command: benches, mutants, latency, the partition flow with its
# checks, and early sign-off of both levels
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD) $(STAMPS)

FORCE:
