ramus-fru integration notes
===========================

ramus-fru sits in the channel between the shading tile cache (north) and the lens-distortion warp (south), with the register port, clocks, resets and scan on the west edge. These notes give the outline and how it was sized, where each macro and pin stands, and what the chip must provide at the boundary. Figures are from the placement of commit 418b911 (run place-2 in runs/).

Outline
-------

We sized the core from the first synthesis at the specification's 53% starting utilization and 4:1 aspect:

- cells and macros from synthesis: 16,962 um2, of which the twelve SRAMs take 8,427 um2 (16.72 x 42.0 um each);
- core area 16,962 / 0.53 = 32,004 um2, so the height is sqrt(32,004 / 4) = 89.4 um and the width 357.6 um;
- rounded to whole rows (0.27 um) and sites (0.054 um), the core is 357.48 x 89.37 um, and the die adds a margin of 1.08 um on every side, 359.64 x 91.53 um.

Placement adds scan flops, taps and buffers, and fills 59.2% of the core.

The macro row is 330.8 um long: six pairs of two macros 35.08 um apart (a macro and the 18.36 um channel between the pin edges), and 20.72 um from one pair to the next (a macro and two 2 um halos). Rows under 14 um beside a macro get no tap cells, so the row ends flush with the east edge of the core and leaves 26.5 um at the west end (24.5 um outside the first halo) for the sequencer and the register port. Below the macro row and its halo 45.3 um of rows remain for ingest, the window, the lanes and the packer.

Macros
------

Every withdrawn 256x128 buffer is a pair of ``fakeram_256x64`` macros with one address. The lo macro is mirrored (MY, ``FN`` in DEF), so the pin edges of both face the pair's channel. Positions are the lower-left corners of the macro outlines in the die, in um.

=================  ===================  ============  ===========  ===========  ======
withdrawn buffer   contents             pair          lo x         hi x         y
=================  ===================  ============  ===========  ===========  ======
row buffer 4       half-rate slots      ``u_rb4``     27.54        62.64        48.34
row buffer 2       full-rate slot 2     ``u_rb2``     83.38        118.48       48.34
row buffer 0       full-rate slot 0     ``u_rb0``     139.21       174.31       48.34
row buffer 1       full-rate slot 1     ``u_rb1``     195.05       230.15       48.34
row buffer 3       full-rate slot 3     ``u_rb3``     250.88       285.98       48.34
row buffer 5       quarter-rate slots   ``u_rb5``     306.72       341.82       48.34
=================  ===================  ============  ===========  ===========  ======

The table runs from west to east. Each pair holds ``u_lo/u_ram`` (mirrored) and ``u_hi/u_ram``.

The full-rate pairs are read in every row, so they stand in the middle of the row, nearest the lanes. The half and quarter pairs take the ends.

Pins
----

=================================  =====  ======================  ===============================================
ports                              edge   layers                  placement
=================================  =====  ======================  ===============================================
``tile_valid``, ``tile_ready``,    north  M5 and M7 in turn       spread evenly over the macro row's span
``tile_data[127:0]``
``pix_valid``, ``pix_ready``,      south  M5 and M7 in turn       spread evenly over the core's width
``pix_sync``, ``pix_data[127:0]``
clocks, resets, AXI, ``irq``,      west   M4 and M6 in turn       spread evenly over the core's height
scan
=================================  =====  ======================  ===============================================

The east edge has no pins. The block's supply pins are its M9 straps, VDD and VSS.

Boundary timing
---------------

Each budget is the share of the cycle that the neighbour takes, as input and output delay, counted from the mean clock arrival at the block's registers.

=============================  ==============  ====================================================
interface                      clock           budget
=============================  ==============  ====================================================
tile input                     ``core_clk``    410 ps in and out
pixel output                   ``core_clk``    365 ps in and out
AXI4-Lite, ``irq``             ``axi_clk``     900 ps in and out
``axi_aresetn``                ``axi_clk``     900 ps
``rst_n``                      asynchronous    at most 450 ps to the synchronizer, no hold check
scan (``scan`` mode)           shift clocks    900 ps in and out, every port
=============================  ==============  ====================================================

Each input is assumed driven by a ``BUFx4`` and each output to see 4 fF (a ``BUFx4`` input behind about 20 um of wire). ``axi_aclk`` must be the core clock divided by two, rising with every other ``clk`` edge, because every path between the two clocks is a single-cycle path with no synchronizer.

Resets and start-up
-------------------

``rst_n`` may be asserted at any time, and must stay low for at least 4 ``clk`` cycles. ``axi_aresetn`` follows AXI and must stay low for at least 2 ``axi_aclk`` cycles. Either can be applied alone, as the block specification describes. After reset, software writes a configuration set, commits it and sets ``CTRL.enable``. Until then ``tile_ready`` stays low.
