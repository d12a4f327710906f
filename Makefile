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
# Release 2.0 as a functional ECO on release 1.2's layout
# =============================================================================
# Outside the build and CI. These targets run at commit 8ba7b9d, whose rtl/ is
# release 1.2's: they apply eco/nack_reserved.patch to a copy of the design
# files, synthesize it and bring it into release 1.2's final database. The
# change is now part of rtl/ and is laid out by the stages above.
ECO_BUILD  := build/$(DESIGN)_2_0
ECO_PATCH  := eco/nack_reserved.patch
START_DB   := $(BUILD)/final/$(DESIGN).odb
RELEASED   := $(shell git ls-files rtl tb model tests/cases design.json)

.PHONY: design_2_0 synth_2_0 model_2_0 change_2_0 apply_2_0 route_2_0 repair_2_0 final_2_0 views_2_0 signoff_2_0

design_2_0: $(ECO_BUILD)/design/signoff.json
synth_2_0:  $(ECO_BUILD)/synth/$(DESIGN).v
change_2_0: $(ECO_BUILD)/change/eco_change.json
apply_2_0:  $(ECO_BUILD)/apply/$(DESIGN).odb
route_2_0:  $(ECO_BUILD)/route/$(DESIGN).odb
repair_2_0: $(ECO_BUILD)/repair/$(DESIGN).odb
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

# =============================================================================
# Release 2.0: inputs of the ECO stages
# =============================================================================
ECO_LIBS      := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_*))) \
                 $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
ECO_CHANGE    := $(ECO_BUILD)/change/eco_change.json
ECO_EDIT      := $(LIB)/eco_edit.tcl $(BLOCK)/eco_change.tcl $(BLOCK)/rules.tcl $(BLOCK)/clock_routes.tcl

CHANGE_IN     := $(START_DB) $(ECO_BUILD)/synth/$(DESIGN).v $(LIB)/eco_netlist.tcl $(LIB)/eco_change.py \
                 $(LIB)/eco_prove.tcl $(ECO_LIBS) $(COMMON)
APPLY_IN      := $(START_DB) $(ECO_CHANGE) $(LIB)/eco_apply.tcl $(ECO_EDIT) $(COMMON)
ECO_ROUTE_IN  := $(ECO_BUILD)/apply/$(DESIGN).odb $(ECO_BUILD)/apply/changed_nets.txt $(LIB)/eco_route.tcl \
                 $(LIB)/extract.tcl $(ECO_EDIT) $(SDC) $(COMMON)
REPAIR_IN     := $(ECO_BUILD)/route/$(DESIGN).odb $(ECO_BUILD)/route/route.spef $(ECO_BUILD)/apply/new_cells.txt \
                 $(ECO_BUILD)/apply/changed_nets.txt $(LIB)/eco_repair.tcl $(LIB)/extract.tcl $(ECO_EDIT) $(SDC) $(COMMON)
ECO_FINAL_IN  := $(ECO_BUILD)/repair/$(DESIGN).odb $(ECO_BUILD)/repair/repair.spef $(START_DB) \
                 $(LIB)/eco_final.tcl $(LIB)/eco_markers.tcl $(LIB)/gds.sh $(ECO_EDIT) $(SDC) $(COMMON)
ECO_VIEWS_IN  := $(ECO_BUILD)/final/$(DESIGN).odb $(LIB)/views.tcl $(LIB)/delays.tcl $(LIB)/sdf_derate.py $(LIB)/liberty.tcl \
                 $(LIB)/liberty_finish.py $(LIB)/scan_view.tcl $(SDC) $(COMMON)

# The final stage writes the start database beside its GDS
$(START_DB): $(BUILD)/final/$(DESIGN).gds ;

$(ECO_BUILD)/change/inputs.sha: $(START_DB) $(ECO_BUILD)/synth/$(DESIGN).v FORCE
	@$(STAMP) $@ $(TOOLS) $(CHANGE_IN)

$(ECO_BUILD)/apply/inputs.sha: $(ECO_CHANGE) FORCE
	@$(STAMP) $@ $(TOOLS) $(APPLY_IN)

$(ECO_BUILD)/route/inputs.sha: $(ECO_BUILD)/apply/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(ECO_ROUTE_IN)

$(ECO_BUILD)/repair/inputs.sha: $(ECO_BUILD)/route/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(REPAIR_IN)

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/repair/$(DESIGN).odb FORCE
	@$(STAMP) $@ $(TOOLS) $(ECO_FINAL_IN)

$(ECO_BUILD)/views/inputs.sha: $(ECO_BUILD)/final/$(DESIGN).gds FORCE
	@$(STAMP) $@ $(TOOLS) $(ECO_VIEWS_IN)

# =============================================================================
# Release 2.0: ECO stages on release 1.2's final database
# =============================================================================
# The change: every compare point whose function differs between the start
# database and the patched synthesis, with the logic that it needs, built
# from the database's own nets where they already compute it, and proved
$(ECO_BUILD)/change/eco_change.json: $(ECO_BUILD)/change/inputs.sha
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(START_DB) \
	    $(RUN) change netlist $(OPENROAD) $(LIB)/eco_netlist.tcl
	@FLOW_BUILD=$(ECO_BUILD) \
	    $(RUN) change change python3 $(LIB)/eco_change.py $(ECO_BUILD)/change/$(DESIGN).netlist.json \
	    $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_BUILD)/change $(ECO_LIBS) --hold scan_enable=0 --ignore-output 'scan_out*'

# New nets and cells, reconnected pins and removed cells. The new cells
# stand on cleared fill and every start cell keeps its place.
$(ECO_BUILD)/apply/$(DESIGN).odb: $(ECO_BUILD)/apply/inputs.sha
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(START_DB) FLOW_CHANGE=$(ECO_CHANGE) \
	    $(RUN) apply apply $(OPENROAD) $(LIB)/eco_apply.tcl

# Only the changed nets are routed again
$(ECO_BUILD)/route/$(DESIGN).odb: $(ECO_BUILD)/route/inputs.sha
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/apply/$(DESIGN).odb FLOW_NETS=$(ECO_BUILD)/apply/changed_nets.txt \
	    $(RUN) route route $(OPENROAD) $(LIB)/eco_route.tcl
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/route/$(DESIGN).odb FLOW_NAME=route \
	    $(RUN) route extract_route $(OPENROAD) $(LIB)/extract.tcl

# Slew, hold and setup of the changed logic: new cells sized, start cells
# swapped in flavour only, new buffers, and what changed routed again
$(ECO_BUILD)/repair/$(DESIGN).odb: $(ECO_BUILD)/repair/inputs.sha
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/route/$(DESIGN).odb FLOW_SPEF=$(ECO_BUILD)/route/route.spef \
	    FLOW_CELLS=$(ECO_BUILD)/apply/new_cells.txt FLOW_NETS=$(ECO_BUILD)/apply/changed_nets.txt \
	    $(RUN) repair repair $(OPENROAD) $(LIB)/eco_repair.tcl
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/repair/$(DESIGN).odb FLOW_NAME=repair \
	    $(RUN) repair extract_repair $(OPENROAD) $(LIB)/extract.tcl

# Fill of the cleared sites, the router's markers against the start's, GDS
$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/inputs.sha
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/repair/$(DESIGN).odb FLOW_SPEF=$(ECO_BUILD)/repair/repair.spef \
	    FLOW_START=$(START_DB) FLOW_DRC="$(ECO_BUILD)/route/drc_route.rpt $(ECO_BUILD)/repair/drc_repair.rpt" \
	    $(RUN) final final $(OPENROAD) $(LIB)/eco_final.tcl
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(START_DB) FLOW_CHECK=$(ECO_BUILD)/final \
	    $(RUN) final markers $(OPENROAD) $(LIB)/eco_markers.tcl
	@FLOW_BUILD=$(ECO_BUILD) $(RUN) final gds $(LIB)/gds.sh

# The hand-off views of release 2.0, as release 1.2's
$(ECO_BUILD)/views/$(DESIGN).lef: $(ECO_BUILD)/views/inputs.sha
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/final/$(DESIGN).odb \
	    $(RUN) views views $(OPENROAD) $(LIB)/views.tcl
	@FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/final/$(DESIGN).odb \
	    $(RUN) views scan_view $(OPENROAD) $(LIB)/scan_view.tcl
	@for corner in SS TT FF; do \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/final/$(DESIGN).odb FLOW_CORNER=$$corner \
	        $(RUN) views delays_$$corner $(OPENROAD) $(LIB)/delays.tcl || exit 1; \
	    FLOW_BUILD=$(ECO_BUILD) FLOW_INPUT=$(ECO_BUILD)/final/$(DESIGN).odb FLOW_CORNER=$$corner \
	        $(RUN) views liberty_$$corner $(OPENROAD) $(LIB)/liberty.tcl || exit 1; \
	done

# Release 2.0's sign-off: the ECO's configuration, then the own checks on
# the ECO's database with release 1.2's floorplan, placement and chains as
# the start, and the reading of the views
signoff_2_0: views_2_0
	signoff run signoff/$(DESIGN)_2_0.toml --out build/signoff_2_0 $(SIGNOFF_ARGS) | tee build/signoff_2_0.log; \
	    tail -1 build/signoff_2_0.log | grep -q '^SIGNOFF PASS'; verdict=$$?; \
	    STAGES=$(ECO_BUILD) START_STAGES=$(BUILD) RESET_FILES="$(addprefix $(ECO_BUILD)/design/,$(RTL))" \
	    CLOCK_SPEF=build/signoff_2_0/parasitics/SS.spef scripts/own_checks.sh build/own_checks_2_0; own=$$?; \
	    VIEWS_DIR=$(ECO_BUILD)/views VIEWS_GDS=$(ECO_BUILD)/final/$(DESIGN).gds VIEWS_OUT=$(ECO_BUILD)/read_views \
	    scripts/read_views.sh; views=$$?; \
	    test $$verdict -eq 0 && test $$own -eq 0 && test $$views -eq 0
