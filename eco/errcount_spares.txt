# Release 1.4: the spares that the ERR_COUNT change takes from the spare base, and the pins that it
# moves on err_count's own D cone. Chosen from the spare base's final netlist and DEF before the
# change was laid out; the ECO stage wires exactly this, and the spare check holds the final layout
# to it (ramus-fru block specification, "Release 1.4 change").
#
# use SPARE FUNCTION PIN=NET ...   a spare, its function in the change, and the net on each of its
#                                  pins; a pin not named keeps its base net (a flop's clock, scan
#                                  enable, scan input and QN, whose chain net the change also reads)
# move INSTANCE PIN FROM TO        a pin of the design that leaves net FROM for net TO
#
# Nets of the base that the change reads:
#   net6574   axi_awaddr[4] after its input buffer      _021909_  no bit set in axi_awaddr[9:5]
#   _021955_  axi_awaddr[3:2] = 01, [11:10] = 00         _021904_  write_accept
#   net7604   axi_aresetn, so not axi_rst                net6182   not rst (the core's reset)
#   _022341_  tile_error                                 _022385_  not all of err_count[14:0] set
#   _000086_  not err_count[15] (its QN)                  _022343_  err_count[0]
#   scan_spare_37_axi_flop, scan_spare_55_flop            the spare flops' QN, in their chains

# Register port, cluster spare_37: the clear's D logic, its register on axi_aclk and its true value.
use spare_37_nand2_0  err_clear_address_n  A=net6574 B=_021909_ Y=eco2_clear_address_n
use spare_37_inv_1    err_clear_address    A=eco2_clear_address_n Y=eco2_clear_address
use spare_37_and4_0   err_clear_next       A=net7604 B=_021904_ C=_021955_ D=eco2_clear_address Y=eco2_clear_next
use spare_37_axi_flop err_clear            D=eco2_clear_next
use spare_37_inv_0    err_clear_true       A=scan_spare_37_axi_flop Y=eco2_err_clear

# Sequencer, cluster spare_55: the core's sample of the clear, the edge pulse and the counter's
# gated reset and tile error.
use spare_55_flop     err_clear_previous   D=eco2_err_clear
use spare_55_aoi22_0  err_clear_pulse_n    A1=eco2_err_clear A2=scan_spare_55_flop B1=eco2_err_clear B2=scan_spare_55_flop Y=eco2_clear_n
use spare_55_nand2_0  rst_or_clear         A=net6182 B=eco2_clear_n Y=eco2_rst_or_clear
use spare_55_inv_0    rst_or_clear_n       A=eco2_rst_or_clear Y=eco2_rst_or_clear_n
use spare_55_oai22_0  count_error_n        A1=_022385_ A2=_000086_ B1=_022341_ B2=_022341_ Y=eco2_count_error_n
use spare_55_nor2_0   count_error          A=eco2_count_error_n B=eco2_count_error_n Y=eco2_count_error
use spare_55_nand2_1  bit0_low_or_clear    A=eco2_clear_n B=_022343_ Y=eco2_bit0_low_or_clear

# err_count's D cone: rst becomes rst or clear on every bit but bit 0. The hold and increment
# enable takes tile_error only below 0xFFFF, and the increment terms keep the plain tile_error,
# since at 0xFFFF every incremented bit is 0. Bit 0 takes tile_error in the clear's cycle.
move _059133_ A  net5004  eco2_rst_or_clear
move _059133_ B  _022341_ eco2_count_error
move _059139_ B1 net5004  eco2_rst_or_clear
move _059142_ A2 net6182  eco2_rst_or_clear_n
move _059145_ A2 net6182  eco2_rst_or_clear_n
move _059147_ A2 net6182  eco2_rst_or_clear_n
move _059151_ A2 net6182  eco2_rst_or_clear_n
move _059154_ A2 net6182  eco2_rst_or_clear_n
move _059157_ A2 net6182  eco2_rst_or_clear_n
move _059160_ A2 net6182  eco2_rst_or_clear_n
move _059163_ A2 net6182  eco2_rst_or_clear_n
move _059167_ A2 net6182  eco2_rst_or_clear_n
move _059169_ A2 net6182  eco2_rst_or_clear_n
move _059172_ A2 net6182  eco2_rst_or_clear_n
move _059175_ A2 net6182  eco2_rst_or_clear_n
move _059178_ A2 net6182  eco2_rst_or_clear_n
move _059180_ A3 net6182  eco2_rst_or_clear_n
move _059136_ A1 _022342_ _022341_
move _059136_ A3 _000071_ eco2_bit0_low_or_clear
