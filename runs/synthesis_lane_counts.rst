Cell counts at LANES = 3 and 2
==============================

We synthesized the first full RTL at both legal lane counts with ``make counts``, at the SS
corner, with every register kept, scan flops left to the swap after the floorplan and the
clock gates of ``ramus_clock_gate`` as instantiated. The RTL was the working tree before its
first commit (sha256 of the listing of ``rtl/*.sv``: 9e6436f8fec5).

=======  =======  =========  ==================  =======================
LANES    Cells    Registers  Area with SRAMs     Area without SRAMs
=======  =======  =========  ==================  =======================
3        51,966   16,388     16,639.5 um2        8,212.6 um2
2        45,043   14,654     15,571.5 um2        7,144.6 um2
=======  =======  =========  ==================  =======================

The twelve SRAMs take 8,426.9 um2. Two lanes save 6,923 cells and 1,734 registers, about 13 %
of the count. LANES = 3 comes nearest the planned 50,000 instances, and the plan needs it for
the pixel rate, so the flow builds at 3.

Synthesis estimated core_clk met within 9 ps and missed axi_clk by 126 ps, on the combinational
path from ``axi_aresetn`` and ``axi_wvalid`` to ``axi_wready`` (see the placement record).

The counts must be taken again when the RTL lands in its first commit.
