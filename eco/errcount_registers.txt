# The spare flops that hold the change's two registers, and the registers' names in the synthesis
# of the patched sources, for the equivalence proof of the final netlist.
spare_37_axi_flop u_axi_regs.err_clear$_SDFF_PP0_
spare_55_flop     u_sequencer.err_clear_previous$_DFF_P_
