# Commands of the synthesis, layout and equivalence tools, and the rules that run them.
SYNTH_SCRIPT := tools/synth.tcl

# Layout stages are OpenROAD Tcl, run by the router with a pinned thread count so runs repeat.
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Estimates from the clock tree on follow the extraction rules, which the router can read.
ESTIMATE_TCL := tools/estimate.tcl
export ESTIMATE_TCL

# Hold repair on global routes pads only the ends under its margin, not those that meet it
# narrowly (RSZ-9495).
HOLD_REPAIR_OPTIONS := -hold_missed_only
export HOLD_REPAIR_OPTIONS

# SYNTHESIS
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.key
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_DIR=$(SYNTH_DIR) LANES=$(LANES) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	  gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h FLOW-040 $(SYNTH_DIR)/synth.log

# CELL COUNTS
# Synthesis at both legal lane counts, for the choice of LANES.
counts:
	@for lanes in 3 2; do \
	  mkdir -p $(FLOW_DIR)/counts/lanes$$lanes; \
	  SYNTH_DIR=$(FLOW_DIR)/counts/lanes$$lanes LANES=$$lanes THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	    gatesyn $(SYNTH_SCRIPT) > $(FLOW_DIR)/counts/lanes$$lanes/synth.log 2>&1 || exit 1; \
	done
	@echo "| LANES | cells | registers | area um2 |"
	@for lanes in 3 2; do \
	  awk -v lanes=$$lanes '/^cells/{c=$$2} /^registers/{r=$$2} /^area/{a=$$2} END{printf "| %s | %s | %s | %s |\n", lanes, c, r, a}' \
	    $(FLOW_DIR)/counts/lanes$$lanes/results.rpt; \
	done

# EQUIVALENCE
# The last netlist of the flow against the RTL. Only exit 0 passes.
equivalence: $(FLOW_DIR)/6_place.odb
	EQUIV_DIR=$(FLOW_DIR)/eqcheck NETLIST=$(FLOW_DIR)/6_place.v STAGES=$(SYNTH_DIR)/stages LANES=$(LANES) \
	  THREADS=$(THREADS) BUDGET=1200 RTL_FILES="$(RTL_FILES)" tools/eqcheck.sh

# SIMULATION CHECKS
# A bench from a file list, in four states from unknown values. Netlists run with the kit's cell
# models and their specify blocks off, since the checks judge function and not timing.
simulate = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1
simulate_gates = poppy sim -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) -f $(2) $(3) > $(4) 2>&1

# TESTBENCH
# The bench runs of design.json in four states, one process a run; compile and run take about a
# second each.
SIM_RUN = poppy sim --timescale 1ns/1ps --threads 4 --top $(BENCH_TOP) -f $(SIM_DIR)/files.f
