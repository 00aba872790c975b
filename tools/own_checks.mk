# Own sign-off checks: poppy runs the benches, laypnr the power analysis
#
#   make -f tools/own_checks.mk own-checks     (or make own-checks where the Makefile includes this file)

OWN_CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ifndef DESIGN_NAME
include flow/config.mk
endif

OWN = build/own
OWN_THREADS = 3
FLOW_RESULTS = build/flow/results

OWN_CHECKS = own-reset-rtl own-reset-placed own-scan-flush own-gating-vt own-latency own-power

.PHONY: own-checks $(OWN_CHECKS) own-bench own-power-placed

# every check runs, and a miss does not stop the others
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "$$check: FAIL"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# simulator and models
POPPY = poppy sim --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) --timescale 1ns/1ps --seed 1
RTL_SOURCES = $(sort $(wildcard rtl/*.v)) $(wildcard tests/sim/*.v)
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS = $(addprefix $(STDCELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v) \
              $(OWN)/cell_aliases.v $(wildcard tests/sim/fakeram*.v)
GATE_OPTIONS = -nospecify

$(OWN)/cell_aliases.v: scripts/own_cell_aliases.py
	@mkdir -p $(OWN)
	python3 scripts/own_cell_aliases.py --models $(STDCELL_MODELS) $@

# four-state reset, RTL and placed netlist
PLACED_NETLIST = $(FLOW_RESULTS)/detail_place.v

own-reset-rtl:
	@mkdir -p $(OWN)/reset && rm -f $(OWN)/reset/rtl.log
	-$(POPPY) $(RTL_SOURCES) tests/own/reset_tb.sv -Irtl --top reset_tb > $(OWN)/reset/rtl.log 2>&1
	python3 scripts/own_reset_check.py $(OWN)/reset/rtl.log rtl

own-reset-placed: $(OWN)/cell_aliases.v
	@mkdir -p $(OWN)/reset && rm -f $(OWN)/reset/placed.log
	-test -f $(PLACED_NETLIST) && $(POPPY) $(GATE_OPTIONS) $(PLACED_NETLIST) $(GATE_MODELS) tests/own/reset_tb.sv \
	    --top reset_tb > $(OWN)/reset/placed.log 2>&1
	python3 scripts/own_reset_check.py $(OWN)/reset/placed.log placed --input $(PLACED_NETLIST)

# scan flush on the stitched netlist
STITCHED_NETLIST = $(FLOW_RESULTS)/scan_stitch.v

own-scan-flush: $(OWN)/cell_aliases.v
	@mkdir -p $(OWN)/scan && rm -f $(OWN)/scan/flush.log $(OWN)/scan/chains.args
	python3 scripts/own_scan_flush.py trace $(STITCHED_NETLIST) $(OWN)/scan/chains.args
	-$(POPPY) $(GATE_OPTIONS) $(STITCHED_NETLIST) $(GATE_MODELS) tests/own/scan_flush_tb.sv --top scan_flush_tb \
	    -f $(OWN)/scan/chains.args > $(OWN)/scan/flush.log 2>&1
	python3 scripts/own_scan_flush.py judge $(OWN)/scan/flush.log $(OWN)/scan/chains.args \
	    --stitch-log build/flow/logs/scan_stitch.log

# clock gating and Vt shares
SYNTH_NETLIST = $(FLOW_RESULTS)/synth.v

own-gating-vt:
	python3 scripts/own_gating_vt.py synth=$(SYNTH_NETLIST) placed=$(PLACED_NETLIST)

# every bench run on the RTL, then latency constancy over their figures
BENCH_RUNS = $(OWN)/bench/runs.txt

own-bench:
	@mkdir -p $(OWN)/bench && rm -f $(OWN)/bench/run.*.log
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_RUNS)
	period=$$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'); \
	while read -r run; do \
	    name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	    $(POPPY) $(RTL_SOURCES) tb/ilf_tb.sv -Irtl -Itb --top ilf_tb $$run +period_ns=$$period \
	        > $(OWN)/bench/run.$$name.log 2>&1; \
	    echo "$$name: $$(grep -E '^BENCH' $(OWN)/bench/run.$$name.log | tail -1)"; \
	done < $(BENCH_RUNS)

own-latency: own-bench
	python3 scripts/own_latency.py $(OWN)/bench

# power ratios on the final netlist, with extracted parasitics
# The workload's windows come from its RTL run, which clocks exactly as the netlist does.
POWER_NETLIST = build/flow/final/ilf_top.v
POWER_DEF = build/flow/final/ilf_top.def
POWER_DB =
POWER_SPEF = build/flow/final/ilf_top.spef
POWER_DIR = $(OWN)/power
POWER_PROBE = --registers-only

own-power: $(OWN)/cell_aliases.v
	@mkdir -p $(POWER_DIR) && rm -f $(POWER_DIR)/*.activity $(POWER_DIR)/*.saif $(POWER_DIR)/windows.args
	@for input in $(POWER_NETLIST) $(POWER_DEF) $(POWER_DB) $(POWER_SPEF); do \
	    test -f $$input || { echo "FAIL power: no $$input (the check needs the routed layout)"; exit 1; }; \
	done
	test -f $(OWN)/bench/run.test=workload.log || $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) own-bench
	python3 scripts/own_power_probe.py windows $(OWN)/bench/run.test=workload.log $(POWER_DIR)/windows.args
	python3 scripts/own_power_probe.py probe $(POWER_PROBE) $(POWER_NETLIST) $(POWER_DIR)
	-$(POPPY) $(GATE_OPTIONS) $(POWER_NETLIST) $(GATE_MODELS) tb/ilf_tb.sv $(POWER_DIR)/power_probe.sv -Itb \
	    --top ilf_tb --top power_probe +test=workload +period_ns=0.941 +activity_dir=$(POWER_DIR) \
	    -f $(POWER_DIR)/windows.args > $(POWER_DIR)/workload.log 2>&1
	python3 scripts/own_power_probe.py saif $(POWER_DIR)
	INPUT_DB=$(POWER_DB) INPUT_DEF=$(if $(POWER_DB),,$(POWER_DEF)) SPEF_FILE=$(POWER_SPEF) NUM_CORES=$(OWN_THREADS) \
	    ACTIVITY_DIR=$(POWER_DIR) REPORTS_DIR=$(POWER_DIR)/reports \
	    laypnr -threads $(OWN_THREADS) -no_splash -exit scripts/own_power.tcl > $(POWER_DIR)/power.log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|FAIL|PASS|parasitics)' $(POWER_DIR)/power.log; exit $$status

# trial on the placed database, with parasitics estimated from the placement
own-power-placed:
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) own-power POWER_NETLIST=$(PLACED_NETLIST) \
	    POWER_DB=$(FLOW_RESULTS)/detail_place.odb POWER_DEF= POWER_SPEF= POWER_DIR=$(OWN)/power_placed
