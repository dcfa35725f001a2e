Release 1.5: the compact derivative and the sign-off of six releases
====================================================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of commit 07ba0eb, with build/
empty, rebuilt and signed off release 1.0, the ECO of release 1.1, the 1.25 GHz grade of release
1.2, the spare base of release 1.3, the ECO of release 1.4 and the derivative of release 1.5, each
from synthesis or its start layout to its hand-off views, and ran the own checks on all six
layouts, in 185 minutes on 8 threads (run release-1.5). Each release was signed off as soon as
it was built, one sign-off at a time beside the next builds, and the own checks ran once every
build was done. ``signoff run signoff/ramus_fru_compact.toml --release -j 8`` then ran in the same
clone. The verdict lines::

  SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: 18 passed, 0 failed
  SIGNOFF PASS ramus_fru_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first six lines are the sign-off command inside ``make signoff`` on releases 1.0 to 1.5, each
of which wrote its figures to runs/signoff.csv, and ``make signoff`` required ``SIGNOFF PASS`` as
the last line of each. The seventh closes ``make signoff``, whose eighteen parts include the own
checks of the six layouts: 16 on release 1.0, 17 on release 1.1, 23 on the grade, 26 on the spare base, 26 on release
1.4 and 26 on the derivative, all passing. The last is the release run of
the derivative's configuration, which applied the release bars with no pending list and compared
the recorded figures (record, 19 of 19 items), in 31 minutes.

Release 1.5
-----------

The derivative is built anew from release 1.4's patched sources at 909 and 1,818 ps on its own
outline (*ramus-fru block specification*, "Release 1.5 derivative"). The release build gave the
same final DEF, netlist and GDS digest as the working build's compact-2, which was signed off
whole in compact-full-2 (*Release 1.5 derivative: the first layouts*): ``7640a32603e4fa70``
(DEF), ``eab38ac9f6818087`` (netlist) and ``83e591b6e3a6d6b1`` (GDS digest).

Timing, sign-off figures at each corner (5% OCV, 10% on the SRAMs, extracted wires):

=============================  ===========  ===========  ===========
check                          release 1.5  release 1.4  release 1.1
=============================  ===========  ===========  ===========
clocks                         909 ps       800 ps       909 ps
setup, func, SS                +58.7 ps      +19.2 ps     +18.2 ps
setup, func, TT                +201.7 ps    +129.8 ps    +176.3 ps
setup, func, FF                +253.1 ps    +174.3 ps    +230.6 ps
setup, scan, SS                +440.8 ps    +421.1 ps    +407.1 ps
hold, func and scan, SS        +21.4 ps      +13.8 ps     +19.1 ps
hold, func and scan, TT        +13.1 ps      +8.6 ps      +12.1 ps
hold, func and scan, FF        +5.7 ps        +4.5 ps      +6.2 ps
=============================  ===========  ===========  ===========

The worst setup path at SS is ingest's ``pass_need`` into ``pass_map`` (128 endpoints under
100 ps), and the worst hold at FF an AXI input into the register port. The tile input registers,
which carry 8 ps more hold margin in repair, hold by +12.8 ps at FF.

Power, drop, area and cells:

=====================================  ==========================  ==========================  ==========================
item                                   release 1.5                 release 1.4                 release 1.1
=====================================  ==========================  ==========================  ==========================
die                                    340.85 x 86.67 um, 29,541   359.64 x 91.53 um, 32,918   359.64 x 91.53 um, 32,918
                                       um2                         um2                         um2
utilization, start and routed          62.2%, 70.3%                55.7%, 63.0%                55.7%, 62.7%
power on the workload, TT              112.4 mW                    128.0 mW                    112.6 mW
power on the workload, SS              105.8 mW (power-ss-15)      120.5 mW (power-ss-14)      106.1 mW (power-ss-1)
leakage, TT / SS                       1.58 / 1.82 mW              1.59 / 1.93 mW              1.58 / 1.85 mW
static IR drop, worse rail             1.78% (12.5 mV)             2.07% (14.5 mV)             2.11% (14.8 mV)
SLVT share                             1.4% (880 of 65,171)        2.7% (1,780 of 65,946)      1.9%
hold buffers                           429                         261                         303
repair buffers                         4,549                       n/a                         4,751
spares                                 1,026 in 73 clusters,       12 of 1,130 taken           none
                                       17.7 um of each kind
=====================================  ==========================  ==========================  ==========================

The power at SS is from ``signoff run signoff/ramus_fru_compact_power_ss.toml --only power`` on the
working build's layout (run power-ss-15), whose final DEF equals this run's.

Own checks of release 1.5
-------------------------

``make compact-signoff-checks`` ran 26 checks on the derivative's final layout, each passing, with
every bad case rejected:

- the floorplan check with the derivative's targets: core 338.69 x 84.51 um at 4.008, starting
  utilization 62.2% against the specification's 62.2%, 69.8% placed with the taps, 145 west, 131
  south and 130 north pins, 16 chains, and the bad case with a die over 29,600 um2 and the
  westmost SRAM moved 5 um east among its planted faults;
- scan shift through every chain of the final netlist (1,300 or 1,301 flops in the 15 core chains,
  175 in the AXI chain, the spare flops included);
- no unknown control output after reset, on the copied RTL and the synthesized netlist;
- ``ERR_COUNT`` saturation at the ports on the copied RTL and the final netlist (69,635 stray
  tiles at 0.998 errors a cycle), and its bad case on release 1.3's RTL;
- the strict equivalence of the final netlist with the copied RTL;
- the SRAM read paths at SS, TT and FF (no gate between ``rd_out`` and the capture registers, at
  least +509.1 ps), and the SLVT share of the final DEF, 1.4%;
- the abstract against the final DEF, with its bad case on the derivative's own outline, and the
  timing models against the block in both modes at SS, TT and FF (widest gap 2.0 ps, ``rst_n``
  bounds of 441.3, 446.2 and 445.8 ps, each within 4.8 ps of what the block leaves);
- the pin names, edges and order against release 1.0's (406 signal pins), and the derivative's
  buffer table;
- the spare check (every spare present, tied, chained and on an ungated leaf, every cell within
  17.68 um of a spare of each kind and every one of the register port's 171 cells within 14.15 um
  of an AXI spare flop, limit 21 um) with its bad case, and the spares' power (1,026 cells leak
  1.16 of the standard cells' 26.7 uW at TT);
- the clock report (core tree 291.4 to 331.1 ps at SS, the SRAM clock pins 31.9 to 38.2 ps ahead of
  the flops' mean at FF) and the hold classes (429 hold buffers, 217 of them behind the input ports).

Releases 1.0 to 1.4 unchanged
-----------------------------

The scripts that releases 1.0 to 1.4 share with the derivative changed for it, and release 1.4's
spare check now keeps 21 um with named exceptions. This run built every release anew, and each
final file equals release-1.4's and baseline-15's (GDS: ``flow/gds_digest.py``, header write times
zeroed):

====================  ==================  ==================  ==================  ==================  ==================
file                  release 1.0         release 1.1 (ECO)   release 1.2         release 1.3         release 1.4 (ECO)
====================  ==================  ==================  ==================  ==================  ==================
``ramus_fru.def``     7d57b4eaf4bc5440    e4878909f721de67    cb960e32d44ec868    8220e8010880ea06    5b3078c72d83baad
``ramus_fru.v``       235800b5534dad03    d2703603a9d45b90    3d694ad265a0f989    ea130d5f8ddd298e    e37ac3bb00fd1f23
``ramus_fru.gds``     b8b95ceb5d280e53    f85427ea6b94400e    325efccaf24b913f    11785197a01adcca    fdd7474a50c1fa35
====================  ==================  ==================  ==================  ==================  ==================

The figures that this run wrote to runs/signoff.csv for releases 1.0 to 1.4 equal release-1.4's
to the last digit, so the file changed only by the derivative's 17 rows.

Not checked
-----------

- The derivative's power at SS was taken on the working build's layout, equal by checksum to
  this run's, not in this clone.
- The mutant of ingest's held beat survives in all six releases, and the mutants that only
  ``ERR_COUNT`` saturation shows survive the bench of releases 1.4 and 1.5; the own saturation check
  covers that function, but the sign-off command does not run it on mutants.
- The SRAM figures are estimates, DRC covers the windows that the sign-off command samples, LVS
  takes the SRAMs as their LEF pins, and the scan check shifts without capture.
