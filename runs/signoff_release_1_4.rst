Release 1.4: the ERR_COUNT change and the sign-off of five releases
====================================================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of commit 708a2ba, with build/
empty, rebuilt and signed off release 1.0, the ECO of release 1.1, the 1.25 GHz grade of release
1.2, the spare base of release 1.3 and the ECO of release 1.4, each from synthesis or its start
layout to its hand-off views, and ran the own checks on all five layouts, in 162 minutes
on 8 threads (run release-1.4). Each release was signed off as soon as it was built, one sign-off at
a time beside the next builds, and the own checks ran once every build was done. For its first 23
minutes the landing check ran beside it in another clone. ``signoff run
signoff/ramus_fru_1g25_eco2.toml --release -j 8`` then ran in the same clone. The verdict lines::

  SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: 15 passed, 0 failed
  SIGNOFF PASS ramus_fru_1g25_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first five lines are the sign-off command inside ``make signoff`` on releases 1.0 to 1.4, each
of which wrote its figures to runs/signoff.csv. ``make signoff`` required ``SIGNOFF PASS`` as the
last line of the first four. The sixth line closes ``make signoff``, whose fifteen parts include
the own checks of the five layouts: 16 on release 1.0, 17 on release 1.1, 23 on the grade, 26 on
the spare base and 26 on release 1.4, all passing. The last is the release run of release 1.4's
configuration, which applied the release bars with no pending list and compared the recorded
figures (record, 19 of 19 items), in 33 minutes. The figures of releases 1.0 to 1.3 are release-1.3's to the last digit.

Release 1.4
-----------

Release 1.4 is the spare base's final layout with the ``ERR_COUNT`` change wired in metal alone
(*ramus-fru block specification*, "Release 1.4 change"). The ECO stage took the 12 spares of the
committed list and moved its 19 pins, and the release build gave the same final DEF and netlist as
the working build's eco2-2, byte for byte (*Release 1.4 ERR_COUNT change: the first ECO runs*).

The frozen check against the spare base's final DEF:

=================  =========  ================================================================
figure             value      goal
=================  =========  ================================================================
cells_added        0          0
cells_removed      0          0
cells_resized      0          0
cells_moved        0          0
nets_rerouted      27         at most 27, the change's own nets
=================  =========  ================================================================

``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` passed, and M8, M9, V7 and
V8 are the spare base's. ``python3 eco/changed_layers.py`` on the two final DEFs finds the change's
shapes on M1 to M6 and V1 to V5 (M1 only in the landings of V1), so the change needs those 11
masks, and V6 to V9 and M7 to M9 are unchanged.

Timing, sign-off figures at each corner (5% OCV, 10% on the SRAMs, extracted wires):

=============================  ===========  ===========
check                          release 1.4  release 1.3
=============================  ===========  ===========
setup, func, SS                +19.2 ps     +19.2 ps
setup, func, TT                +129.8 ps    +128.4 ps
setup, func, FF                +174.3 ps    +174.3 ps
setup, scan, SS                +421.1 ps    +421.1 ps
setup, scan, TT                +430.5 ps    +430.5 ps
setup, scan, FF                +433.4 ps    +433.4 ps
hold, func and scan, SS        +13.8 ps     +13.8 ps
hold, func and scan, TT        +8.6 ps      +8.5 ps
hold, func and scan, FF        +4.5 ps      +4.5 ps
=============================  ===========  ===========

The worst paths are the spare base's: ingest's ``mark_count`` at SS and a scan shift path at FF.
The change's own paths, through each of its new nets, timed by ``make eco2-report-new-paths`` on
the flow's extraction and on sign-off's parasitics of this run:

==========================  ===================  =====  ==============  ==============  ==============
net                         driven by            wire   SS setup/hold   TT setup/hold   FF setup/hold
==========================  ===================  =====  ==============  ==============  ==============
eco2_clear_address_n        spare_37_nand2_0     0.5    +399.8 +31.9    +474.2 +16.6    +512.5 +10.6
                            (flow)                      +397.2 +33.1    +472.4 +17.4    +511.3 +11.3
eco2_clear_address          spare_37_inv_1       0.5    +399.8 +31.9    +474.2 +16.6    +512.5 +10.6
                            (flow)                      +397.2 +33.1    +472.4 +17.4    +511.3 +11.3
eco2_clear_next             spare_37_and4_0      3.8    +343.1 +30.4    +436.7 +14.0    +484.8 +7.4
                            (flow)                      +338.2 +31.7    +433.3 +14.9    +482.5 +8.1
eco2_err_clear              spare_37_inv_0       17.3   +329.9 +71.3    +484.8 +32.6    +570.3 +10.1
                            (flow)                      +317.4 +80.2    +475.2 +40.0    +562.8 +16.4
eco2_clear_n                spare_55_aoi22_0     2.7    +329.9 +142.0   +484.8 +78.2    +570.3 +42.2
                            (flow)                      +317.4 +152.3   +475.2 +86.5    +562.8 +49.2
eco2_rst_or_clear           spare_55_nand2_0     6.8    +245.1 +148.2   +418.8 +83.3    +508.6 +45.9
                            (flow)                      +236.6 +159.1   +413.5 +91.9    +505.0 +53.1
eco2_rst_or_clear_n         spare_55_inv_0       16.6   +326.2 +168.4   +469.4 +99.3    +545.1 +58.9
                            (flow)                      +318.6 +179.9   +464.7 +108.3   +541.9 +66.5
eco2_count_error_n          spare_55_oai22_0     2.1    +66.2 +187.7    +291.4 +123.2   +410.2 +86.1
                            (flow)                      +58.6 +191.2    +286.1 +125.2   +406.7 +87.5
eco2_count_error            spare_55_nor2_0      7.5    +66.2 +187.7    +291.4 +123.2   +410.2 +86.1
                            (flow)                      +58.6 +191.2    +286.1 +125.2   +406.7 +87.5
eco2_bit0_low_or_clear      spare_55_nand2_1     7.7    +460.0 +142.0   +570.1 +78.2    +631.7 +42.2
                            (flow)                      +449.4 +151.2   +562.0 +86.5    +625.0 +49.2
==========================  ===================  =====  ==============  ==============  ==============

Figures in ps, on sign-off's parasitics, with the flow's extraction (the hand-off SPEF) on the
line below; the wire is the net's routed length in um (``python3 eco/changed_layers.py``). The
spare flops' own nets are their chain nets, which now also feed ``spare_37_inv_0`` (29.6 um) and
the AOI22 (14.9 um). The count enable is the tightest new path, from the counter's carry chain
through the OAI22 and the NOR2 into the hold terms. The AXI clear's D (``eco2_clear_next``) has the
least hold, +7.4 ps at FF, behind the port's own input buffers.

No spare buffer was taken for hold. The core's sample of the AXI clear holds by +10.1 ps at FF
on sign-off's parasitics, because its path runs through the AXI flop's clock to QN and 18 um of
wire, and the sample hangs on the counter's own leaf.

Power, drop, cells and spares:

=====================================  ========================  ========================
item                                   release 1.4               release 1.3
=====================================  ========================  ========================
power on the workload, TT              128.0 mW                  128.0 mW
power on the workload, SS              120.5 mW (power-ss-14)    120.5 mW (power-ss-13)
leakage, TT / SS                       1.59 / 1.93 mW            1.59 / 1.93 mW
static IR drop, worse rail             2.07% (14.5 mV)           2.07% (14.5 mV)
SLVT share                             2.7% (1,780 of 65,946)    2.7% (1,780 of 65,946)
hold buffers                           261                       261
spares taken                           12 of 1,130               none
free spares of each kind within        22.2 um (OAI22)           17.9 um
=====================================  ========================  ========================

The power at SS is from ``signoff run signoff/ramus_fru_1g25_eco2_power_ss.toml --only power`` on
the working build's layout, whose final DEF equals this run's. The taken spares now switch with the
clear and the count, which the workload barely exercises, so power is unchanged to the tenth of a
milliwatt.

Own checks of release 1.4
-------------------------

``make eco2-signoff-checks`` ran 26 checks on release 1.4's final layout, each passing, with every
bad case rejected:

- the spare check against eco/errcount_spares.txt: 12 of 12 listed spares wired as listed, 19 of
  19 pins moved, 10 of 10 new nets holding exactly their listed pins, every other spare present,
  tied and unloaded, and every cell within 22.2 um of a free spare of each kind (limit 23 um), with
  each of the 16 planted faults of its bad case reported;
- scan shift through every chain of the final netlist, with both taken spare flops still in their
  chains (1,301 or 1,302 flops in each of the 15 core chains, 180 in the AXI chain);
- no unknown control output after reset, on the patched RTL and the synthesized netlist;
- ``ERR_COUNT`` saturation at the ports on the patched RTL and the final netlist (69,635 stray
  tiles at 0.998 errors a cycle), and its bad case on release 1.3's RTL, which fails five checks;
- the strict equivalence of the final netlist with the patched RTL, with the two spare flops paired
  to the RTL's registers;
- the SRAM read paths at SS, TT and FF, and the SLVT share of the final DEF, 2.7%;
- the abstract against the final DEF, its pins against release 1.0's abstract, the pin file against
  release 1.0's final DEF, the timing models against the block in both modes at SS, TT and FF
  (widest gap 1.1 ps, ``rst_n`` bounds of 422.2, 431.7 and 434.1 ps), and the grade's buffer table,
  which the layout still equals;
- the clock report (core tree 309.1 to 330.6 ps at SS, as in the spare base), the hold classes
  (261 hold buffers, the AXI-to-core class at +16.4 ps at FF on the flow's extraction, the
  change's sample among its ends) and the new paths (above).

Releases 1.0 to 1.3 unchanged
-----------------------------

The scripts that releases 1.0 to 1.3 share with release 1.4 changed for it, and ``flow/spares.tcl``
lost its header comment. This run streamed every GDS anew, and each final file equals
release-1.3's (GDS: ``flow/gds_digest.py``, header write times zeroed):

====================  ==========================  ==========================  ==========================  ==========================
file                  release 1.0                 release 1.1 (ECO)           release 1.2 (grade)         release 1.3 (spare base)
====================  ==========================  ==========================  ==========================  ==========================
``ramus_fru.def``     7d57b4eaf4bc5440, equal     e4878909f721de67, equal     cb960e32d44ec868, equal     8220e8010880ea06, equal
``ramus_fru.v``       235800b5534dad03, equal     d2703603a9d45b90, equal     3d694ad265a0f989, equal     ea130d5f8ddd298e, equal
``ramus_fru.gds``     b8b95ceb5d280e53, equal     f85427ea6b94400e, equal     325efccaf24b913f, equal     11785197a01adcca, equal
====================  ==========================  ==========================  ==========================  ==========================

The same files came out of a fresh clone of commit cc79111 before any script changed (run
baseline-14, *Release 1.4 ERR_COUNT change: the first ECO runs*). Release 1.4's own files are
``5b3078c72d83baad`` (DEF), ``e37ac3bb00fd1f23`` (netlist) and ``fdd7474a50c1fa35`` (GDS digest).

Not checked
-----------

- The bench does not reach saturation, so the sign-off's mutants that only saturation shows are
  not killed by it. The own saturation check covers the function on the RTL and the final netlist,
  but the sign-off command does not run it on mutants.
- The spare flops' capture is not simulated in scan mode. The scan check shifts both taken flops
  with the rest of their chains.
- The free spares' coverage after the change is 22.2 um for the OAI22 and 21.7 um for the AOI22,
  past the base's 21 um.
- The SRAM figures remain estimates, DRC is sampled, LVS has no devices, and the scan check covers
  shift only, as in the other releases.
