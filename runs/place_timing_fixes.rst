Placement after the RTL timing fixes
====================================

The RTL of commit 418b911 ran through ``make place`` (synthesis to legalized placement with
scan chains stitched) on 4 threads. Synthesis gave 51,265 cells and 17,384 registers. The
core is 357.48 x 89.37 um, and placement with scan flops, taps and buffers fills 59.2 % of it.

Cause and fix
-------------

The first placement (`place_first_rtl.rst`_) missed by 254 ps because five families of paths
each had too much logic for one cycle:

- the tile beat was decoded in the cycle it arrived, behind the 410 ps input budget. Ingest now
  registers the beat at the port and decodes it from that register;
- the sequencer's read decision looked up the density map from the step counter. The step is
  now decoded one step ahead, so the lookup starts from flops;
- the density map compared distances computed in the same cycle. The distances are now
  registers that count with the column;
- the interpolator multiplied by a weight flop with a fan-out of eleven and summed four
  products with the rounding and bypass in one cycle. The weights of all nine classes are now
  looked up before the class is known, and the products are shifted taps summed in carry-save
  form;
- the AXI readies and valids were combinational from the port inputs. Every AXI output now
  comes from a flop.

The stage table and the 13-cycle offset are unchanged, and all eleven bench runs pass.

Results
-------

==============  =============  =============
figure          place-1        place-2
==============  =============  =============
core_clk WNS    -254.4 ps      +69.6 ps
core_clk TNS    -527.0 ns      0
axi_clk WNS     -137.9 ps      +364.4 ps
cells           51,966         51,265
registers       16,388         17,384
==============  =============  =============

The worst path is now the ``tile_ready`` output (69.6 ps of slack): ingest's buffer counts
through nine gates to the port against its 410 ps budget. The next are ingest's row-done count
and the sequencer's read requests.

Not run
-------

Clock tree, hold, routing and overflow. Slack is with ideal clocks and placement parasitics,
and the port budgets will move once the tree sets the mean clock arrival.

.. _place_first_rtl.rst: place_first_rtl.rst
