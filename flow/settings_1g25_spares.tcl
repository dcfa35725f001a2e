# FLOORPLAN
set core_rows 331              ;# 89.37 um, release 1.0's outline
set core_sites 6620            ;# 357.48 um
set core_margin 1.08
set macro_halo 2.0
set pair_channel 18.36         ;# between the pin edges of a pair
set tap_distance 25
set pin_reference flow/pins_release_1_0.def

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layer M9

# GLOBAL PLACEMENT
set place_density 0.65
set place_seed 1

# SCAN
set core_chains 15

# SPARE CELLS
# Release 1.3's base: clusters of spare cells on a staggered grid over every region of standard
# cells, for later changes in metal layers only (ramus-fru block specification, "Spare cells").
# Columns and rows of clusters in each kind of region: the band under the macro row (357.5 x
# 45.3 um), the west end by the register port (24.5 x 44.1 um) and the channel inside each pair
# (14.4 x 44.1 um), so pitches of 19.9 x 15.1, 12.2 x 14.7 and 14.4 x 14.7 um. Odd rows hold one
# cluster more, so 55 clusters in the band, 7 in the west end and 3 in each channel.
set spare_grid {band {18 3} west {2 3} channel {1 3}}
# The gates of each cluster, LVT. Inputs go to the cluster's tie-low cell.
set spare_gates {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x2_ASAP7_75t_L NAND2x2_ASAP7_75t_L
  NOR2x2_ASAP7_75t_L NOR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AND4x1_ASAP7_75t_L
  XOR2x2_ASAP7_75t_L BUFx4_ASAP7_75t_L
}
# The flop of the design's own kind, on clk in every cluster, and also on axi_aclk in the clusters
# west of the first macro, by the register port.
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R

# CLASS MARGINS
# One layout of the spare base timed with the flow's parasitics and with sign-off's (run corr-1)
# put the tile inputs 21.0 ps better in the flow's, and every other class under 40 ps 3 to 9 ps
# worse. Repair keeps 25 ps more setup margin on the tile input registers: the gap rounded up, as
# it was 13.0 ps on the grade. The figure is the clock pins' setup uncertainty, 27 + 25 ps.
set setup_class_uncertainty {u_ingest.port_beat* 52}
