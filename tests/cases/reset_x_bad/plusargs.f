+core_reset_cycles=0 +axi_reset_cycles=0
