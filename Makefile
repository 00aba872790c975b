# Apalis-ILF physical flow, from synthesis to GDS and sign-off

include flow/config.mk

BUILD = build/flow
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
KEYS = $(BUILD)/keys
FINAL = $(BUILD)/final

include tools/tools.mk
include tools/own_checks.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts global_route detail_route eco final gds route-check report picture signoff signoff-memory \
        ci-flow ci-equivalence ci-floorplan-check clean FORCE

all: report picture gds route-check

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/scan_swap.odb
place: $(RESULTS)/detail_place.odb
cts: $(RESULTS)/cts.odb
global_route: $(RESULTS)/global_route.odb
detail_route: $(RESULTS)/detail_route.odb
eco: $(RESULTS)/eco.odb
final: $(FINAL)/$(DESIGN_NAME).def
gds: $(FINAL)/$(DESIGN_NAME).gds
report: $(KEYS)/report.done
picture: $(REPORTS)/detail_place.png $(REPORTS)/cts.png $(REPORTS)/global_route.png $(REPORTS)/final.png $(REPORTS)/final_small.png

comma = ,

# Stage keys
# A key holds a hash of everything a stage reads: the previous key, its scripts and
# constraints, its settings and the tool versions. It is rewritten only when that hash
# changes, so a stage reruns when the content of its inputs changes and not their dates.
define write_key
	@mkdir -p $(KEYS) $(RESULTS) $(REPORTS) $(LOGS)
	@{ printf '%s\n' '$(TOOL_VERSIONS)' $(foreach v,$(2),'$(v)=$($(v))'); sha256sum $(1); } \
	    | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_VARIABLES = DESIGN_NAME VERILOG_FILES VERILOG_INCLUDE_DIRS LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
                  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS SYNTH_EFFORT

$(KEYS)/synth.key: FORCE
	$(call write_key,$(VERILOG_FILES) $(wildcard $(VERILOG_INCLUDE_DIRS)/*.vh) $(SDC_FILE) $(SDC_HELPER_DIR)/sdc.tcl tools/synth.tcl,$(SYNTH_VARIABLES))

# The RTL changes while the flow runs, so synthesis reads a copy, and the equivalence
# check compares against the same copy.
RTL_COPY = $(RESULTS)/rtl

$(RESULTS)/synth.v: $(KEYS)/synth.key
	rm -rf $(RTL_COPY) $(RESULTS)/stages && mkdir -p $(RTL_COPY)
	cp $(VERILOG_FILES) $(wildcard $(VERILOG_INCLUDE_DIRS)/*.vh) $(RTL_COPY)
	cd $(RTL_COPY) && sha256sum * > ../rtl.sha256
	VERILOG_FILES="$(addprefix $(RTL_COPY)/,$(notdir $(VERILOG_FILES)))" VERILOG_INCLUDE_DIRS=$(RTL_COPY) \
	    RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) $(RUN_SYNTHESIS) > $(LOGS)/synth.log 2>&1
	mv $(RESULTS)/1_synth.v $@

# layout stages, each on the database of the one before
FLOORPLAN_VARIABLES = DIE_AREA CORE_AREA CORE_UTILIZATION PLACE_SITE
MACROS_VARIABLES = MACRO_HALO BANK_CHANNEL BANK_PAIR_GAP
PINS_VARIABLES = IO_PLACER_H IO_PLACER_V
PDN_VARIABLES = PDN_PIN_LAYERS PDN_MESH_PITCH PDN_MESH_OFFSET PDN_EAST_OFFSET MACRO_HALO
TAPS_VARIABLES = TAP_CELL_NAME TAP_DISTANCE MACRO_HALO
SCAN_SWAP_VARIABLES =
GLOBAL_PLACE_VARIABLES = PLACE_DENSITY PLACE_SEED
SCAN_STITCH_VARIABLES = SCAN_CHAINS SCAN_CORE_CHAINS
DETAIL_PLACE_VARIABLES = REPAIR_DESIGN_ARGS SETUP_SLACK_MARGIN
CTS_VARIABLES = CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_CLUSTER_SIZE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
GLOBAL_ROUTE_VARIABLES = GLOBAL_ROUTE_ADJUSTMENT MIN_CLOCK_ROUTING_LAYER ROUTE_SETUP_SLACK_MARGIN REPAIR_DESIGN_ARGS ROUTE_SLEW_MARGIN
DETAIL_ROUTE_VARIABLES = ANTENNA_MARGIN ROUTE_SEED DETAIL_ROUTE_ARGS
ECO_VARIABLES = ECO_SETUP_MARGIN RCX_RULES
FINAL_VARIABLES = FILL_CELLS RCX_RULES
LAYOUT_VARIABLES = CORNERS SLOW_LIB_FILES FAST_LIB_FILES SDC_FILE NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYOUT_DONT_USE_CELLS

$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	$(call write_key,$< flow/load.tcl flow/floorplan.tcl,$(FLOORPLAN_VARIABLES) $(LAYOUT_VARIABLES))

$(RESULTS)/floorplan.odb: $(KEYS)/floorplan.key $(RESULTS)/synth.v
	NETLIST=$(RESULTS)/synth.v OUTPUT_DB=$@ $(RUN_LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

# stage name, previous stage
define layout_stage
$(KEYS)/$(1).key: $(KEYS)/$(2).key FORCE
	$$(call write_key,$$< flow/load.tcl flow/$(1).tcl,$$($(shell echo $(1) | tr a-z A-Z)_VARIABLES) $$(LAYOUT_VARIABLES))

$(RESULTS)/$(1).odb: $(KEYS)/$(1).key $(RESULTS)/$(2).odb
	INPUT_DB=$(RESULTS)/$(2).odb OUTPUT_DB=$$@ OUTPUT_DEF=$(RESULTS)/$(1).def OUTPUT_NETLIST=$(RESULTS)/$(1).v \
	    $$(RUN_LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1
endef

$(eval $(call layout_stage,macros,floorplan))
$(eval $(call layout_stage,pins,macros))
$(eval $(call layout_stage,pdn,pins))
$(eval $(call layout_stage,taps,pdn))
$(eval $(call layout_stage,scan_swap,taps))
$(eval $(call layout_stage,global_place,scan_swap))
$(eval $(call layout_stage,scan_stitch,global_place))
$(eval $(call layout_stage,detail_place,scan_stitch))
$(eval $(call layout_stage,cts,detail_place))
$(eval $(call layout_stage,global_route,cts))

$(eval $(call layout_stage,detail_route,global_route))
$(eval $(call layout_stage,eco,detail_route))

# Every stage after the tree loads the constraints with the tree built.
# The settings are private, because make otherwise hands a target's own variables to
# every prerequisite that it builds. In one make from an empty folder, placement then
# ran with the clocks propagated through the unbuilt tree and saw misses of 65 ns.
$(RESULTS)/global_route.odb $(RESULTS)/detail_route.odb $(RESULTS)/eco.odb $(FINAL)/$(DESIGN_NAME).odb: private export CLOCK_TREE_BUILT = 1
$(RESULTS)/global_route.odb $(RESULTS)/detail_route.odb $(RESULTS)/eco.odb $(FINAL)/$(DESIGN_NAME).odb: private export RESULTS_DIR = $(RESULTS)
$(RESULTS)/global_route.odb $(RESULTS)/detail_route.odb $(RESULTS)/eco.odb $(FINAL)/$(DESIGN_NAME).odb: private export REPORTS_DIR = $(REPORTS)

# fill, checks, extraction, timing at both corners and the final views
$(KEYS)/final.key: $(KEYS)/eco.key FORCE
	$(call write_key,$< flow/load.tcl flow/final.tcl,$(FINAL_VARIABLES) $(LAYOUT_VARIABLES))

$(FINAL)/$(DESIGN_NAME).odb: $(KEYS)/final.key $(RESULTS)/eco.odb
	@mkdir -p $(FINAL)
	INPUT_DB=$(RESULTS)/eco.odb FINAL_DIR=$(FINAL) $(RUN_LAYOUT) flow/final.tcl > $(LOGS)/final.log 2>&1
	cat $(REPORTS)/final_slack.txt $(REPORTS)/final_checks.txt

$(FINAL)/$(DESIGN_NAME).def $(FINAL)/$(DESIGN_NAME).v: $(FINAL)/$(DESIGN_NAME).odb

# GDS, from the routed DEF and the cells' own layouts
# The memories have no layout in the kit, so they stay as their LEF abstracts.
GDS_FILES = $(foreach vt,$(THRESHOLD_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_BLACK_BOXES = fakeram*
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)

$(KEYS)/gds.key: $(KEYS)/final.key FORCE
	$(call write_key,$< flow/gds.py,GDS_FILES GDS_BLACK_BOXES TECH_LEF SC_LEF ADDITIONAL_LEFS)

$(FINAL)/$(DESIGN_NAME).gds: $(KEYS)/gds.key $(FINAL)/$(DESIGN_NAME).def
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL)/$(DESIGN_NAME).def --top $(DESIGN_NAME) --out $@ \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) $(addprefix --gds ,$(GDS_FILES)) \
	    $(addprefix --black-box ,$(GDS_BLACK_BOXES)) > $(LOGS)/gds.log 2>&1 || { cat $(LOGS)/gds.log; exit 1; }
	tail -n 3 $(LOGS)/gds.log

# hand-off views: abstract, a timing model a corner, the constraints of each mode as closed,
# and the final GDS, netlists and parasitics beside them
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
export TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
export SLOW_SPEF_FILE = $(FINAL)/$(DESIGN_NAME)_slow.spef
export FAST_SPEF_FILE = $(FINAL)/$(DESIGN_NAME)_fast.spef
# The kit has one set of extraction rules, so the typical corner takes the slow parasitics.
export TYPICAL_SPEF_FILE = $(SLOW_SPEF_FILE)
MODE_SDC_func = $(SDC_FILE)
MODE_SDC_shift = constraints/ilf_shift.sdc
HANDOFF_FINAL_FILES = $(DESIGN_NAME).gds $(DESIGN_NAME).v $(DESIGN_NAME).pwr.v $(foreach corner,$(CORNERS),$(DESIGN_NAME)_$(corner).spef)

.PHONY: handoff
handoff: $(HANDOFF)/$(DESIGN_NAME).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN_NAME)_$(corner).lib) \
         $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN_NAME)_$(mode).sdc) $(addprefix $(HANDOFF)/,$(HANDOFF_FINAL_FILES)) \
         $(HANDOFF)/$(DESIGN_NAME).logic.v

$(KEYS)/handoff.key: $(KEYS)/final.key FORCE
	$(call write_key,$< flow/load.tcl flow/handoff.tcl $(MODE_SDC_shift),TYPICAL_LIB_FILES TYPICAL_SPEF_FILE $(LAYOUT_VARIABLES))

$(FINAL)/$(DESIGN_NAME).pwr.v $(SLOW_SPEF_FILE) $(FAST_SPEF_FILE): $(FINAL)/$(DESIGN_NAME).odb

$(HANDOFF)/$(DESIGN_NAME).lef: $(KEYS)/handoff.key $(FINAL)/$(DESIGN_NAME).odb
	@mkdir -p $(HANDOFF)
	INPUT_DB=$(FINAL)/$(DESIGN_NAME).odb HANDOFF_VIEW=abstract OUTPUT_FILE=$@ \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_abstract.log 2>&1 || { tail -n 25 $(LOGS)/handoff_abstract.log; exit 1; }
	grep '^abstract:' $(LOGS)/handoff_abstract.log

# The timing models are written without the inputs' driving cell, so that no arc counts a
# driver that the top replaces with its own.
$(RESULTS)/model.sdc: $(KEYS)/handoff.key
	grep -v '^set_driving_cell' $(SDC_FILE) > $@

# One corner a session, because with both corners loaded the fast model took the slow
# corner's least period (932.9 ps for clk, against 575.6 ps alone).
$(HANDOFF)/$(DESIGN_NAME)_%.lib: $(KEYS)/handoff.key $(FINAL)/$(DESIGN_NAME).odb $(SLOW_SPEF_FILE) $(FAST_SPEF_FILE) $(RESULTS)/model.sdc
	@mkdir -p $(HANDOFF)
	INPUT_DB=$(FINAL)/$(DESIGN_NAME).odb CORNERS=$* SDC_FILE=$(RESULTS)/model.sdc CLOCK_TREE_BUILT=1 HANDOFF_VIEW=model OUTPUT_FILE=$@ \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_$*.log 2>&1 || { tail -n 25 $(LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN_NAME)_%.sdc: $(KEYS)/handoff.key $(FINAL)/$(DESIGN_NAME).odb $(SLOW_SPEF_FILE) $(FAST_SPEF_FILE)
	@mkdir -p $(HANDOFF)
	INPUT_DB=$(FINAL)/$(DESIGN_NAME).odb SDC_FILE=$(MODE_SDC_$*) CLOCK_TREE_BUILT=1 HANDOFF_VIEW=constraints HANDOFF_MODE=$* OUTPUT_FILE=$@ \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_$*.log 2>&1 || { tail -n 25 $(LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF)/$(DESIGN_NAME).logic.v: $(KEYS)/handoff.key $(FINAL)/$(DESIGN_NAME).odb
	@mkdir -p $(HANDOFF)
	INPUT_DB=$(FINAL)/$(DESIGN_NAME).odb HANDOFF_VIEW=logical OUTPUT_FILE=$@ \
	    $(RUN_LAYOUT) flow/handoff.tcl > $(LOGS)/handoff_logical.log 2>&1 || { tail -n 25 $(LOGS)/handoff_logical.log; exit 1; }
	grep '^logical:' $(LOGS)/handoff_logical.log

$(addprefix $(HANDOFF)/,$(HANDOFF_FINAL_FILES)): $(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(HANDOFF)
	ln -f $< $@

# The sign-off run compares the committed views in handoff/ with these.
signoff: handoff

# rule markers, antenna violations and unrouted nets of the final layout must all be zero
route-check: $(FINAL)/$(DESIGN_NAME).odb
	python3 flow/route_check.py $(REPORTS)/final_checks.txt

$(RESULTS)/scan_stitch.v: $(RESULTS)/scan_stitch.odb
$(RESULTS)/detail_place.def: $(RESULTS)/detail_place.odb
$(RESULTS)/cts.def: $(RESULTS)/cts.odb

# timing and size after placement
$(KEYS)/report.key: $(KEYS)/detail_place.key FORCE
	$(call write_key,$< flow/load.tcl flow/report.tcl,REPORT_PATH_COUNT $(LAYOUT_VARIABLES))

$(KEYS)/report.done: $(KEYS)/report.key $(RESULTS)/detail_place.odb
	INPUT_DB=$(RESULTS)/detail_place.odb REPORTS_DIR=$(REPORTS) $(RUN_LAYOUT) flow/report.tcl > $(LOGS)/report.log 2>&1
	cat $(REPORTS)/worst_slack.txt $(REPORTS)/tns.txt $(REPORTS)/area.txt
	touch $@

# pictures, drawn by OpenROAD from each stage's DEF
$(REPORTS)/%.png: $(RESULTS)/%.def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/picture.tcl > $(LOGS)/picture_$*.log 2>&1

# the routed block
$(REPORTS)/final.png: $(FINAL)/$(DESIGN_NAME).def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

# the routed block, small enough for the README
$(REPORTS)/final_small.png: $(FINAL)/$(DESIGN_NAME).def flow/picture.tcl
	INPUT_DEF=$< OUTPUT_IMAGE=$@ PICTURE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/picture.tcl > $(LOGS)/picture_final_small.log 2>&1

# overflow of the global route over the die
$(REPORTS)/global_route.png: $(RESULTS)/global_route.odb $(RESULTS)/cts.def flow/congestion_map.py
	python3 flow/congestion_map.py $(REPORTS)/congestion.rpt $(RESULTS)/cts.def $@ $(ADDITIONAL_LEFS) > $(LOGS)/picture_global_route.log

# CI: synthesis through global placement and scan stitching, then the checks
# The placed DEF is written in the layout session, for the early sign-off and the floorplan check.
CI_DEF = $(BUILD)/place/$(DESIGN_NAME)_gpl.def
CI_STAGES = floorplan macros pins pdn taps scan_swap global_place scan_stitch checks

$(CI_DEF): $(RESULTS)/scan_stitch.odb flow/checks.tcl $(SDC_FILE)
	@mkdir -p $(dir $@)
	INPUT_DB=$< OUTPUT_DEF=$@ REPORTS_DIR=$(REPORTS) $(RUN_LAYOUT) flow/checks.tcl > $(LOGS)/checks.log 2>&1 \
	    || { tail -n 20 $(LOGS)/checks.log; exit 1; }

ci-flow: $(CI_DEF)
	$(CHECK_CONSTRAINT_LOG) $(foreach stage,$(CI_STAGES),$(LOGS)/$(stage).log)

ci-equivalence: equivalence

ci-floorplan-check: $(CI_DEF)
	python3 scripts/check_floorplan.py $(CI_DEF)

# sign-off: every stage, the whole sign-off run and the project's own checks
# The run writes its figures to runs/signoff.csv, which is committed after a run that moves them.
# The sign-off configuration reads its files from build/flow, so this target keeps that folder.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(BUILD),build/flow)
$(error make signoff runs on build/flow only, not on $(BUILD))
endif
endif

# The sign-off command held up to 43 GB while its RTL check ran, beside timing sessions of
# about 7 GB each, so it needs memory and swap of SIGNOFF_MEMORY_GB together. The README's
# build section gives the step that adds the swap.
signoff-memory:
	@total_kb=$$(awk '/^(MemTotal|SwapTotal):/ { sum += $$2 } END { print sum }' /proc/meminfo); \
	if [ "$$total_kb" -lt $$(($(SIGNOFF_MEMORY_GB) * 1000 * 1000)) ]; then \
	    echo "make signoff needs $(SIGNOFF_MEMORY_GB) GB of memory and swap together, and this machine has $$((total_kb / 1000000)) GB:"; \
	    echo "add swap as the README says (Building and testing) and run it again"; \
	    exit 1; \
	fi

signoff: signoff-memory $(FINAL)/$(DESIGN_NAME).gds $(RESULTS)/synth.v route-check
	signoff run signoff/ilf.toml -j $(SIGNOFF_JOBS) --record --out build/signoff; echo $$? > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory own-checks; echo $$? > $(BUILD)/own_checks.status
	@test "$$(cat $(BUILD)/signoff.status)" = 0 && test "$$(cat $(BUILD)/own_checks.status)" = 0

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/keys $(BUILD)/equivalence $(BUILD)/place $(BUILD)/final $(BUILD)/handoff

FORCE:
