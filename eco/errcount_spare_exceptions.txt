# KIND CELL UM: a cell of release 1.4 beyond the spare base's 21 um from the nearest free spare of
# KIND, with that distance rounded up to 0.01 um. The spare check fails the cell only past its figure.

# aoi22: the change took spare_55_aoi22_0, the nearest AOI22 to these cells in the spare base
aoi22 output6754                          21.69
aoi22 output6753                          21.20

# oai22: the change took spare_55_oai22_0, the nearest OAI22 to these cells in the spare base
oai22 output6754                          22.23
oai22 output6753                          21.74
oai22 output6755                          21.42
oai22 clkbuf_0_axi_aclk                   21.28
oai22 u_axi_regs.r_half[1]$_SDFFE_PP0P_   21.25
oai22 output6750                          21.20
oai22 _059121_                            21.17
oai22 output6756                          21.15
