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
