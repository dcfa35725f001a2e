First placement of the RTL
==========================

The first full RTL (the same tree as the lane counts, LANES = 3) ran through ``make place``:
synthesis, floorplan, scan swap, global placement, chain stitching, the scan_en tree, setup
repair by sizing and buffering, and legalization. It took 35 s on 8 threads.

Floorplan and scan
------------------

- Cells and SRAMs from synthesis: 16,810.7 um2 (LEF sizes). The core is 356.40 x 89.10 um, so
  they fill 53 % of it. Placed with scan flops, taps and buffers it is at 58.3 %.
- At this size the macro row (330.8 um with 18.36 um channels) did not leave 14 um of rows at
  both ends when centred, and rows under 14 um beside a macro get no taps. The row now ends
  flush with the east edge of the core and the west end keeps 25.4 um for the sequencer and
  the register port.
- Pair order west to east: RB4 RB2 RB0 RB1 RB3 RB5. Every pair reads into 121 registers, so
  the order within the full-rate and low-rate groups follows the pair index.
- 16,386 flops became scan flops. Chains 0 to 14 hold 1,085 or 1,086 core flops, chain 15 the
  106 AXI flops. scan_en reaches the flops through a buffer tree (4 loads on the port net).
- ``make check-floorplan`` passes, with 3.2 % of instances SLVT. ``make early`` passes lock,
  taps, sdc, constrained and exceptions in both modes (SIGNOFF PARTIAL, 3.6 minutes).
  ``make equivalence`` proves the placed netlist equal to the RTL in 24 to 70 s.

Timing
------

============  ==========  ==========  =================
Clock         WNS (ps)    TNS (ns)    Failing endpoints
============  ==========  ==========  =================
core_clk      -254.4      -527.0      3,135
axi_clk       -137.9      -0.6        5
============  ==========  ==========  =================

The worst families, from ``reports/place_families.rpt`` of the place stage::

  tile_data[*] -> u_ingest.pass_map[*]            -254.4   128 endpoints
  u_sequencer.step[*] -> u_sequencer.rd_en[*]     -242.2     6
  u_sequencer.map_row[*] -> u_sequencer.map_cur   -222.2     2
  tile_data[*] -> u_ingest.low_queue[*][*]        -215.5  2112
  lane[*].u_interp ... -> u_interp.pixel[*]       -141.8    13
  axi_awready (output)                            -137.9

The tile stream is decoded in the cycle it arrives, behind a 410 ps port budget, and that
cone holds nine tenths of the failing endpoints. The sequencer's read decision and density map,
the interpolator's product and sum stages and the AXI ready outputs make up the rest. None of
these is within reach of placement: repair by sizing and buffering moved WNS only from -266.1
ps after global placement to -254.4 ps. Each family needs a pipeline stage or a registered
output in the RTL. The goal of -45 ps at placement is not met yet.

Routing outlook
---------------

A trial global route of the placed design, outside the flow and with ideal clocks, ended with
no overflow after four extra iterations, so no soft blockages were put at the channel mouths.
Its tightest area lies at (176, 72) um, on the pin edge of RB0's hi macro, at 120 % of what
detailed routing can fill, and 11.4 % of the die is over 100 %. The channel mouths are the
place to watch at the routing stages.

Not run
-------

Clock tree, hold, detailed routing and sign-off timing are beyond this stage.
