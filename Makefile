DESIGN       ?= design.json
LANES        ?= 3
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow
OPENROAD     ?= openroad
SIGNOFF      ?= signoff

TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

SYNTH_DIR     := $(FLOW_DIR)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
REPORT_DIR    := $(FLOW_DIR)/reports
LOG_DIR       := $(FLOW_DIR)/logs
FUNC_SDC      := constraints/$(TOP).func.sdc
SDC_FILES     := $(wildcard constraints/*.sdc)
LAYOUT_TCL    := flow/load.tcl flow/settings.tcl flow/read_constraints.tcl

export PLATFORM_DIR FLOW_DIR REPORT_DIR TOP FUNC_SDC SYNTH_NETLIST

.PHONY: all synth floorplan place eqcheck early check-floorplan check-floorplan-bad counts clean FORCE
all: place

# INPUT KEYS
# A stage runs again only when the content of its inputs or settings changes. Its key file is
# rewritten, and so made newer, only then.
define key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

# SIMULATION
# The testbench runs of design.json, each in its own process, on the RTL with the simulation
# models of the SRAM and the clock gate. TEST=name runs one.
SIM_DIR     ?= build/sim
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
SIM_MODELS  := $(wildcard tb/models/*.sv)
TEST        ?=

.PHONY: sim
sim: $(SIM_DIR)/obj/$(BENCH_TOP)
	tb/run_bench.sh "$(TEST)" $(SIM_DIR)/obj/$(BENCH_TOP) $(SIM_DIR)

$(SIM_DIR)/obj/$(BENCH_TOP): $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj -o $(BENCH_TOP) \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || { tail -20 $(SIM_DIR)/build.log; exit 1; }

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.key: FORCE
	$(call key,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),TOP=$(TOP) LANES=$(LANES) THREADS=$(THREADS) $(PLATFORM_DIR))

# LAYOUT STAGES
# Each stage is one session of the router's Tcl and leaves a database and a DEF.
define stage
$(FLOW_DIR)/$(1).key: $(2) FORCE
	$$(call key,$(2) $(3) $(4) $(LAYOUT_TCL) $(SDC_FILES),THREADS=$(THREADS) $(PLATFORM_DIR))

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(FLOW_DIR)/$(1).key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$$(PNR) $(3) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,2_floorplan,$(SYNTH_NETLIST),flow/floorplan.tcl,flow/pdn.tcl flow/check_macros.tcl))
$(eval $(call stage,3_scan,$(FLOW_DIR)/2_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call stage,4_gpl,$(FLOW_DIR)/3_scan.odb,flow/global_place.tcl))
$(eval $(call stage,5_stitch,$(FLOW_DIR)/4_gpl.odb,flow/scan_stitch.tcl))
$(eval $(call stage,6_place,$(FLOW_DIR)/5_stitch.odb,flow/place.tcl,flow/check_macros.tcl))

floorplan: $(FLOW_DIR)/2_floorplan.def
place: $(FLOW_DIR)/6_place.def

# CHECKS
early: $(FLOW_DIR)/6_place.def
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/6_place.def

check-floorplan: $(FLOW_DIR)/6_place.def
	DEF=$(FLOW_DIR)/6_place.def \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

# The committed bad case must fail the check, and for each fault that it plants.
check-floorplan-bad: $(FLOW_DIR)/6_place.def
	@! DEF=$(FLOW_DIR)/6_place.def EDITS=tests/cases/floorplan_bad/edits.tcl \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(LOG_DIR)/check_floorplan_bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/floorplan_bad/expected.txt
	@grep '^FAIL' $(LOG_DIR)/check_floorplan_bad.log
	@echo "check-floorplan rejects the bad case"

clean:
	rm -rf $(FLOW_DIR) build/signoff/$(TOP).early
