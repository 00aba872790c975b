# Tool commands of the flow: gatesyn for synthesis, laypnr for placement, eqcheck for equivalence

TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# synthesis
RUN_SYNTHESIS = gatesyn tools/synth.tcl

# place and route, pinned to the flow's thread count
RUN_LAYOUT = laypnr -threads $(NUM_CORES) -no_splash -exit

# scan_en is held by case analysis in both modes, and laypnr leaves such nets unbuffered
# unless asked.
export REPAIR_DESIGN_ARGS = -case_ports

# read_sdc warnings that mean a constraint matched nothing
CHECK_CONSTRAINT_LOG = tools/hooks/unmatched_constraints.sh

# equivalence of the stitched netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level down.
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence

.PHONY: equivalence
equivalence: $(RESULTS)/scan_stitch.v
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/in/reference.findings -o $(EQUIVALENCE_DIR)/in/reference.v $(VERILOG_FILES) \
	    > $(LOGS)/equivalence_reference.log 2>&1
	sed -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	    -e '/^module $(DESIGN_NAME)/,/);/s/ *scan_out,\{0,1\}//' \
	    $(RESULTS)/scan_stitch.v > $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(RESULTS)/stages $(EQUIVALENCE_DIR)/in/stages
	# An x, an undriven net or a full or parallel case in the RTL lets the netlist take any value there.
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/reference.findings; \
	    then echo dont_care; else echo free; fi > $(EQUIVALENCE_DIR)/golden_x
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(LIB_FILES))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQUIVALENCE_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, reg_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > $(realpath $(LOGS))/equivalence.log 2>&1
