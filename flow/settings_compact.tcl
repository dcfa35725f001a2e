# FLOORPLAN
# Release 1.5's outline, the largest of whole rows and sites at 4:1 inside a die of 29,600 um2
# (ramus-fru block specification, "Release 1.5 derivative").
set core_rows 313              ;# 84.51 um
set core_sites 6272            ;# 338.69 um
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25

# The macro row runs from the west to the east edge of the core, and the pair channels take the
# width that is left: (338.69 - 16.72 - 5 x 20.74) / 6 - 16.72 um, on whole sites.
set macro_row_span core
set pair_channel 19.62         ;# between the pin edges of a pair

# West pins in release 1.0's order, the groups by the band on M4 and M6, those beside the first
# macro on M6 alone, since the macro blocks M4 there.
set west_pin_groups {
  band  {M4 M6} {clk axi_aclk rst_n axi_aresetn axi_aw* axi_w* axi_b* axi_ar*}
  macro {M6}    {axi_r* irq scan_en test_mode scan_in[*] scan_out[*]}
}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# GLOBAL PLACEMENT
set place_density 0.72
set place_seed 1

# SCAN
set core_chains 15

# SPARE CELLS
# The spare base's cluster on a grid redrawn for the band under the row (338.7 x 40.4 um, pitches
# of 18.8 x 13.5 um) and the channel inside each pair (15.7 x 44.1 um, 14.7 um between clusters).
# Odd rows hold one cluster more, so 55 clusters in the band and 3 in each channel. The AXI spare
# flops go to the clusters nearest the register port's cells, wherever placement put them.
set spare_grid {band {18 3} channel {1 3}}
set spare_gates {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_L
  NOR2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AND4x1_ASAP7_75t_L
  XOR2x2_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R

# CLASS MARGINS
# The first layout, timed by the flow and by sign-off (run corr-c1), put the tile input registers'
# hold at FF 7.6 ps lower in sign-off, which takes each port's reference at the register nearest
# the mean arrival of that corner alone. Every other class was within 1 ps or lower in the flow.
# Repair keeps 8 ps more hold margin on those registers, the gap rounded up: 8 + 8 ps.
set hold_class_uncertainty {u_ingest.port_* 16}
