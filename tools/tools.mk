# Tool commands of the flow: gatesyn for synthesis, laypnr for place and route, eqcheck for
# equivalence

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

# equivalence of the stitched netlist with the RTL, guided by the synthesis stages
# eqcheck refuses paths through links, so it runs in the real build folder.
.PHONY: equivalence
equivalence: $(RESULTS)/scan_stitch.v
	tools/equivalence.sh "$$(realpath $(BUILD))/equivalence" $(RESULTS)/scan_stitch.v $(RESULTS)/stages $(RTL_COPY) \
	    > $(LOGS)/equivalence.log 2>&1; status=$$?; cat $(LOGS)/equivalence.log; exit $$status

# cell counts by unit, from a synthesis with the units kept as modules (outside the flow)
UNITS = build/units
.PHONY: synth-units
synth-units:
	rm -rf $(UNITS) && mkdir -p $(UNITS)
	REPORTS_DIR=$(UNITS) gatesyn tools/synth_units.tcl > $(UNITS)/synth.log 2>&1 || { tail -n 20 $(UNITS)/synth.log; exit 1; }
	python3 tools/unit_cells.py $(UNITS)/units_cells.txt $(DESIGN_NAME) | tee $(UNITS)/units.txt
