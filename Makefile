# Apalis-ILF physical flow, from synthesis to global route

include flow/config.mk

BUILD = build/flow
RESULTS = $(BUILD)/results
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs
KEYS = $(BUILD)/keys

include tools/tools.mk
include tools/own_checks.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts global_route report picture ci-flow ci-equivalence ci-floorplan-check clean FORCE

all: report picture

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/scan_swap.odb
place: $(RESULTS)/detail_place.odb
cts: $(RESULTS)/cts.odb
global_route: $(RESULTS)/global_route.odb
report: $(KEYS)/report.done
picture: $(REPORTS)/detail_place.png $(REPORTS)/cts.png $(REPORTS)/global_route.png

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
                  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS SYNTH_EFFORT NUM_CORES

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
FLOORPLAN_VARIABLES = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE
MACROS_VARIABLES = MACRO_HALO BANK_CHANNEL
PINS_VARIABLES = IO_PLACER_H IO_PLACER_V
PDN_VARIABLES = PDN_PIN_LAYERS PDN_MESH_PITCH PDN_MESH_OFFSET MACRO_HALO
TAPS_VARIABLES = TAP_CELL_NAME TAP_DISTANCE MACRO_HALO
SCAN_SWAP_VARIABLES =
GLOBAL_PLACE_VARIABLES = PLACE_DENSITY PLACE_SEED
SCAN_STITCH_VARIABLES = SCAN_CHAINS SCAN_CORE_CHAINS
DETAIL_PLACE_VARIABLES = REPAIR_DESIGN_ARGS SETUP_SLACK_MARGIN
CTS_VARIABLES = CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_CLUSTER_SIZE SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
GLOBAL_ROUTE_VARIABLES = GLOBAL_ROUTE_ADJUSTMENT MIN_CLOCK_ROUTING_LAYER
LAYOUT_VARIABLES = LIB_FILES SDC_FILE NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER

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

$(RESULTS)/global_route.odb: export CLOCK_TREE_BUILT = 1
$(RESULTS)/global_route.odb: export RESULTS_DIR = $(RESULTS)
$(RESULTS)/global_route.odb: export REPORTS_DIR = $(REPORTS)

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

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/keys $(BUILD)/equivalence $(BUILD)/place

FORCE:
