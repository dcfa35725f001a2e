Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V, 100 C) with scan
flops, clock gates, 5 % OCV (10 % on the SRAMs) and uncertainty in, on placement parasitics
with ideal clocks. Area is cells and SRAMs. Figures that involve the SRAMs rest on their
typical-only Liberty and are estimates.

========================  ===========  ==========  =========  ========  ========  =====  ===========  =================================
Run                       Stage        WNS (ps)    TNS (ns)   Hold      Overflow  DRC    Area (um2)   Record
========================  ===========  ==========  =========  ========  ========  =====  ===========  =================================
lanes-3 and lanes-2       synthesis    -9 (est.)   n/a        n/a       n/a       n/a    16,640       `synthesis_lane_counts.rst`_
place-1                   placement    -254.4      -527.0     not run   not run   n/a    18,506       `place_first_rtl.rst`_
========================  ===========  ==========  =========  ========  ========  =====  ===========  =================================

.. _synthesis_lane_counts.rst: synthesis_lane_counts.rst
.. _place_first_rtl.rst: place_first_rtl.rst
