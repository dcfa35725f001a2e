Cell counts at LANES = 3 and 2
==============================

We synthesized the RTL of commit 418b911 at both legal lane counts with ``make counts``, at
the SS corner, with every register kept, scan flops left to the swap after the floorplan and
the clock gates of ``ramus_clock_gate`` as instantiated. The first count, on the RTL before its
first commit, gave 51,966 and 45,043 cells.

=======  =======  =========  ==================  =======================
LANES    Cells    Registers  Area with SRAMs     Area without SRAMs
=======  =======  =========  ==================  =======================
3        51,265   17,384     16,790.7 um2        8,363.8 um2
2        44,333   15,368     15,658.3 um2        7,231.4 um2
=======  =======  =========  ==================  =======================

The twelve SRAMs take 8,426.9 um2. Two lanes save 6,932 cells and 2,016 registers, about 14 %
of the count. LANES = 3 comes nearest the planned 50,000 instances, and the specification
needs it for the pixel rate (1.92 pixels a cycle at 2 lanes over a full strip, against 1.91
required), so the flow builds at 3.
