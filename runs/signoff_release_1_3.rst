Release 1.3: the spare base and the sign-off of four releases
==============================================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of commit da74ea3, with build/
empty, rebuilt and signed off release 1.0, the ECO of release 1.1, the 1.25 GHz grade of release
1.2 and the spare base of release 1.3, each from synthesis to its hand-off views, and ran the own
checks on all four layouts, in 193 minutes on 8 threads. ``signoff run
signoff/ramus_fru_1g25_spares.toml --release -j 8`` ran in the same clone as soon as the spare
base's sign-off run had recorded its figures, beside the spare base's own checks, so both took
longer than alone. The verdict lines::

  SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: 12 passed, 0 failed
  SIGNOFF PASS ramus_fru_1g25_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first four lines are the sign-off command inside ``make signoff`` on releases 1.0, 1.1, 1.2 and
1.3, each of which wrote its figures to runs/signoff.csv. ``make signoff`` required ``SIGNOFF PASS``
as the last line of the first three. The fifth line closes ``make signoff``, whose twelve parts
include the own checks of the four layouts: 16 on release 1.0, 17 on release 1.1, 23 on the grade
and 26 on the spare base, all passing. The last is the release run of the spare base's configuration
(``--out build/signoff/ramus_fru_1g25_spares.release``), 30 minutes, which applied the release bars
with no pending list and compared the recorded figures (record, 19 of 19 items). The figures of
releases 1.0 to 1.2 are release-1.2's to the last digit.

The spare base
--------------

The spare base is the grade's patched sources, unchanged, synthesized for 800 ps and laid out by the
grade's scripts with the spare base's settings (``flow/settings_1g25_spares.tcl``): 80 clusters of
spare cells created after global placement and set FIRM after legalization, and 25 ps more setup
margin on the tile input registers in repair. Its first builds and the correlation of the flow with
sign-off are in *Release 1.3 spare base: the first builds and the correlation with sign-off*. The
release build gave the same final DEF and netlist as spares-2, byte for byte, and the same sign-off
figures.

Timing, sign-off figures at each corner (5% OCV, 10% on the SRAMs, extracted wires):

=============================  ==========  ==========
check                          spare base  grade
=============================  ==========  ==========
setup, func, SS                +19.2 ps    +19.8 ps
setup, func, TT                +128.4 ps   +109.7 ps
setup, func, FF                +174.3 ps   +163.0 ps
setup, scan, SS                +421.1 ps   +407.5 ps
setup, scan, TT                +430.5 ps   +423.4 ps
setup, scan, FF                +433.4 ps   +428.9 ps
hold, func and scan, SS        +13.8 ps    +23.3 ps
hold, func and scan, TT        +8.5 ps     +12.6 ps
hold, func and scan, FF        +4.5 ps     +5.5 ps
=============================  ==========  ==========

The worst setup path at SS is ingest's ``mark_count`` at +19.2 ps. The tile inputs, the grade's
worst class, are at +43.4 ps, and the flow's extraction puts ``mark_count`` first as well
(+15.5 ps). The worst hold, at FF, is +4.5 ps.

Power, drop, cells and the spares' own cost:

===========================================  ================  ===============
figure                                       spare base        grade
===========================================  ================  ===============
power on the workload, TT                    128.0 mW          127.8 mW
of which SRAMs, TT                           90.2 mW           90.2 mW
leakage, TT                                  1.59 mW           1.59 mW
power on the workload, SS                    120.5 mW          120.4 mW
leakage, SS                                  1.93 mW           1.92 mW
energy of the workload, SS                   2,183 nJ          2,182 nJ
static IR drop, worse rail                   2.07% (14.5 mV)   2.29% (16.0 mV)
SLVT share, final layout                     2.7%              3.2%
cells, synthesis                             54,856            54,856
instances, final layout                      65,946            64,885
standard-cell area (sign-off)                11,578 um2        11,432 um2
utilization, routed                          63.0%             62.5%
hold buffers                                 261               366
spare cells, area                            1,130, 150.6 um2  none
spare cells' leakage, TT and SS              1.3 and 11.0 uW   none
spare flops' clock power, TT and SS          116 and 92 uW     none
hold buffers on spare shift paths            2                 none
===========================================  ================  ===============

Power at TT is the sign-off command's power check in this run. Power at SS is the same check with
its corner set to SS (``signoff run signoff/ramus_fru_1g25_spares_power_ss.toml --only power``, run
power-ss-13, on the working build's spares-2 layout, whose final DEF equals this run's). The
spares' own figures come from ``make spares-report-spare-power`` on this run's layout: OpenSTA on
the hand-off SPEF of each corner, every input held still, so that only the clocks toggle. The spare
gates then leak 2.9% of the standard cells' leakage at TT (1.3 of 44.1 uW) and the spare flops take
0.5% of the standard cells' clock-only internal power. The sign-off power check counts the SRAMs'
leakage too, so its leakage figure is larger. The SRAM figures rest on their typical-only model and
are estimates.

The spare base needs 105 fewer hold buffers than the grade, with its hold margin at FF 1.0 ps lower.
Hold repair pads the ends under its margin only, so the count follows where the tree puts each
leaf, and the spare flops' own shift paths took 2 buffers. The hold classes of this run's final
layouts (``make grade-hold-classes`` and ``make spares-hold-classes``, the flow's extraction at FF)
give the cause. The SRAM branch lags the flops' leaves by 4.1 ps in the spare base against 11.6 ps
in the grade, so the SRAM inputs took 77 buffers against 190, and the core's functional ends took 8
against 50. The lowest margin moved from a port input (6.3 ps in the grade) to a scan shift path
(5.2 ps, 8.7 in the grade), because the chains were stitched anew around the spare flops and a
shift path that meets the repair's 2 ps margin gets no buffer.

Releases 1.0 to 1.2 unchanged
-----------------------------

The scripts that releases 1.0 to 1.2 share with the spare base were changed for it, and the spare
stages run only where the spare base's settings ask for them. This run streamed every GDS anew,
and each final file equals release-1.2's (GDS: ``flow/gds_digest.py``, header write times zeroed):

====================  ===================================  ===================================  ===================================
file                  release 1.0                          release 1.1 (ECO)                    release 1.2 (grade)
====================  ===================================  ===================================  ===================================
``ramus_fru.def``     7d57b4eaf4bc5440, equal              e4878909f721de67, equal              cb960e32d44ec868, equal
``ramus_fru.v``       235800b5534dad03, equal              d2703603a9d45b90, equal              3d694ad265a0f989, equal
``ramus_fru.gds``     b8b95ceb5d280e53 (digest), equal     f85427ea6b94400e (digest), equal     325efccaf24b913f (digest), equal
====================  ===================================  ===================================  ===================================

The same files came out of a fresh clone of commit 1f806fe before any script changed (run
baseline-13, *Release 1.3 spare base: the first builds and the correlation with sign-off*).

Own checks of the spare base
----------------------------

``make spares-signoff-checks`` ran 26 checks on the spare base's final layout, each passing, with
every bad case rejected:

- floorplan, pins against ``flow/pins_release_1_0.def`` (406 equal), chains (1,301 or 1,302 flops
  in each of the 15 core chains and 180 in the AXI chain, spare flops included), starting
  utilization 55.7%;
- scan shift through every chain of the final netlist, the 90 spare flops with the rest, and no
  unknown control output after reset on the RTL and the synthesized netlist;
- the SRAM read paths, at most four gates of column select at SS, TT and FF;
- the SLVT share of the final DEF, 2.7% (1,780 of 65,946 instances);
- the abstract against the final DEF, its pins against release 1.0's abstract (408 equal), and
  the timing models against the block in both modes at SS, TT and FF, widest gap 1.1 ps, with
  ``rst_n`` bounds of 422.2, 431.7 and 434.1 ps;
- the strict equivalence of the final netlist with the grade's patched RTL, so the spares add no
  function;
- the committed pin file against release 1.0's final DEF, and the grade's buffer table against
  the spare base's final DEF, which it equals;
- the spare check: 1,130 of 1,130 planned spares with their cells, 80 of 80 clusters with 2,080
  gate inputs on their tie nets and no gate output on a net, 90 of 90 spare flops with D tied,
  SE on ``scan_en``, once in the chains and CLK on an ungated leaf, every cell of the design
  within 17.9 um of a spare of each kind (limit 21 um) and every register port cell within
  14.9 um of an AXI spare flop, with each of the ten planted faults reported;
- the spares' power and hold buffers (above), and the hold classes, whose 261 hold buffers reach
  ends of one class each.

Not checked
-----------

- No metal-only change was made on the base, so no ``[frozen]`` ``base_layers`` run exists yet. The
  spare check shows the spares connected, tied and placed as planned, not that a given change fits.
- The spare flops' capture and their use as functional registers are not simulated. The scan check
  shifts them with the rest of the chains.
- The hold margin at FF is 4.5 ps, thinner than the grade's 5.5 ps.
- The SRAM figures remain estimates, DRC is sampled, LVS has no devices, and the scan check
  covers shift only, as in the other releases.
