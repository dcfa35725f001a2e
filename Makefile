DESIGN       ?= design.json
LANES        ?= 3
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR     ?= build/flow
RELEASE_DIR  ?= build/flow
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
SETTINGS     ?= flow/settings.tcl

TOP       := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

SYNTH_DIR     := $(FLOW_DIR)/1_synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
REPORT_DIR    := $(FLOW_DIR)/reports
LOG_DIR       := $(FLOW_DIR)/logs
FUNC_SDC      ?= constraints/$(TOP).func.sdc
SCAN_SDC      ?= constraints/$(TOP).scan.sdc
SDC_FILES     ?= $(FUNC_SDC) constraints/$(TOP).ports.sdc $(SCAN_SDC)
LAYOUT_TCL    := flow/load.tcl $(SETTINGS) flow/read_constraints.tcl flow/spares.tcl

export PLATFORM_DIR FLOW_DIR REPORT_DIR TOP FUNC_SDC SCAN_SDC SYNTH_NETLIST SETTINGS

.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-bad counts clean FORCE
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

.PHONY: sim sim-verilator
sim: $(SIM_DIR)/files.f
	tb/run_bench.sh "$(TEST)" "$(SIM_RUN)" $(SIM_DIR)

$(SIM_DIR)/files.f: $(DESIGN)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $@

# The sign-off command runs the bench in Verilator, so the same runs are kept working there.
sim-verilator: $(SIM_DIR)/obj/$(BENCH_TOP)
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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_place.def

check-floorplan: $(FLOW_DIR)/6_place.def
	DEF=$(FLOW_DIR)/6_place.def \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

# The committed bad case must fail the check, and for each fault that it plants.
FLOORPLAN_BAD_EXPECTED ?= tests/cases/floorplan_bad/expected.txt
FLOORPLAN_BAD_EDITS    ?= tests/cases/floorplan_bad/edits.tcl
check-floorplan-bad: $(FLOW_DIR)/6_place.def
	@! DEF=$(FLOW_DIR)/6_place.def EDITS=$(FLOORPLAN_BAD_EDITS) \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(LOG_DIR)/check_floorplan_bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < $(FLOORPLAN_BAD_EXPECTED)
	@grep '^FAIL' $(LOG_DIR)/check_floorplan_bad.log
	@echo "check-floorplan rejects the bad case"

clean:
	rm -rf $(FLOW_DIR) build/signoff/$(TOP).early

# DESIGN CHECKS
# Checks of what sign-off does not judge: scan shift through every chain, known control outputs
# after reset, the SRAM read paths, and a clock-tree report. Each has a bad case under
# tests/cases that it must reject.
CHECK_DIR      ?= build/checks
CHECK_THREADS  ?= 4
SCAN_NETLIST   ?= $(FLOW_DIR)/6_place.v
SCAN_CHAINS    ?= $(FLOW_DIR)/scan_chains.txt
RESET_NETLIST  ?= $(SYNTH_NETLIST)
CHECK_DEF      ?= $(FLOW_DIR)/6_place.def
CHECK_SPEF     ?=
READ_CORNERS   ?= SS TT FF
READ_GATES     ?= 4
READ_CAPTURE   ?= u_window.g_capture[%d].
CLOCK_CORNERS  ?= SS TT FF
CLOCKS         ?= core_clk axi_clk
SRAM_MODEL     := tb/models/fakeram_256x64.sv
CELL_MODELS    := $(foreach vt,R L SL,$(CHECK_DIR)/cells/asap7_$(vt).v)

.PHONY: check-scan check-scan-bad check-reset-x check-reset-x-rtl check-reset-x-gates check-reset-x-bad \
        check-read-paths check-read-paths-bad report-clocks

$(FLOW_DIR)/6_place.v: $(FLOW_DIR)/6_place.def ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/5_stitch.def ;

# The kit models only the RVT cells. Copies renamed for LVT and SLVT are made at run time, with
# the same functions.
$(CHECK_DIR)/cells/asap7_%.v: $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# SCAN SHIFT
# $(call scan_lists,NETLIST,CHAIN REPORT,FOLDER) writes the file list and the expected chains.
define scan_lists
	@mkdir -p $(3)
	python3 checks/scan_chains.py $(1) $(2) > $(3)/chains.f
	printf '%s\n' tb/scan_shift_tb.sv $(1) $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) > $(3)/files.f
endef

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	$(call scan_lists,$(SCAN_NETLIST),$(SCAN_CHAINS),$(CHECK_DIR)/scan)
	$(call simulate_gates,scan_shift_tb,$(CHECK_DIR)/scan/files.f,-f $(CHECK_DIR)/scan/chains.f,$(CHECK_DIR)/scan/shift.log) \
	  || { grep '^FAIL' $(CHECK_DIR)/scan/shift.log; tail -3 $(CHECK_DIR)/scan/shift.log; exit 1; }
	@grep -E '^(chain|BENCH)' $(CHECK_DIR)/scan/shift.log

# The bad case is a short script that plants chain faults in a copy of the netlist.
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_bad
	python3 tests/cases/scan_bad/edit.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECK_DIR)/scan_bad/netlist.v
	$(call scan_lists,$(CHECK_DIR)/scan_bad/netlist.v,$(SCAN_CHAINS),$(CHECK_DIR)/scan_bad)
	! $(call simulate_gates,scan_shift_tb,$(CHECK_DIR)/scan_bad/files.f,-f $(CHECK_DIR)/scan_bad/chains.f,$(CHECK_DIR)/scan_bad/shift.log)
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/scan_bad/shift.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/scan_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/scan_bad/shift.log
	@echo "check-scan rejects the bad case"

# RESET TO KNOWN OUTPUTS
check-reset-x: check-reset-x-rtl check-reset-x-gates

check-reset-x-rtl: $(RTL_FILES) $(SIM_MODELS) tb/reset_x_tb.sv
	@mkdir -p $(CHECK_DIR)/reset
	printf '%s\n' tb/reset_x_tb.sv $(RTL_FILES) $(SIM_MODELS) > $(CHECK_DIR)/reset/rtl.f
	$(call simulate,reset_x_tb,$(CHECK_DIR)/reset/rtl.f,,$(CHECK_DIR)/reset/rtl.log) || { grep '^FAIL' $(CHECK_DIR)/reset/rtl.log; tail -3 $(CHECK_DIR)/reset/rtl.log; exit 1; }
	@tail -2 $(CHECK_DIR)/reset/rtl.log

check-reset-x-gates: $(RESET_NETLIST) $(CELL_MODELS) tb/reset_x_tb.sv
	@mkdir -p $(CHECK_DIR)/reset
	printf '%s\n' tb/reset_x_tb.sv $(RESET_NETLIST) $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) > $(CHECK_DIR)/reset/gates.f
	$(call simulate_gates,reset_x_tb,$(CHECK_DIR)/reset/gates.f,,$(CHECK_DIR)/reset/gates.log) || { grep '^FAIL' $(CHECK_DIR)/reset/gates.log; tail -3 $(CHECK_DIR)/reset/gates.log; exit 1; }
	@tail -2 $(CHECK_DIR)/reset/gates.log

# The bad case is a bench variant that never asserts either reset.
check-reset-x-bad: $(RTL_FILES) $(SIM_MODELS) tb/reset_x_tb.sv
	@mkdir -p $(CHECK_DIR)/reset_bad
	printf '%s\n' tb/reset_x_tb.sv $(RTL_FILES) $(SIM_MODELS) > $(CHECK_DIR)/reset_bad/rtl.f
	! $(call simulate,reset_x_tb,$(CHECK_DIR)/reset_bad/rtl.f,-f tests/cases/reset_x_bad/plusargs.f,$(CHECK_DIR)/reset_bad/rtl.log)
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/reset_bad/rtl.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/reset_x_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/reset_bad/rtl.log
	@echo "check-reset-x rejects the bad case"

# ERR_COUNT SATURATION
# From release 1.4 the count holds at 0xFFFF. The check drives it past the limit with stray tiles at
# one a cycle, which is far too long for a bench run, on the RTL and a netlist. The bad case is
# release 1.3's RTL, whose count wraps and ignores writes.
ERR_COUNT_NETLIST ?= $(SYNTH_NETLIST)
ERR_COUNT_BAD_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

.PHONY: check-err-count check-err-count-rtl check-err-count-gates check-err-count-bad
check-err-count: check-err-count-rtl check-err-count-gates

check-err-count-rtl: $(RTL_FILES) $(SIM_MODELS) tb/err_count_saturation_tb.sv
	@mkdir -p $(CHECK_DIR)/err_count
	printf '%s\n' tb/err_count_saturation_tb.sv $(RTL_FILES) $(SIM_MODELS) > $(CHECK_DIR)/err_count/rtl.f
	$(call simulate,err_count_saturation_tb,$(CHECK_DIR)/err_count/rtl.f,,$(CHECK_DIR)/err_count/rtl.log) \
	  || { grep '^FAIL' $(CHECK_DIR)/err_count/rtl.log; tail -3 $(CHECK_DIR)/err_count/rtl.log; exit 1; }
	@grep -E '^(BENCH|[0-9]+ stray)' $(CHECK_DIR)/err_count/rtl.log

check-err-count-gates: $(ERR_COUNT_NETLIST) $(CELL_MODELS) tb/err_count_saturation_tb.sv
	@mkdir -p $(CHECK_DIR)/err_count
	printf '%s\n' tb/err_count_saturation_tb.sv $(ERR_COUNT_NETLIST) $(SRAM_MODEL) $(addprefix -v ,$(CELL_MODELS)) > $(CHECK_DIR)/err_count/gates.f
	$(call simulate_gates,err_count_saturation_tb,$(CHECK_DIR)/err_count/gates.f,,$(CHECK_DIR)/err_count/gates.log) \
	  || { grep '^FAIL' $(CHECK_DIR)/err_count/gates.log; tail -3 $(CHECK_DIR)/err_count/gates.log; exit 1; }
	@grep -E '^(BENCH|[0-9]+ stray)' $(CHECK_DIR)/err_count/gates.log

check-err-count-bad: $(SIM_MODELS) tb/err_count_saturation_tb.sv
	@mkdir -p $(CHECK_DIR)/err_count_bad
	printf '%s\n' tb/err_count_saturation_tb.sv $(ERR_COUNT_BAD_RTL) $(SIM_MODELS) > $(CHECK_DIR)/err_count_bad/rtl.f
	! $(call simulate,err_count_saturation_tb,$(CHECK_DIR)/err_count_bad/rtl.f,,$(CHECK_DIR)/err_count_bad/rtl.log)
	@grep -qF 'ERR_COUNT after error 65536 reads 00000000' $(CHECK_DIR)/err_count_bad/rtl.log
	@grep -qF 'ERR_COUNT after a write with no strobes reads 00001000' $(CHECK_DIR)/err_count_bad/rtl.log
	@grep '^FAIL' $(CHECK_DIR)/err_count_bad/rtl.log
	@echo "check-err-count rejects the bad case"

# SRAM READ PATHS
read_paths = DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) CORNERS="$(READ_CORNERS)" READ_GATES=$(READ_GATES) \
  CAPTURE='$(READ_CAPTURE)' EDITS=$(1) $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/read_paths.tcl

check-read-paths: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/read_paths
	$(call read_paths,) > $(CHECK_DIR)/read_paths/check.log 2>&1 || { grep '^FAIL' $(CHECK_DIR)/read_paths/check.log; tail -3 $(CHECK_DIR)/read_paths/check.log; exit 1; }
	@sed -n '/^macro /,$$p' $(CHECK_DIR)/read_paths/check.log

check-read-paths-bad: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/read_paths
	! $(call read_paths,tests/cases/read_paths_bad/edits.tcl) > $(CHECK_DIR)/read_paths/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/read_paths/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/read_paths_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/read_paths/bad.log
	@echo "check-read-paths rejects the bad case"

# SLVT SHARE
# Counted on the DEF that is signed off, because the tree, routing and ECO repair change it after
# placement.
.PHONY: check-slvt check-slvt-bad
check-slvt: $(CHECK_DEF)
	python3 checks/slvt_share.py $(CHECK_DEF)

check-slvt-bad: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/slvt
	python3 tests/cases/slvt_bad/edit.py $(CHECK_DEF) $(CHECK_DIR)/slvt/bad.def
	@! python3 checks/slvt_share.py $(CHECK_DIR)/slvt/bad.def > $(CHECK_DIR)/slvt/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/slvt/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/slvt_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/slvt/bad.log
	@echo "check-slvt rejects the bad case"

# SLACK CLASSES
# Setup endpoints of the functional mode under SLACK_MARGIN ps at SS, grouped by register family,
# on a placed DEF with ideal clocks or on a routed one with its SPEF, and the worst path into each
# group of pins in SLACK_PATHS and out of each in SLACK_FROM. SLACK_DELAY=min SLACK_CORNER=FF gives
# the hold endpoints at FF instead.
SLACK_MARGIN ?= 0
SLACK_PATHS  ?=
SLACK_FROM   ?=
SLACK_DELAY  ?= max
SLACK_CORNER ?= SS
.PHONY: slack-classes
slack-classes: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/slack
	DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) CORNERS=$(SLACK_CORNER) DELAY=$(SLACK_DELAY) MARGIN=$(SLACK_MARGIN) \
	  PATHS='$(SLACK_PATHS)' FROM='$(SLACK_FROM)' \
	  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/slack_classes.tcl > $(CHECK_DIR)/slack/classes.log 2>&1 \
	  || { tail -5 $(CHECK_DIR)/slack/classes.log; exit 1; }
	@sed -n '/^slack classes/,$$p' $(CHECK_DIR)/slack/classes.log

# CLOCK TREE REPORT
# One session a corner, because a clock pin's arrival is read as the worst over the loaded corners.
# Before the tree is built the figures are those of the bare clock nets.
report-clocks: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)/clocks
	for corner in $(CLOCK_CORNERS); do \
	  DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) CORNERS=$$corner CLOCKS="$(CLOCKS)" \
	    $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/clock_report.tcl > $(CHECK_DIR)/clocks/$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/clocks/$$corner.log; exit 1; }; \
	  sed -n '/^clock /,$$p' $(CHECK_DIR)/clocks/$$corner.log > $(CHECK_DIR)/clocks/$$corner.rpt; \
	done
	@cat $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clocks/$(corner).rpt)

# CLOCK TREE AND ROUTING
# Two corners and two modes from here on: SS for setup, FF for hold, with the SRAM's typical view
# in both, each timed with the functional and the shift constraints.
CORNER_TCL := flow/load_corners.tcl flow/report_corners.tcl flow/clock_match.tcl $(ESTIMATE_TCL) tools/tools.mk

$(eval $(call stage,7_cts,$(FLOW_DIR)/6_place.odb,flow/cts.tcl,$(CORNER_TCL) flow/check_macros.tcl))
$(eval $(call stage,8_route,$(FLOW_DIR)/7_cts.odb,flow/route.tcl,$(CORNER_TCL) flow/check_macros.tcl))

.PHONY: cts route
cts: $(FLOW_DIR)/7_cts.def
route: $(FLOW_DIR)/8_route.def
$(eval $(call stage,10_eco,$(FLOW_DIR)/8_route.odb,flow/eco.tcl,$(CORNER_TCL) flow/check_macros.tcl))

# GDS
# The routed DEF is streamed with the platform's layer map, and the cells' own layouts are merged
# in as instances.
KLAYOUT ?= klayout
STREAM  := flow/stream_gds.py

define stream
$(FLOW_DIR)/$(1).gds.key: $(FLOW_DIR)/$(2).def FORCE
	$$(call key,$(FLOW_DIR)/$(2).def $(STREAM),$(PLATFORM_DIR))

$(FLOW_DIR)/$(1).gds: $(FLOW_DIR)/$(1).gds.key
	@mkdir -p $(LOG_DIR)
	$(KLAYOUT) -zz -r $(STREAM) -rd def_file=$(FLOW_DIR)/$(2).def -rd out=$$@ -rd platform=$(PLATFORM_DIR) \
	  -rd top=$(TOP) > $(LOG_DIR)/$(1)_gds.log 2>&1 || { tail -20 $(LOG_DIR)/$(1)_gds.log; exit 1; }
endef

$(eval $(call stream,9_final,8_route))
$(eval $(call stream,10_eco,10_eco))

# FINAL SET
# The routed layout under fixed names, for sign-off. The ECO stage runs first, and its layout is
# the final set when it changed any net, the routed stage's otherwise. The choice is read from
# the ECO's record in a second make, after that stage has run. Files are copied only when their
# content changes.
FINAL_DIR   := $(FLOW_DIR)/final
FINAL_FILES := $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP)_pg.v $(FINAL_DIR)/$(TOP).gds
FINAL_STAGE  = $(if $(filter-out 0,$(shell cat $(FLOW_DIR)/10_eco.changes 2>/dev/null || echo 0)),10_eco,8_route)
FINAL_GDS    = $(if $(filter 10_eco,$(FINAL_STAGE)),10_eco,9_final)

$(FLOW_DIR)/10_eco.changes: $(FLOW_DIR)/10_eco.def ;

$(FINAL_DIR)/$(TOP).odb: $(FLOW_DIR)/$(FINAL_STAGE).odb
$(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP)_pg.v: $(FLOW_DIR)/$(FINAL_STAGE).def
$(FINAL_DIR)/$(TOP).gds: $(FLOW_DIR)/$(FINAL_GDS).gds
$(FINAL_FILES): FORCE
	@mkdir -p $(FINAL_DIR)
	@source=$(FLOW_DIR)/$(if $(filter %.gds,$@),$(FINAL_GDS).gds,$(FINAL_STAGE)$(subst $(TOP),,$(notdir $@))); \
	  cmp -s $$source $@ || { echo "final: $(notdir $@) from $$source"; cp $$source $@; }

.PHONY: gds final final-set eco picture
gds: $(FLOW_DIR)/9_final.gds
final: $(FLOW_DIR)/10_eco.changes
	@$(MAKE) --no-print-directory final-set
final-set: $(FINAL_FILES)
	@cat $(REPORT_DIR)/$(if $(filter 10_eco,$(FINAL_STAGE)),eco,route).rpt
eco: $(FLOW_DIR)/10_eco.gds

# HAND-OFF
# The block's views for the level above: GDS, netlist, abstract, the SDC of each mode as written
# after the tree, SPEF for each corner, Liberty for each corner and mode, and the parent's
# constraint on rst_n for each corner. Each model is written in a session of its own, from its
# mode's written SDC without the driving cells.
HANDOFF_DIR     := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func scan
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .v .lef) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_rst_n_$(corner).sdc) \
                   $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
RAW_LEF         := $(FLOW_DIR)/handoff_raw.lef

.PHONY: handoff handoff-files
handoff: final
	@$(MAKE) --no-print-directory handoff-files
handoff-files: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

$(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# The functional session also writes the raw abstract.
$(HANDOFF_DIR)/$(TOP).func.sdc $(RAW_LEF) &: $(FINAL_DIR)/$(TOP).odb flow/handoff.tcl flow/load.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	MODE_SDC=$(FUNC_SDC) HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP).func.sdc RAW_LEF=$(RAW_LEF) FINAL_ODB=$(FINAL_DIR)/$(TOP).odb \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_func.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_func.log; exit 1; }

$(HANDOFF_DIR)/$(TOP).scan.sdc: $(FINAL_DIR)/$(TOP).odb flow/handoff.tcl flow/load.tcl $(SDC_FILES)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	MODE_SDC=$(SCAN_SDC) HANDOFF_SDC=$@ FINAL_ODB=$(FINAL_DIR)/$(TOP).odb \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_scan.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_scan.log; exit 1; }

# The raw abstract blocks every layer in use over the die, M8 and M9 and the implants too.
$(HANDOFF_DIR)/$(TOP).lef: $(RAW_LEF) $(FINAL_DIR)/$(TOP).def flow/handoff_abstract.py
	python3 flow/handoff_abstract.py $(RAW_LEF) $(FINAL_DIR)/$(TOP).def $@

$(FLOW_DIR)/handoff_%.sdc: $(HANDOFF_DIR)/$(TOP).%.sdc
	grep -v '^set_driving_cell' $< > $@

# $(call model,MODE,CORNER): the functional session of a corner extracts and writes its SPEF, which
# the shift session reads, and the parent's constraint on rst_n.
define model
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib $(if $(filter func,$(1)),$(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_DIR)/$(TOP)_rst_n_$(2).sdc) &: \
    $(FINAL_DIR)/$(TOP).odb $(FLOW_DIR)/handoff_$(1).sdc flow/handoff_model.tcl $(if $(filter func,$(1)),,$(HANDOFF_DIR)/$(TOP)_$(2).spef)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	MODE=$(1) CORNER=$(2) FINAL_ODB=$(FINAL_DIR)/$(TOP).odb MODEL_SDC=$(FLOW_DIR)/handoff_$(1).sdc \
	  SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef MODEL_LIB=$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib \
	  RESET_SDC=$(HANDOFF_DIR)/$(TOP)_rst_n_$(2).sdc $$(PNR) flow/handoff_model.tcl > $(LOG_DIR)/handoff_$(1)_$(2).log 2>&1 || { tail -20 $(LOG_DIR)/handoff_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model,$(mode),$(corner)))))

# HAND-OFF CHECKS
# The abstract against the final DEF, and each timing model in a generated parent that puts a
# register on every port, against the block's own timing of the same ports on the routed layout.
# The parent sources the corner's constraint on rst_n, whose maximum delay to the pin must match
# what the block leaves of its own bound.
# The block's session takes each input's slew from the parent's, so it runs second. It runs in
# the router, whose timer wrote the models, because OpenSTA passes no edge through a clock gate
# with its test enable held high and so leaves most shift paths untimed. Each check has a bad
# case that it must reject.
HANDOFF_CHECK_DIR     := $(CHECK_DIR)/handoff
HANDOFF_CHECK_CORNERS ?= SS TT FF
PORT_FLOP             := DFFHQNx1_ASAP7_75t_R
CLOCK_PORTS           := clk axi_aclk
MODEL_BAD_MODE        := func
MODEL_BAD_CORNER      := SS
ARC_TCL               := checks/handoff_arcs.tcl

parent_timing = CORNER=$(2) TOP=$(TOP) PORT_FLOP=$(PORT_FLOP) CLOCK_PORTS="$(CLOCK_PORTS)" ABSTRACT=$(HANDOFF_DIR)/$(TOP).lef \
  PARENT=$(HANDOFF_CHECK_DIR)/parent.v MODEL_LIB=$(3) MODE_SDC=$(HANDOFF_DIR)/$(TOP).$(1).sdc ARCS=$(4).arcs SLEWS=$(4).slews \
  RESET_SDC=$(5) $(OPENROAD) -no_splash -exit checks/handoff_parent.tcl > $(4).log 2>&1

.PHONY: handoff-check check-handoff-abstract check-handoff-abstract-bad check-handoff-model check-handoff-model-bad
HANDOFF_CHECKS := check-handoff-abstract check-handoff-abstract-bad check-handoff-model check-handoff-model-bad

# Every check and bad case runs, whatever an earlier one gave, and the summary counts them.
handoff-check:
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "pass $$check"; else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "handoff-check: $$(( $(words $(HANDOFF_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

check-handoff-abstract: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).def
	python3 checks/handoff_abstract.py $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).def $(TOP)

ABSTRACT_BAD_EXPECTED ?= tests/cases/handoff_abstract_bad/expected.txt
check-handoff-abstract-bad: $(HANDOFF_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/handoff_abstract_bad/edit.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CHECK_DIR)/abstract_bad.lef
	@! python3 checks/handoff_abstract.py $(HANDOFF_CHECK_DIR)/abstract_bad.lef $(FINAL_DIR)/$(TOP).def $(TOP) \
	  > $(HANDOFF_CHECK_DIR)/abstract_bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(HANDOFF_CHECK_DIR)/abstract_bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < $(ABSTRACT_BAD_EXPECTED)
	@grep '^FAIL' $(HANDOFF_CHECK_DIR)/abstract_bad.log
	@echo "check-handoff-abstract rejects the bad case"

$(HANDOFF_CHECK_DIR)/parent.v: $(HANDOFF_DIR)/$(TOP).lef checks/handoff_parent_netlist.py
	@mkdir -p $(@D)
	python3 checks/handoff_parent_netlist.py $< $(TOP) "$(CLOCK_PORTS)" $(PORT_FLOP) > $@.new && mv $@.new $@

# $(call port_timing,MODE,CORNER): the parent's arcs and slews, then the block's own arcs.
define port_timing
$(HANDOFF_CHECK_DIR)/parent_$(1)_$(2).arcs $(HANDOFF_CHECK_DIR)/parent_$(1)_$(2).slews &: $(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib \
    $(HANDOFF_DIR)/$(TOP)_rst_n_$(2).sdc $(HANDOFF_CHECK_DIR)/parent.v $(HANDOFF_DIR)/$(TOP).$(1).sdc checks/handoff_parent.tcl $(ARC_TCL)
	$$(call parent_timing,$(1),$(2),$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib,$(HANDOFF_CHECK_DIR)/parent_$(1)_$(2),$(HANDOFF_DIR)/$(TOP)_rst_n_$(2).sdc) \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/parent_$(1)_$(2).log; exit 1; }

$(HANDOFF_CHECK_DIR)/block_$(1)_$(2).arcs: $(HANDOFF_CHECK_DIR)/parent_$(1)_$(2).slews $(FINAL_DIR)/$(TOP).def \
    $(HANDOFF_DIR)/$(TOP)_$(2).spef $(FLOW_DIR)/handoff_$(1).sdc checks/handoff_block.tcl $(ARC_TCL)
	CORNER=$(2) DEF=$(FINAL_DIR)/$(TOP).def SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef MODEL_SDC=$(FLOW_DIR)/handoff_$(1).sdc \
	  SLEWS=$(HANDOFF_CHECK_DIR)/parent_$(1)_$(2).slews ARCS=$$@.new \
	  $$(PNR) checks/handoff_block.tcl > $(HANDOFF_CHECK_DIR)/block_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/block_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval $(call port_timing,$(mode),$(corner)))))

check-handoff-model: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                       $(HANDOFF_CHECK_DIR)/parent_$(mode)_$(corner).arcs $(HANDOFF_CHECK_DIR)/block_$(mode)_$(corner).arcs))
	@failed=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CHECK_CORNERS); do \
	  log=$(HANDOFF_CHECK_DIR)/model_$${mode}_$$corner.log; \
	  python3 checks/handoff_compare.py $$mode $$corner $(HANDOFF_CHECK_DIR)/block_$${mode}_$$corner.arcs \
	    $(HANDOFF_CHECK_DIR)/parent_$${mode}_$$corner.arcs > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -e '^FAIL' -e '^bound' -e ' compared' -e '^check_' $$log; \
	done; done; \
	test $$failed -eq 0

# The bad case is a copy of one model and of its corner's rst_n constraint with planted faults,
# timed against the same block arcs.
check-handoff-model-bad: $(HANDOFF_CHECK_DIR)/block_$(MODEL_BAD_MODE)_$(MODEL_BAD_CORNER).arcs
	python3 tests/cases/handoff_model_bad/edit.py $(HANDOFF_DIR)/$(TOP)_$(MODEL_BAD_MODE)_$(MODEL_BAD_CORNER).lib \
	  $(HANDOFF_CHECK_DIR)/model_bad.lib $(HANDOFF_DIR)/$(TOP)_rst_n_$(MODEL_BAD_CORNER).sdc $(HANDOFF_CHECK_DIR)/rst_n_bad.sdc
	$(call parent_timing,$(MODEL_BAD_MODE),$(MODEL_BAD_CORNER),$(HANDOFF_CHECK_DIR)/model_bad.lib,$(HANDOFF_CHECK_DIR)/parent_bad,$(HANDOFF_CHECK_DIR)/rst_n_bad.sdc) \
	  || { tail -5 $(HANDOFF_CHECK_DIR)/parent_bad.log; exit 1; }
	@! python3 checks/handoff_compare.py $(MODEL_BAD_MODE) $(MODEL_BAD_CORNER) $< $(HANDOFF_CHECK_DIR)/parent_bad.arcs \
	  > $(HANDOFF_CHECK_DIR)/model_bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(HANDOFF_CHECK_DIR)/model_bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/handoff_model_bad/expected.txt
	@grep '^FAIL' $(HANDOFF_CHECK_DIR)/model_bad.log
	@echo "check-handoff-model rejects the bad case"

# PINS OF THE ABSTRACT
# A grade's abstract must carry exactly the pins of release 1.0's, so that it drops into the same
# channel. The bad case moves one pin in a copy of the abstract.
.PHONY: check-handoff-pins check-handoff-pins-bad
check-handoff-pins: $(HANDOFF_DIR)/$(TOP).lef $(RELEASE_DIR)/handoff/$(TOP).lef
	python3 checks/lef_pins.py $^

check-handoff-pins-bad: $(HANDOFF_DIR)/$(TOP).lef $(RELEASE_DIR)/handoff/$(TOP).lef
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/lef_pins_bad/edit.py $< $(HANDOFF_CHECK_DIR)/pins_bad.lef
	@! python3 checks/lef_pins.py $(HANDOFF_CHECK_DIR)/pins_bad.lef $(RELEASE_DIR)/handoff/$(TOP).lef > $(HANDOFF_CHECK_DIR)/pins_bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(HANDOFF_CHECK_DIR)/pins_bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/lef_pins_bad/expected.txt
	@grep '^FAIL' $(HANDOFF_CHECK_DIR)/pins_bad.log
	@echo "check-handoff-pins rejects the bad case"

# BUFFER TABLE
# The withdrawn buffers and their SRAM pairs as placed in the final DEF, for the integration notes.
BUFFER_TABLE ?= doc/buffer_table.rst
.PHONY: buffer-table
buffer-table:
	python3 flow/buffer_table.py $(FINAL_DIR)/$(TOP).def $(PLATFORM_DIR)/lef/fakeram_256x64.lef > $(BUFFER_TABLE).new
	mv $(BUFFER_TABLE).new $(BUFFER_TABLE)

# HOLD CLASSES
# Hold ends at FF in both modes by class, with the hold buffers charged to each.
HOLD_LAYOUT ?= $(FINAL_DIR)/$(TOP).odb
.PHONY: hold-classes
hold-classes: $(HOLD_LAYOUT)
	@mkdir -p $(REPORT_DIR)
	LAYOUT=$(HOLD_LAYOUT) $(PNR) checks/hold_classes.tcl > $(REPORT_DIR)/hold_classes.log 2>&1 || { tail -20 $(REPORT_DIR)/hold_classes.log; exit 1; }
	@sed -n '/^hold classes/,$$p' $(REPORT_DIR)/hold_classes.log

# PICTURE
# Placed cells coloured by unit, the SRAMs outlined and named, the pins marked by group.
PICTURE ?= runs/layout.png
picture: $(PICTURE)

$(PICTURE): $(FINAL_DIR)/$(TOP).def flow/picture.py $(PICTURE_USED)
	@mkdir -p $(LOG_DIR)
	$(KLAYOUT) -zz -r flow/picture.py -rd def_file=$(FINAL_DIR)/$(TOP).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  -rd width=1600 -rd height=460 $(if $(PICTURE_USED),-rd used=$(PICTURE_USED)) > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# SIGN-OFF
# The whole flow to the final set and its views, the sign-off command on them, then the own checks
# on the final layout. The target signoff, at the end of this file, runs these parts for release
# 1.0 and then the same parts for the ECO of release 1.1.
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
SIGNOFF_ARGS   ?=
SIGNOFF_LOGS   := $(FLOW_DIR)/logs/signoff
FINAL_CHECKS   := check-floorplan check-floorplan-bad check-scan check-scan-bad check-reset-x check-reset-x-bad \
                  check-read-paths check-read-paths-bad check-slvt check-slvt-bad report-clocks $(HANDOFF_CHECKS) hold-classes
FINAL_CHECK_VARS = SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v CHECK_DEF=$(FINAL_DIR)/$(TOP).def \
                   CHECK_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef

.PHONY: signoff signoff-build signoff-run signoff-checks
signoff-build: handoff

# A release is signed off only by SIGNOFF PASS.
SIGNOFF_VERDICT ?= PASS
signoff-run:
	@mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$(notdir $(basename $(SIGNOFF_CONFIG))).log 2>&1; \
	  status=$$?; tail -40 $(SIGNOFF_LOGS)/$(notdir $(basename $(SIGNOFF_CONFIG))).log; \
	  tail -1 $(SIGNOFF_LOGS)/$(notdir $(basename $(SIGNOFF_CONFIG))).log | grep -Eq '^SIGNOFF ($(SIGNOFF_VERDICT)) ' \
	  || { echo "FAIL verdict: $(SIGNOFF_CONFIG) needs SIGNOFF $(SIGNOFF_VERDICT)"; exit 1; }; \
	  exit $$status

signoff-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for check in $(FINAL_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(FINAL_CHECK_VARS) > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "pass $$check"; else echo "FAIL $$check (see $(SIGNOFF_LOGS)/$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$(( $(words $(FINAL_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# CLOCK PIN SKEW
# How far axi_aclk may arrive early or late against clk at the pins, from the worst paths between
# the two clocks on the final layout, at SS and FF, on a sign-off run's parasitics of the same layout
# (SKEW_SPEF_DIR). One session a corner. SKEW_SDC is the functional constraints with each clock's
# own uncertainty, without any skew budget between the clocks.
SKEW_SPEF_DIR ?= build/signoff/$(notdir $(basename $(SIGNOFF_CONFIG)))/parasitics
SKEW_SDC      ?= $(FUNC_SDC)
SKEW_CORNERS  := SS FF
.PHONY: report-clock-skew
report-clock-skew: $(foreach corner,$(SKEW_CORNERS),$(CHECK_DIR)/skew/$(corner).rpt)
	@cat $^
	@awk '/^[A-Z]+ skew / { value = $$(NF-1) + 0; key = ($$0 ~ / late /) ? "late" : "early"; \
	    if (!(key in worst) || value < worst[key]) worst[key] = value } \
	  END { if (!("late" in worst) || !("early" in worst)) exit 1; \
	    printf "axi_aclk against clk at the pins: %.1f ps late, %.1f ps early\n", worst["late"], worst["early"] }' $^

# The layout and the parasitics are read as they are, so that a report never starts a build.
$(CHECK_DIR)/skew/%.rpt: $(SKEW_SDC) checks/clock_skew.tcl checks/load_design.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(FINAL_DIR)/$(TOP).def -a -f $(SKEW_SPEF_DIR)/$*.spef \
	  || { echo "FAIL no $(FINAL_DIR)/$(TOP).def or $(SKEW_SPEF_DIR)/$*.spef"; exit 1; }
	DEF=$(FINAL_DIR)/$(TOP).def SPEF=$(SKEW_SPEF_DIR)/$*.spef CORNERS=$* CLOCKS="$(CLOCKS)" FUNC_SDC=$(SKEW_SDC) \
	  $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/clock_skew.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }
	grep -E '^(crossing|skew) ' $(@D)/$*.log | sed 's/^/$* /' > $@.new
	test $$(grep -c '^$* skew ' $@.new) -eq 2 && mv $@.new $@

# RELEASE 1.1: THE POSITION REGISTER AS AN ECO
# Release 1.1 is release 1.0's routed layout with the POSITION register spliced in. The patches in
# eco/ apply to a copy of the sources, whose synthesis is the reference of the change. The ECO's
# targets run in a second make on the copy, with the layout folder at ECO_DIR.
ECO_DIR        ?= build/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_DESIGN     := $(ECO_SRC)/design.json
ECO_PATCHES    := eco/position_1_rtl.patch eco/position_2_bench.patch
ECO_CONFIG     ?= signoff/$(TOP)_eco1.toml
ECO_CHECK_DIR  ?= build/checks-eco
ECO_VARS        = FLOW_DIR=$(ECO_DIR) DESIGN=$(ECO_DESIGN) CHECK_DIR=$(ECO_CHECK_DIR) FINAL_STAGE=11_position \
                  FINAL_GDS=11_position RELEASE_DIR=$(RELEASE_DIR)
ECO_SPLICE_DIR := $(FLOW_DIR)/splice
ECO_SPLICE_RTL  = $(ECO_SRC)/rtl/ramus_position.sv eco/position_splice.sv

# The copy holds rtl/, tb/ and design.json, patched, with design.json's paths moved into it. The
# copies are made only by the top-level make: a second make that runs on a copy would key it with
# the copy's own files and make it again from the wrong sources.
ifeq ($(DESIGN),design.json)
$(ECO_SRC)/inputs.key: FORCE
	$(call key,$(DESIGN) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES),)

$(ECO_DESIGN): $(ECO_SRC)/inputs.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_DESIGN)
	cp -r rtl tb $(ECO_SRC)/
	cp $(DESIGN) $(ECO_DESIGN)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_DESIGN) $(ECO_SRC)
endif

include tools/eco.mk

# The splice as its own small netlist, and its cells as a Tcl list for the stage.
$(ECO_SPLICE_DIR)/cells.tcl: $(ECO_SPLICE_DIR)/ramus_position_splice.v eco/splice_cells.py
	python3 eco/splice_cells.py $< > $@.new && mv $@.new $@

# The stage starts from release 1.0's final database and adds cells only.
ECO_START := $(RELEASE_DIR)/final/$(TOP).odb

$(FLOW_DIR)/11_position.key: $(ECO_SPLICE_DIR)/cells.tcl FORCE
	$(call key,$(ECO_START) $(ECO_SPLICE_DIR)/cells.tcl eco/position.tcl $(CORNER_TCL) flow/check_macros.tcl \
	  $(LAYOUT_TCL) $(SDC_FILES),THREADS=$(THREADS) $(PLATFORM_DIR))

$(FLOW_DIR)/11_position.odb $(FLOW_DIR)/11_position.def &: $(FLOW_DIR)/11_position.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	START_ODB=$(ECO_START) SPLICE_CELLS=$(ECO_SPLICE_DIR)/cells.tcl ECO_DIR=$(FLOW_DIR) \
	  $(PNR) eco/position.tcl > $(LOG_DIR)/11_position.log 2>&1 || { tail -20 $(LOG_DIR)/11_position.log; exit 1; }

$(FLOW_DIR)/11_position.v $(FLOW_DIR)/11_position_pg.v: $(FLOW_DIR)/11_position.def ;
$(eval $(call stream,11_position,11_position))

.PHONY: eco-position eco-files eco-handoff
eco-position: final $(ECO_DESIGN)
	@$(MAKE) --no-print-directory eco-files $(ECO_VARS)
eco-files: $(SYNTH_NETLIST) $(FINAL_FILES)
	@grep -h '^position ' $(REPORT_DIR)/position.rpt
eco-handoff: eco-position
	@$(MAKE) --no-print-directory handoff-files $(ECO_VARS)

# Checks of the ECO layout. It adds no register and moves no cell, so the placement and chains
# are release 1.0's: the scan check shifts the ECO netlist through release 1.0's chain list, and
# the floorplan check, which reads the placed database, is not repeated. The buffer table must
# come out unchanged, and the final netlist must be proved equal to the patched RTL.
ECO_CHECKS       := equivalence-final check-scan check-scan-bad check-reset-x check-reset-x-bad check-read-paths \
                    check-read-paths-bad check-slvt check-slvt-bad report-clocks $(HANDOFF_CHECKS) hold-classes \
                    check-buffer-table check-buffer-table-bad
ECO_CHECK_VARS    = $(ECO_VARS) SCAN_NETLIST=$(ECO_DIR)/final/$(TOP).v SCAN_CHAINS=$(RELEASE_DIR)/scan_chains.txt \
                    CHECK_DEF=$(ECO_DIR)/final/$(TOP).def CHECK_SPEF=$(ECO_DIR)/handoff/$(TOP)_SS.spef

.PHONY: check-buffer-table check-buffer-table-bad eco-build eco-run eco-checks
buffer_table_check = python3 flow/buffer_table.py $(1) $(PLATFORM_DIR)/lef/fakeram_256x64.lef > $(2).rst \
  && { diff -u $(BUFFER_TABLE) $(2).rst > $(2).diff || { echo "FAIL buffer table differs from $(BUFFER_TABLE)"; false; }; }

check-buffer-table: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/buffer_table
	@$(call buffer_table_check,$<,$(CHECK_DIR)/buffer_table/final) || { cat $(CHECK_DIR)/buffer_table/final.diff; exit 1; }
	@echo "buffer table unchanged"

# The bad case moves one SRAM in a copy of the DEF.
check-buffer-table-bad: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/buffer_table
	python3 tests/cases/buffer_table_bad/edit.py $< $(CHECK_DIR)/buffer_table/bad.def
	@! ( $(call buffer_table_check,$(CHECK_DIR)/buffer_table/bad.def,$(CHECK_DIR)/buffer_table/bad) ) > $(CHECK_DIR)/buffer_table/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/buffer_table/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/buffer_table_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/buffer_table/bad.log
	@echo "check-buffer-table rejects the bad case"

eco-build: eco-handoff

eco-run:
	@$(MAKE) --no-print-directory signoff-run SIGNOFF_CONFIG=$(ECO_CONFIG)

eco-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) > $(SIGNOFF_LOGS)/eco-$$check.log 2>&1; then \
	    echo "pass eco-$$check"; else echo "FAIL eco-$$check (see $(SIGNOFF_LOGS)/eco-$$check.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "eco checks: $$(( $(words $(ECO_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# RELEASE 1.2: THE 1.25 GHZ GRADE
# The grade is release 1.1's function at 800 ps, built from synthesis to GDS on release 1.0's
# outline and pins. Its sources are a copy of rtl/, tb/ and design.json with the patches of
# release 1.1 and the grade's own, and its clocks in design.json are the grade's. Every target of
# this file runs on the grade as grade-TARGET, in a second make with the grade's files.
GRADE_DIR      ?= build/grade
GRADE_SRC      := $(GRADE_DIR)/src
GRADE_DESIGN   := $(GRADE_SRC)/design.json
GRADE_PATCHES  := eco/position_1_rtl.patch eco/position_2_bench.patch $(sort $(wildcard grade/*.patch))
GRADE_CLOCKS   := clk=0.800 axi_aclk=1.600
GRADE_VARS      = FLOW_DIR=$(GRADE_DIR) DESIGN=$(GRADE_DESIGN) CHECK_DIR=build/checks-grade SETTINGS=flow/settings_1g25.tcl \
                  FLOORPLAN_BAD_EXPECTED=tests/cases/floorplan_bad/expected_1g25.txt \
                  FUNC_SDC=constraints/$(TOP)_1g25.func.sdc SIGNOFF_CONFIG=signoff/$(TOP)_1g25.toml \
                  BUFFER_TABLE=doc/buffer_table_1g25.rst PICTURE=runs/layout_1g25.png FINAL_CHECKS="$(GRADE_CHECKS)"

# The grade's own checks on its final layout: those of release 1.0, the strict equivalence of the
# final netlist with the patched RTL, the pin file against release 1.0's DEF, the abstract's pins
# against release 1.0's and the grade's buffer table.
GRADE_CHECKS   := $(FINAL_CHECKS) equivalence-final check-release-pins check-release-pins-bad check-handoff-pins \
                  check-handoff-pins-bad check-buffer-table check-buffer-table-bad

ifeq ($(DESIGN),design.json)
$(GRADE_SRC)/inputs.key: FORCE
	$(call key,$(DESIGN) $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(wildcard tb/*.sv) $(GRADE_PATCHES),$(GRADE_CLOCKS))

$(GRADE_DESIGN): $(GRADE_SRC)/inputs.key
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_DESIGN)
	cp -r rtl tb $(GRADE_SRC)/
	cp $(DESIGN) $(GRADE_DESIGN)
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch || exit 1; done
	python3 flow/grade_design.py $(GRADE_DESIGN) $(GRADE_SRC) flow/settings_1g25.tcl constraints/$(TOP)_1g25.func.sdc $(GRADE_CLOCKS)
endif

.PHONY: grade-src
grade-src: $(GRADE_DESIGN)

grade-%: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)

# PINS OF RELEASE 1.0
# The grade's floorplan copies release 1.0's pins from a committed file, since CI places the grade
# without building release 1.0. The file must equal the pins of release 1.0's final DEF.
RELEASE_PINS := flow/pins_release_1_0.def
.PHONY: release-pins check-release-pins check-release-pins-bad
release-pins: $(RELEASE_DIR)/final/$(TOP).def
	python3 flow/release_pins.py $< "release 1.0" > $(RELEASE_PINS).new && mv $(RELEASE_PINS).new $(RELEASE_PINS)

PINS_DEF ?= $(RELEASE_DIR)/final/$(TOP).def
check-release-pins: $(PINS_DEF)
	@mkdir -p $(CHECK_DIR)/pins
	python3 flow/release_pins.py $< "release 1.0" > $(CHECK_DIR)/pins/pins_of_$(notdir $<)
	@diff -u $(RELEASE_PINS) $(CHECK_DIR)/pins/pins_of_$(notdir $<) > $(CHECK_DIR)/pins/pins_of_$(notdir $<).diff \
	  || { echo "FAIL pins: $(RELEASE_PINS) differs from the pins of $<"; head -20 $(CHECK_DIR)/pins/pins_of_$(notdir $<).diff; exit 1; }
	@echo "$(RELEASE_PINS) equals the pins of $<"

# The bad case moves one tile pin by a site in a copy of the DEF.
check-release-pins-bad: $(RELEASE_DIR)/final/$(TOP).def
	@mkdir -p $(CHECK_DIR)/pins
	python3 tests/cases/release_pins_bad/edit.py $< $(CHECK_DIR)/pins/bad.def
	@! $(MAKE) --no-print-directory check-release-pins PINS_DEF=$(CHECK_DIR)/pins/bad.def > $(CHECK_DIR)/pins/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/pins/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/release_pins_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/pins/bad.log
	@echo "check-release-pins rejects the bad case"

# PIN ORDER
# A derivative on its own outline keeps release 1.0's pin names, the edge of every pin and their
# order along each edge. The pins file holds no die, so release 1.0's is given in DEF units.
RELEASE_DIE := 0 0 359640 91530
.PHONY: check-pin-order check-pin-order-bad
check-pin-order: $(FINAL_DIR)/$(TOP).def
	python3 checks/pin_order.py $< $(RELEASE_PINS) $(RELEASE_DIE)

# The bad case swaps two pins of the north edge, moves a west pin to the south edge and renames a
# pin in a copy of the DEF.
check-pin-order-bad: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/pin_order
	python3 tests/cases/pin_order_bad/edit.py $< $(CHECK_DIR)/pin_order/bad.def
	@! python3 checks/pin_order.py $(CHECK_DIR)/pin_order/bad.def $(RELEASE_PINS) $(RELEASE_DIE) \
	  > $(CHECK_DIR)/pin_order/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/pin_order/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/pin_order_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/pin_order/bad.log
	@echo "check-pin-order rejects the bad case"

# RELEASE 1.3: SPARE CELLS IN THE GRADE'S BASE
# The spare base is the grade built again from synthesis with clusters of spare cells, for later
# changes in metal layers only. Its sources are the grade's patched copy, unchanged, and its
# settings add the spare grid, which the stages that create, fix and check the spares read. Every
# target of this file runs on it as spares-TARGET.
SPARES_DIR     ?= build/spares
SPARES_VARS     = FLOW_DIR=$(SPARES_DIR) DESIGN=$(GRADE_DESIGN) CHECK_DIR=build/checks-spares \
                  SETTINGS=flow/settings_1g25_spares.tcl FLOORPLAN_BAD_EXPECTED=tests/cases/floorplan_bad/expected_1g25.txt \
                  FUNC_SDC=constraints/$(TOP)_1g25.func.sdc SIGNOFF_CONFIG=signoff/$(TOP)_1g25_spares.toml \
                  BUFFER_TABLE=doc/buffer_table_1g25.rst \
                  PICTURE=runs/layout_1g25_spares.png SPARE_TABLE=doc/spare_table.rst FINAL_CHECKS="$(SPARES_CHECKS)"

# The grade's checks, the spare check on the final layout with its bad cases, and the spares'
# power. The buffer table must come out as the grade's.
SPARES_CHECKS  := $(GRADE_CHECKS) check-spares check-spares-bad report-spare-power

spares-%: $(GRADE_DESIGN)
	@$(MAKE) --no-print-directory $* $(SPARES_VARS)

# SPARE CHECK
# Every planned spare with its cell, ties and unloaded outputs on the gates, the flops tied, in
# one chain and on an ungated leaf, and every cell of the design, and of the register port for the
# AXI spare flops, within SPARE_DISTANCE um of a spare of each kind: the grid's 17.5 um and the
# 3.2 um that legalization moved a spare from its cluster's point, rounded up (ramus-fru block
# specification, "Spare cells"). The bad case plants one fault for each rule in copies of the DEF
# and chain list.
SPARE_DISTANCE ?= 21.0
SPARE_TABLE    ?= doc/spare_table.rst
SPARE_PLAN     := $(FLOW_DIR)/spare_plan.txt
.PHONY: check-spares check-spares-bad spare-table
check-spares: $(FINAL_DIR)/$(TOP).def
	python3 checks/spares.py $< $(SPARE_PLAN) $(SCAN_CHAINS) $(SPARE_DISTANCE) $(SPARE_DISTANCE) \
	  $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_EXCEPTIONS),--exceptions $(SPARE_EXCEPTIONS))

check-spares-bad: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/spares
	python3 tests/cases/spares_bad/edit.py $< $(SPARE_PLAN) $(SCAN_CHAINS) $(CHECK_DIR)/spares
	@! python3 checks/spares.py $(CHECK_DIR)/spares/bad.def $(SPARE_PLAN) $(CHECK_DIR)/spares/chains.txt $(SPARE_DISTANCE) \
	  $(SPARE_DISTANCE) > $(CHECK_DIR)/spares/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/spares/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/spares_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/spares/bad.log
	@echo "check-spares rejects the bad case"

# NEW PATHS
# The worst setup and hold path through each net of a change at SS, TT and FF, each corner in a
# session of its own, on the hand-off SPEF (the flow's extraction) or on the SPEF files named by
# NEW_PATH_SPEF, with % for the corner.
NEW_PATH_NETS ?= eco2_*
NEW_PATH_SPEF ?= $(HANDOFF_DIR)/$(TOP)_%.spef
.PHONY: report-new-paths
report-new-paths: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/new_paths
	for corner in SS TT FF; do \
	  DEF=$< SPEF=$(subst %,$$corner,$(NEW_PATH_SPEF)) CORNERS=$$corner NETS='$(NEW_PATH_NETS)' \
	    $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/new_paths.tcl > $(CHECK_DIR)/new_paths/$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/new_paths/$$corner.log; exit 1; }; \
	  sed -n '/^new paths/,$$p' $(CHECK_DIR)/new_paths/$$corner.log; \
	done

# SPARE POWER
# The spares' leakage and the spare flops' clock power at TT and SS, each corner in a session of its
# own on its hand-off SPEF, and the hold buffers on the spare flops' shift paths.
SPARE_POWER_CORNERS ?= TT SS
.PHONY: report-spare-power
report-spare-power: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/spares
	for corner in $(SPARE_POWER_CORNERS); do \
	  DEF=$< SPEF=$(HANDOFF_DIR)/$(TOP)_$$corner.spef CORNERS=$$corner \
	    $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit checks/spare_power.tcl > $(CHECK_DIR)/spares/power_$$corner.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/spares/power_$$corner.log; exit 1; }; \
	  grep '^spare' $(CHECK_DIR)/spares/power_$$corner.log; \
	done

# After a metal-only change the spares that it took are held to its committed list, the others
# to the base's rules, and the distance rule counts the free spares alone. The bad case plants a
# fault for each rule of the list in a copy of the change's DEF.
.PHONY: check-spares-used-bad
check-spares-used-bad: $(FINAL_DIR)/$(TOP).def
	@mkdir -p $(CHECK_DIR)/spares_used
	python3 tests/cases/eco2_spares_bad/edit.py $< $(CHECK_DIR)/spares_used
	@! python3 checks/spares.py $(CHECK_DIR)/spares_used/bad.def $(SPARE_PLAN) $(SCAN_CHAINS) $(SPARE_DISTANCE) \
	  $(SPARE_DISTANCE) --used $(SPARE_USED) $(if $(SPARE_EXCEPTIONS),--exceptions $(SPARE_EXCEPTIONS)) \
	  > $(CHECK_DIR)/spares_used/bad.log 2>&1
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECK_DIR)/spares_used/bad.log || { echo "missing fault: $$expected"; exit 1; }; \
	done < tests/cases/eco2_spares_bad/expected.txt
	@grep '^FAIL' $(CHECK_DIR)/spares_used/bad.log
	@echo "check-spares rejects the bad case of the change"

# The spare table of the final layout, for the integration notes.
spare-table: $(FINAL_DIR)/$(TOP).def
	python3 flow/spare_table.py $< $(SPARE_PLAN) "$(RUN)" > $(SPARE_TABLE).new
	mv $(SPARE_TABLE).new $(SPARE_TABLE)

# RELEASE 1.4: ERR_COUNT AS A METAL-ONLY ECO ON THE SPARE BASE
# ERR_COUNT saturates at 0xFFFF and any write to it clears it. The change takes spare gates and
# spare flops of release 1.3's final layout and changes only signal wiring on M1 to M7. Its sources
# are a copy of the grade's patched sources with the two patches of the change, and their synthesis
# is the reference of the change. The ECO's targets run in a second make on the copy as
# eco2-TARGET, with the layout folder at ECO2_DIR.
ECO2_DIR       ?= build/eco2
ECO2_SRC       := $(ECO2_DIR)/src
ECO2_DESIGN    := $(ECO2_SRC)/design.json
ECO2_PATCHES   := eco/errcount_1_rtl.patch eco/errcount_2_bench.patch
ECO2_SPARES    := eco/errcount_spares.txt

# The change takes the AOI22 and the OAI22 of cluster spare_55, which leaves eight cells by the
# west edge beyond the base's 21 um from a free OAI22, up to 22.22 um, and two of them beyond it
# from a free AOI22, up to 21.68 um. The spare check keeps 21 um and accepts exactly those cells
# for those kinds, each up to its listed distance, so any further loss fails (ramus-fru block
# specification, "Release 1.4 change").
ECO2_SPARE_EXCEPTIONS := eco/errcount_spare_exceptions.txt
ECO2_VARS       = FLOW_DIR=$(ECO2_DIR) DESIGN=$(ECO2_DESIGN) CHECK_DIR=build/checks-eco2 \
                  SETTINGS=flow/settings_1g25_spares.tcl FUNC_SDC=constraints/$(TOP)_1g25.func.sdc \
                  SIGNOFF_CONFIG=signoff/$(TOP)_1g25_eco2.toml FINAL_STAGE=11_errcount \
                  FINAL_GDS=11_errcount RELEASE_DIR=$(RELEASE_DIR) BUFFER_TABLE=doc/buffer_table_1g25.rst \
                  PICTURE=runs/layout_1g25_eco2.png SPARE_PLAN=$(SPARES_DIR)/spare_plan.txt \
                  SCAN_CHAINS=$(SPARES_DIR)/scan_chains.txt REGISTER_PAIRS=eco/errcount_registers.txt \
                  SPARE_USED=$(ECO2_SPARES) SPARE_EXCEPTIONS=$(ECO2_SPARE_EXCEPTIONS) \
                  ERR_COUNT_NETLIST=$(ECO2_DIR)/final/$(TOP).v PICTURE_USED=$(ECO2_SPARES) \
                  FINAL_CHECKS="$(ECO2_CHECKS)"

# The copy holds rtl/, tb/ and design.json of the grade's patched sources, patched again, with
# design.json's paths moved into it.
ifeq ($(DESIGN),design.json)
$(ECO2_SRC)/inputs.key: $(GRADE_DESIGN) FORCE
	$(call key,$(GRADE_DESIGN) $(shell find $(GRADE_SRC)/rtl $(GRADE_SRC)/tb -type f 2>/dev/null | sort) $(ECO2_PATCHES),)

$(ECO2_DESIGN): $(ECO2_SRC)/inputs.key
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_DESIGN)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(ECO2_SRC)/
	cp $(GRADE_DESIGN) $(ECO2_DESIGN)
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SRC) < $$patch || exit 1; done
	sed -i 's#"$(GRADE_SRC)/#"$(ECO2_SRC)/#' $(ECO2_DESIGN)
endif

.PHONY: eco2-src
eco2-src: $(ECO2_DESIGN)

eco2-%: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory $* $(ECO2_VARS)

# ECO STAGE
# The edit on the spare base's final database, the route of the change's nets alone in a scratch
# session with every other net held as fixed metal, the splice of those routes into the edited
# DEF, and the final database, netlist and timing of the result.
ECO2_START    := $(SPARES_DIR)/final/$(TOP).odb
ECO2_STAGE    := eco/errcount.tcl eco/errcount_route.tcl eco/errcount_finish.tcl eco/splice_routes.py

$(FLOW_DIR)/11_errcount.key: FORCE
	$(call key,$(ECO2_START) $(ECO2_SPARES) $(ECO2_STAGE) $(CORNER_TCL) flow/check_macros.tcl $(LAYOUT_TCL) \
	  $(SDC_FILES),THREADS=$(THREADS) $(PLATFORM_DIR)$(if $(ECO_LAYERS), ECO_LAYERS=$(ECO_LAYERS)))

$(FLOW_DIR)/11_errcount.odb $(FLOW_DIR)/11_errcount.def &: $(FLOW_DIR)/11_errcount.key
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	START_ODB=$(ECO2_START) ECO_SPARES=$(ECO2_SPARES) ECO_DIR=$(FLOW_DIR) \
	  $(PNR) eco/errcount.tcl > $(LOG_DIR)/11_errcount_edit.log 2>&1 || { tail -20 $(LOG_DIR)/11_errcount_edit.log; exit 1; }
	EDIT_DEF=$(FLOW_DIR)/11_errcount_edit.def CHANGE_NETS=$(FLOW_DIR)/errcount_nets.txt ROUTES_DEF=$(FLOW_DIR)/11_errcount_routes.def \
	  $(PNR) eco/errcount_route.tcl > $(LOG_DIR)/11_errcount_route.log 2>&1 || { tail -20 $(LOG_DIR)/11_errcount_route.log; exit 1; }
	python3 eco/splice_routes.py $(FLOW_DIR)/11_errcount_edit.def $(FLOW_DIR)/11_errcount_routes.def \
	  $(FLOW_DIR)/errcount_nets.txt $(FLOW_DIR)/11_errcount.def
	ECO_DIR=$(FLOW_DIR) $(PNR) eco/errcount_finish.tcl > $(LOG_DIR)/11_errcount.log 2>&1 || { tail -20 $(LOG_DIR)/11_errcount.log; exit 1; }

$(FLOW_DIR)/11_errcount.v $(FLOW_DIR)/11_errcount_pg.v: $(FLOW_DIR)/11_errcount.def ;
$(eval $(call stream,11_errcount,11_errcount))

.PHONY: eco2-errcount errcount-files eco2-signoff-build
eco2-errcount: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory spares-final
	@$(MAKE) --no-print-directory errcount-files $(ECO2_VARS)
errcount-files: $(SYNTH_NETLIST) $(FINAL_FILES)
	@grep -h '^errcount ' $(REPORT_DIR)/errcount.rpt

# The spares of the change with their distances and cost at SS, from the committed list and the
# spare base's final DEF, for the integration notes. RUN names the run that built that DEF.
ERRCOUNT_TABLE ?= doc/errcount_spares.rst
.PHONY: errcount-table
errcount-table: $(SPARES_DIR)/final/$(TOP).def
	python3 eco/errcount_table.py $(ECO2_SPARES) $< "$(RUN)" $(PLATFORM_DIR) > $(ERRCOUNT_TABLE).new
	mv $(ERRCOUNT_TABLE).new $(ERRCOUNT_TABLE)

# LAYER TRIAL
# The change's nets routed again from the stage's edit DEF with signals on TRIAL_LAYERS alone and
# spliced into a copy of that DEF, then the layers whose shapes differ from the spare base's final
# DEF. The trial only reads the stage's files, so the stage must have run (make eco2-errcount).
TRIAL_LAYERS     ?= M2-M4
LAYERS_TRIAL_DIR := $(FLOW_DIR)/layers_trial

$(LAYERS_TRIAL_DIR)/inputs.key: $(FLOW_DIR)/11_errcount_edit.def $(FLOW_DIR)/errcount_nets.txt FORCE
	$(call key,$(FLOW_DIR)/11_errcount_edit.def $(FLOW_DIR)/errcount_nets.txt eco/errcount_route.tcl eco/splice_routes.py \
	  $(LAYOUT_TCL),TRIAL_LAYERS=$(TRIAL_LAYERS) THREADS=$(THREADS) $(PLATFORM_DIR))

$(LAYERS_TRIAL_DIR)/11_errcount.def: $(LAYERS_TRIAL_DIR)/inputs.key
	EDIT_DEF=$(FLOW_DIR)/11_errcount_edit.def CHANGE_NETS=$(FLOW_DIR)/errcount_nets.txt \
	  ROUTES_DEF=$(LAYERS_TRIAL_DIR)/11_errcount_routes.def REPORT_DIR=$(LAYERS_TRIAL_DIR) ECO_LAYERS=$(TRIAL_LAYERS) \
	  $(PNR) eco/errcount_route.tcl > $(LAYERS_TRIAL_DIR)/route.log 2>&1 || { tail -20 $(LAYERS_TRIAL_DIR)/route.log; exit 1; }
	python3 eco/splice_routes.py $(FLOW_DIR)/11_errcount_edit.def $(LAYERS_TRIAL_DIR)/11_errcount_routes.def \
	  $(FLOW_DIR)/errcount_nets.txt $@

$(LAYERS_TRIAL_DIR)/changed_layers.rpt: $(LAYERS_TRIAL_DIR)/11_errcount.def $(SPARES_DIR)/final/$(TOP).def eco/changed_layers.py
	python3 eco/changed_layers.py $(SPARES_DIR)/final/$(TOP).def $< > $@.new
	mv $@.new $@

.PHONY: errcount-layers-trial
errcount-layers-trial: $(LAYERS_TRIAL_DIR)/changed_layers.rpt
	@echo "layer trial on $(TRIAL_LAYERS): $$(grep -cE '^[MV][0-9] ' $<) masks changed," \
	  "$$(grep -cE '^[[:space:]]*violation type:' $(LAYERS_TRIAL_DIR)/errcount_drc.rpt) DRC markers"
	@cat $<

eco2-signoff-build: eco2-errcount
	@$(MAKE) --no-print-directory handoff-files $(ECO2_VARS)

# Checks of the ECO layout. Cells and places are the spare base's, so the scan check shifts the
# final netlist through the base's chain list, the floorplan check is not repeated, and the buffer
# table must come out as the grade's. The spare check holds the layout to the committed list.
ECO2_CHECKS    := equivalence-final check-scan check-scan-bad check-reset-x check-reset-x-bad check-read-paths \
                  check-read-paths-bad check-slvt check-slvt-bad report-clocks $(HANDOFF_CHECKS) hold-classes \
                  check-release-pins check-release-pins-bad check-handoff-pins check-handoff-pins-bad \
                  check-buffer-table check-buffer-table-bad check-spares check-spares-used-bad check-err-count \
                  check-err-count-bad report-new-paths

# RELEASE 1.5: THE COMPACT DERIVATIVE
# Release 1.4's function at release 1.0's clocks, built anew from synthesis to GDS with the spare
# base's spares in a die 10% smaller, on its own outline and pin positions. Its sources are release
# 1.4's patched copy with release 1.0's clocks and the derivative's own patches (eco/compact_*.patch).
# Its constraints are release 1.0's with a skew budget between the two clocks and scan_en timed in
# the shift mode. Every target of this file runs on it as compact-TARGET.
COMPACT_DIR     ?= build/compact
COMPACT_SRC     := $(COMPACT_DIR)/src
COMPACT_DESIGN  := $(COMPACT_SRC)/design.json
COMPACT_PATCHES := $(sort $(wildcard eco/compact_*.patch))
COMPACT_CLOCKS  := clk=0.909 axi_aclk=1.818
COMPACT_FUNC_SDC := constraints/$(TOP)_compact.func.sdc
COMPACT_VARS     = FLOW_DIR=$(COMPACT_DIR) DESIGN=$(COMPACT_DESIGN) CHECK_DIR=build/checks-compact \
                   SETTINGS=flow/settings_compact.tcl FLOORPLAN_TARGETS=compact \
                   FLOORPLAN_BAD_EXPECTED=tests/cases/floorplan_bad/expected_compact.txt \
                   FLOORPLAN_BAD_EDITS=tests/cases/floorplan_bad/edits_compact.tcl \
                   ABSTRACT_BAD_EXPECTED=tests/cases/handoff_abstract_bad/expected_compact.txt \
                   SIGNOFF_CONFIG=signoff/$(TOP)_compact.toml BUFFER_TABLE=doc/buffer_table_compact.rst \
                   PICTURE=runs/layout_compact.png SPARE_TABLE=doc/spare_table_compact.rst \
                   ERR_COUNT_NETLIST=$(COMPACT_DIR)/final/$(TOP).v FINAL_CHECKS="$(COMPACT_CHECKS)" \
                   FUNC_SDC=$(COMPACT_FUNC_SDC) SCAN_SDC=constraints/$(TOP)_compact.scan.sdc \
                   SDC_FILES="$(COMPACT_FUNC_SDC) constraints/$(TOP).ports.sdc constraints/$(TOP)_compact.scan.sdc" \
                   SKEW_SDC=constraints/$(TOP).func.sdc

# Release 1.0's checks, the strict equivalence of the final netlist with the copied RTL, the pin
# names, edges and order against release 1.0's, the derivative's buffer table, the spare check to
# the base's rules with the spares' power, and ERR_COUNT saturation on the copied RTL and the
# final netlist.
COMPACT_CHECKS  := $(FINAL_CHECKS) equivalence-final check-pin-order check-pin-order-bad check-buffer-table \
                   check-buffer-table-bad check-spares check-spares-bad report-spare-power check-err-count \
                   check-err-count-bad

ifeq ($(DESIGN),design.json)
$(COMPACT_SRC)/inputs.key: $(ECO2_DESIGN) FORCE
	$(call key,$(ECO2_DESIGN) $(shell find $(ECO2_SRC)/rtl $(ECO2_SRC)/tb -type f 2>/dev/null | sort) $(COMPACT_PATCHES),$(COMPACT_CLOCKS) $(COMPACT_FUNC_SDC))

$(COMPACT_DESIGN): $(COMPACT_SRC)/inputs.key
	rm -rf $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_DESIGN)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(COMPACT_SRC)/
	sed 's#"$(ECO2_SRC)/#"#' $(ECO2_DESIGN) > $(COMPACT_DESIGN)
	for patch in $(COMPACT_PATCHES); do patch -s -p1 -d $(COMPACT_SRC) < $$patch || exit 1; done
	python3 flow/grade_design.py $(COMPACT_DESIGN) $(COMPACT_SRC) flow/settings_compact.tcl $(COMPACT_FUNC_SDC) $(COMPACT_CLOCKS)
endif

.PHONY: compact-src
compact-src: $(COMPACT_DESIGN)

compact-%: $(COMPACT_DESIGN)
	@$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# SIGN-OFF OF THE SIX RELEASES
# Release 1.0, the ECO of release 1.1, the grade of release 1.2, the spare base of release 1.3, the
# ECO of release 1.4 and the derivative of release 1.5 are built in that order, since the later
# ones start from an earlier final layout, its pins or its sources. Each is signed off as soon as
# it is built, one sign-off at a time beside the next builds, and its own checks run once every
# build is done. Every part runs even where an earlier one failed, except those that need a build
# that failed, and the summary counts them. Each part is also a target of its own. Every release
# needs SIGNOFF PASS.
SIGNOFF_RELEASES := signoff eco grade-signoff spares-signoff eco2-signoff compact-signoff

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

signoff:
	@bash flow/signoff_parts.sh "$(MAKE)" $(SIGNOFF_LOGS) $(SIGNOFF_RELEASES)
