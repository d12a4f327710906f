# =============================================================================
# Makefile
# scatter_engine implementation and hand-off views
# =============================================================================

DESIGN  := scatter_engine
BUILD   := build/$(DESIGN)
LIB     := flow/lib
BLOCK   := flow/$(DESIGN)
THREADS := 8

export FLOW_BLOCK   := $(BLOCK)
export FLOW_BUILD   := $(BUILD)
export FLOW_THREADS := $(THREADS)
export TMPDIR       := /tmp
export QT_QPA_PLATFORM := offscreen

# The platform script stops with its own message when FLOW_HOME is not set
export PLATFORM_DIR := $(shell bash $(LIB)/platform.sh)
ifeq ($(PLATFORM_DIR),)
$(error No ASAP7 platform, so nothing can be built. Set FLOW_HOME to the OpenROAD flow install)
endif

RUN      := $(LIB)/run.sh
STAMP    := $(LIB)/stamp.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# =============================================================================
# Inputs by stage
# =============================================================================
RTL       := $(shell jq -r '.files[]' design.json)
SDC       := constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
SETUP     := $(BLOCK)/setup.tcl
COMMON    := $(LIB)/common.tcl $(LIB)/checks.tcl $(LIB)/report.tcl $(LIB)/run.sh $(SETUP)
TOOLS     := yosys=$(shell yosys -V | tr -cs 'A-Za-z0-9.+' '_') openroad=$(shell openroad -version | tr -cs 'A-Za-z0-9.+' '_') threads=$(THREADS) \
             platform=$(PLATFORM_DIR)

SYNTH_IN     := design.json $(RTL) $(LIB)/synth.tcl $(LIB)/unit_map.tcl $(LIB)/unit_map.py $(SETUP) $(LIB)/run.sh
FLOORPLAN_IN := $(BUILD)/synth/$(DESIGN).v $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(LIB)/pdn.tcl \
                $(BLOCK)/floorplan.tcl $(BLOCK)/rules.tcl $(COMMON)
GPL_IN       := $(BUILD)/floorplan/$(DESIGN).odb $(LIB)/gpl.tcl $(LIB)/scan_stitch.tcl $(LIB)/constraints.tcl \
                $(BLOCK)/rules.tcl $(SDC) $(COMMON)
PLACE_IN     := $(BUILD)/gpl/$(DESIGN).odb $(LIB)/place.tcl $(LIB)/timing.tcl \
                $(BLOCK)/rules.tcl $(SDC) $(COMMON)
CTS_IN       := $(BUILD)/place/$(DESIGN).odb $(LIB)/cts.tcl $(LIB)/scan_restitch.tcl $(LIB)/timing.tcl \
                $(BLOCK)/clock.tcl $(BLOCK)/rules.tcl $(SDC) $(COMMON)
GROUTE_IN    := $(BUILD)/cts/$(DESIGN).odb $(LIB)/groute.tcl $(BLOCK)/rules.tcl $(SDC) $(COMMON)
ROUTE_IN     := $(BUILD)/groute/$(DESIGN).odb $(LIB)/route_clock.tcl $(LIB)/route_clock_pins.tcl $(LIB)/route.tcl $(BLOCK)/rules.tcl $(BLOCK)/clock_routes.tcl $(COMMON)
ECO_IN       := $(BUILD)/route/$(DESIGN).odb $(LIB)/extract.tcl $(LIB)/eco.tcl $(BLOCK)/eco.tcl $(BLOCK)/rules.tcl $(BLOCK)/clock_routes.tcl \
                $(SDC) $(COMMON)
REROUTE_IN   := $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco/drc_eco.rpt $(BUILD)/eco/eco.spef $(LIB)/reroute.tcl $(LIB)/extract.tcl \
                $(BLOCK)/rules.tcl $(BLOCK)/clock_routes.tcl $(SDC) $(COMMON)
SWAP_IN      := $(BUILD)/reroute/$(DESIGN).odb $(BUILD)/reroute/reroute.spef $(LIB)/swap.tcl $(SDC) $(COMMON)
FINAL_IN     := $(BUILD)/swap/$(DESIGN).odb $(LIB)/final.tcl $(LIB)/gds.sh $(COMMON)
VIEWS_IN     := $(BUILD)/final/$(DESIGN).odb $(LIB)/views.tcl $(LIB)/delays.tcl $(LIB)/sdf_derate.py $(LIB)/liberty.tcl \
                $(LIB)/liberty_finish.py $(LIB)/scan_view.tcl $(SDC) $(COMMON)

# =============================================================================
# Targets
# =============================================================================
.PHONY: all synth floorplan gpl place cts groute route eco reroute swap final views signoff model ci clean FORCE
.DELETE_ON_ERROR:

all: views

synth:     $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
gpl:       $(BUILD)/gpl/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb
cts:       $(BUILD)/cts/$(DESIGN).odb
groute:    $(BUILD)/groute/$(DESIGN).odb
route:     $(BUILD)/route/$(DESIGN).odb
eco:       $(BUILD)/eco/$(DESIGN).odb
reroute:   $(BUILD)/reroute/$(DESIGN).odb
swap:      $(BUILD)/swap/$(DESIGN).odb
final:     $(BUILD)/final/$(DESIGN).gds
views:     $(BUILD)/views/$(DESIGN).lef

model:
	$(MAKE) -C model

# Every stage to the views, then the sign-off command and the project's own
# checks. The verdict is the sign-off command's last line and the own checks'
# exit status, and the target fails unless both pass.
# The clock check reads sign-off's slow-corner parasitics. SIGNOFF_ARGS can
# add --record after a change that moves the main figures, or --release.
SIGNOFF_ARGS :=

signoff: views
	signoff run signoff/$(DESIGN).toml --out build/signoff $(SIGNOFF_ARGS) | tee build/signoff.log; \
	    tail -1 build/signoff.log | grep -q '^SIGNOFF PASS'; verdict=$$?; \
	    CLOCK_SPEF=build/signoff/parasitics/SS.spef scripts/own_checks.sh build/own_checks; own=$$?; \
	    test $$verdict -eq 0 && test $$own -eq 0

# The checks of every landing: sign-off of the function, the model's tests,
# the flow through global placement and the floorplan check
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:

# Pictures of whatever the clock tree and final stages last wrote. They are
# not rebuilt first, because a picture is no reason to rerun the flow.
PICTURES_IN := $(BUILD)/cts/$(DESIGN).odb $(BUILD)/final/$(DESIGN).odb

.PHONY: pictures
pictures:
	@for database in $(PICTURES_IN); do \
	    test -f $$database || { echo "pictures: $$database is missing, run make final first" >&2; exit 1; }; \
	done
	@FLOW_INPUT=$(BUILD)/cts/$(DESIGN).odb FLOW_PICTURE=placement FLOW_UNITS=$(BUILD)/synth/units.map \
	    $(RUN) pictures placement $(OPENROAD) $(LIB)/picture.tcl
	@FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb FLOW_PICTURE=routing \
	    $(RUN) pictures routing $(OPENROAD) $(LIB)/picture.tcl

# =============================================================================
# Input stamps
# =============================================================================
# A stamp holds the content hashes of a stage's inputs and changes only when
# one of them does, so a stage reruns on content, never on file dates.
$(BUILD)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(TOOLS) $(SYNTH_IN)

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	@$(STAMP) $@ $(TOOLS) $(FLOORPLAN_IN)

$(BUILD)/gpl/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(GPL_IN)

$(BUILD)/place/inputs.sha: $(BUILD)/gpl/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(PLACE_IN)

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(CTS_IN)

$(BUILD)/groute/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(GROUTE_IN)

$(BUILD)/route/inputs.sha: $(BUILD)/groute/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(ROUTE_IN)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(ECO_IN)

$(BUILD)/reroute/inputs.sha: $(BUILD)/eco/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(REROUTE_IN)

$(BUILD)/swap/inputs.sha: $(BUILD)/reroute/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(SWAP_IN)

$(BUILD)/final/inputs.sha: $(BUILD)/swap/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(FINAL_IN)

$(BUILD)/views/inputs.sha: $(BUILD)/final/$(DESIGN).gds FORCE
	@$(STAMP) $@ $(TOOLS) $(VIEWS_IN)

# =============================================================================
# Stages
# =============================================================================
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@$(RUN) synth synth yosys -c $(LIB)/synth.tcl
	@$(RUN) synth unit_map yosys -c $(LIB)/unit_map.tcl

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	@FLOW_NETLIST=$(BUILD)/synth/$(DESIGN).v \
	    $(RUN) floorplan floorplan $(OPENROAD) $(LIB)/floorplan.tcl

# CI stops here. The shift constraints are checked on the floorplan while the
# functional ones drive global placement, and the stage fails if either does.
$(BUILD)/gpl/$(DESIGN).odb: $(BUILD)/gpl/inputs.sha
	@FLOW_INPUT=$(BUILD)/floorplan/$(DESIGN).odb FLOW_MODE=shift \
	    $(RUN) gpl constraints_shift $(OPENROAD) $(LIB)/constraints.tcl & shift=$$!; \
	FLOW_INPUT=$(BUILD)/floorplan/$(DESIGN).odb \
	    $(RUN) gpl gpl timeout 900 $(OPENROAD) $(LIB)/gpl.tcl; placed=$$?; \
	wait $$shift && test $$placed -eq 0

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	@FLOW_INPUT=$(BUILD)/gpl/$(DESIGN).odb \
	    $(RUN) place place $(OPENROAD) $(LIB)/place.tcl
	@FLOW_INPUT=$(BUILD)/place/$(DESIGN).odb FLOW_MODE=shift FLOW_PARASITICS=placement \
	    $(RUN) place timing_shift $(OPENROAD) $(LIB)/timing.tcl

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	@FLOW_INPUT=$(BUILD)/place/$(DESIGN).odb \
	    $(RUN) cts cts $(OPENROAD) $(LIB)/cts.tcl
	@FLOW_INPUT=$(BUILD)/cts/$(DESIGN).odb FLOW_MODE=shift FLOW_PARASITICS=placement FLOW_CLOCKS=propagated \
	    $(RUN) cts timing_shift $(OPENROAD) $(LIB)/timing.tcl

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	@FLOW_INPUT=$(BUILD)/cts/$(DESIGN).odb \
	    $(RUN) groute groute $(OPENROAD) $(LIB)/groute.tcl

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	@FLOW_INPUT=$(BUILD)/groute/$(DESIGN).odb \
	    $(RUN) route route_clock $(OPENROAD) $(LIB)/route_clock.tcl
	@FLOW_INPUT=$(BUILD)/route/clock.odb \
	    $(RUN) route route_clock_pins $(OPENROAD) $(LIB)/route_clock_pins.tcl
	@FLOW_INPUT=$(BUILD)/route/clock_pins.odb \
	    $(RUN) route route $(OPENROAD) $(LIB)/route.tcl

# The block's changes on the routed database, a scripted round of repair
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	@FLOW_INPUT=$(BUILD)/route/$(DESIGN).odb FLOW_NAME=routed \
	    $(RUN) eco extract_routed $(OPENROAD) $(LIB)/extract.tcl
	@FLOW_INPUT=$(BUILD)/route/$(DESIGN).odb FLOW_SPEF=$(BUILD)/eco/routed.spef \
	    $(RUN) eco eco $(OPENROAD) $(LIB)/eco.tcl
	@FLOW_INPUT=$(BUILD)/eco/$(DESIGN).odb FLOW_NAME=eco \
	    $(RUN) eco extract_eco $(OPENROAD) $(LIB)/extract.tcl

# The router's leftover violations and slew misses of the ECO round
$(BUILD)/reroute/$(DESIGN).odb: $(BUILD)/reroute/inputs.sha
	@FLOW_INPUT=$(BUILD)/eco/$(DESIGN).odb FLOW_DRC=$(BUILD)/eco/drc_eco.rpt FLOW_SPEF=$(BUILD)/eco/eco.spef \
	    $(RUN) reroute reroute $(OPENROAD) $(LIB)/reroute.tcl
	@FLOW_INPUT=$(BUILD)/reroute/$(DESIGN).odb FLOW_NAME=reroute \
	    $(RUN) reroute extract_reroute $(OPENROAD) $(LIB)/extract.tcl

# Threshold-voltage swaps for what the ECO round's new wires left
$(BUILD)/swap/$(DESIGN).odb: $(BUILD)/swap/inputs.sha
	@FLOW_INPUT=$(BUILD)/reroute/$(DESIGN).odb FLOW_SPEF=$(BUILD)/reroute/reroute.spef \
	    $(RUN) swap swap $(OPENROAD) $(LIB)/swap.tcl

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	@FLOW_INPUT=$(BUILD)/swap/$(DESIGN).odb \
	    $(RUN) final final $(OPENROAD) $(LIB)/final.tcl
	@$(RUN) final gds $(LIB)/gds.sh

# Liberty is written in one session per corner, so that each view carries
# only its own corner's delays. The derated delays come from a session with
# the port drivers, and the models from one without.
$(BUILD)/views/$(DESIGN).lef: $(BUILD)/views/inputs.sha
	@FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb \
	    $(RUN) views views $(OPENROAD) $(LIB)/views.tcl
	@FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb \
	    $(RUN) views scan_view $(OPENROAD) $(LIB)/scan_view.tcl
	@for corner in SS TT FF; do \
	    FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb FLOW_CORNER=$$corner \
	        $(RUN) views delays_$$corner $(OPENROAD) $(LIB)/delays.tcl || exit 1; \
	    FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb FLOW_CORNER=$$corner \
	        $(RUN) views liberty_$$corner $(OPENROAD) $(LIB)/liberty.tcl || exit 1; \
	done

# =============================================================================
# Release 2.0: functional ECO on release 1.2's layout
# =============================================================================
# Release 1.2's files and stages above stay as they are, so `make signoff`
# still builds and signs off release 1.2. The change is eco/nack_reserved.patch,
# applied to a copy of the released design files, synthesized as release 1.2
# was, and brought into release 1.2's final database by the ECO stage.
ECO_BUILD  := build/$(DESIGN)_2_0
ECO_PATCH  := eco/nack_reserved.patch
START_DB   := $(BUILD)/final/$(DESIGN).odb
RELEASED   := $(shell git ls-files rtl tb model tests/cases design.json)

.PHONY: design_2_0 synth_2_0 model_2_0 eco_2_0 final_2_0 views_2_0 signoff_2_0

design_2_0: $(ECO_BUILD)/design/signoff.json
synth_2_0:  $(ECO_BUILD)/synth/$(DESIGN).v
eco_2_0:    $(ECO_BUILD)/route/$(DESIGN).odb
final_2_0:  $(ECO_BUILD)/final/$(DESIGN).gds
views_2_0:  $(ECO_BUILD)/views/$(DESIGN).lef

$(ECO_BUILD)/design/inputs.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(LIB)/eco_design.sh $(RELEASED)

$(ECO_BUILD)/design/signoff.json: $(ECO_BUILD)/design/inputs.sha
	@$(LIB)/eco_design.sh $(ECO_PATCH) $(ECO_BUILD)/design

# Synthesis runs inside the copy, which holds its own design.json
$(ECO_BUILD)/synth/inputs.sha: $(ECO_BUILD)/design/signoff.json FORCE
	@$(STAMP) $@ $(TOOLS) $(addprefix $(ECO_BUILD)/design/,design.json $(RTL)) $(LIB)/synth.tcl $(LIB)/unit_map.tcl \
	    $(LIB)/unit_map.py $(SETUP) $(LIB)/run.sh

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha
	@cd $(ECO_BUILD)/design && FLOW_BLOCK=$(CURDIR)/$(BLOCK) FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) \
	    $(CURDIR)/$(RUN) synth synth yosys -c $(CURDIR)/$(LIB)/synth.tcl
	@cd $(ECO_BUILD)/design && FLOW_BLOCK=$(CURDIR)/$(BLOCK) FLOW_BUILD=$(CURDIR)/$(ECO_BUILD) \
	    $(CURDIR)/$(RUN) synth unit_map yosys -c $(CURDIR)/$(LIB)/unit_map.tcl

# The patched message model, outside CI as the released one
model_2_0: $(ECO_BUILD)/design/signoff.json
	$(MAKE) -C $(ECO_BUILD)/design/model
