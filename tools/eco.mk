# Synthesis of the ECO's splice, and the strict equivalence proof of a final netlist.

# ECO SPLICE
$(ECO_SPLICE_DIR)/inputs.key: FORCE
	$(call key,$(ECO_SPLICE_RTL) eco/position_splice.sdc tools/splice_synth.tcl,THREADS=$(THREADS) $(PLATFORM_DIR))

$(ECO_SPLICE_DIR)/ramus_position_splice.v: $(ECO_SPLICE_DIR)/inputs.key
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) TOP=ramus_position_splice THREADS=$(THREADS) RTL_FILES="$(ECO_SPLICE_RTL)" \
	  SDC_FILE=eco/position_splice.sdc gatesyn tools/splice_synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h FLOW-040 $(@D)/synth.log

# EQUIVALENCE OF THE FINAL NETLIST
.PHONY: equivalence-final
equivalence-final: $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).v
	EQUIV_DIR=$(FLOW_DIR)/eqcheck_final NETLIST=$(FINAL_DIR)/$(TOP).v STAGES=$(SYNTH_DIR)/stages LANES=$(LANES) \
	  THREADS=$(THREADS) BUDGET=1800 RTL_FILES="$(RTL_FILES)" REGISTER_PAIRS=$(REGISTER_PAIRS) tools/eqcheck.sh
