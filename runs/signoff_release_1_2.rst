Release 1.2: the 1.25 GHz grade and the sign-off of three releases
===================================================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of commit ec30675, with build/
empty, rebuilt release 1.0 from synthesis to its hand-off views and signed it off, built the ECO
of release 1.1 on release 1.0's final database and signed it off, then built the 1.25 GHz grade
from synthesis to its views and signed it off, and ran the own checks on all three layouts, in
103 minutes on 8 threads. Then ``signoff run signoff/ramus_fru_1g25.toml --release``
ran in the same clone. The verdict lines::

  SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  signoff: 9 passed, 0 failed
  SIGNOFF PASS ramus_fru_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first three lines are the sign-off command inside ``make signoff`` on release 1.0, on the ECO
of release 1.1 and on the grade. Each wrote its figures to runs/signoff.csv, and ``make signoff``
required ``SIGNOFF PASS`` as the last line of the first two. The fourth line closes ``make
signoff``, whose nine parts include the own checks of the three layouts: 16 on release 1.0, 17 on
release 1.1 and 23 on the grade, all passing. The last is the release run of the grade's
configuration, 24 minutes, which applied the release bars with no pending list and compared the
recorded figures (record, 19 of 19 items).
Release 1.0's and release 1.1's figures are those of release-1.1 to the last digit.

The grade
---------

The grade is release 1.1's RTL as patched by ``eco/position_1_rtl.patch``, with no patch of its
own, synthesized for 800 ps and laid out by release 1.0's scripts with the grade's settings
(``flow/settings_1g25.tcl``), constraints (``constraints/ramus_fru_1g25.func.sdc`` and release
1.0's shift constraints) and pins copied from release 1.0's final DEF. The survey, the first build
and the one script fix that it needed are in *Release 1.2 grade: the survey at 800 ps and the
first build*. The release build gave the same final DEF and netlist as that build, byte for byte.

Timing, sign-off figures at each corner (5% OCV, 10% on the SRAMs, extracted wires):

=============================  ==========  ===========  ===========
check                          grade       release 1.1  release 1.0
=============================  ==========  ===========  ===========
setup, func, SS                +19.8 ps    +18.2 ps     +28.3 ps
setup, func, TT                +109.7 ps   +176.3 ps    +176.5 ps
setup, func, FF                +163.0 ps   +230.6 ps    +229.8 ps
setup, scan, SS                +407.5 ps   +407.1 ps    +407.1 ps
setup, scan, TT                +423.4 ps   +423.0 ps    +423.0 ps
setup, scan, FF                +428.9 ps   +429.5 ps    +429.5 ps
hold, func and scan, SS        +23.3 ps    +19.1 ps     +18.7 ps
hold, func and scan, TT        +12.6 ps    +12.1 ps     +11.8 ps
hold, func and scan, FF        +5.5 ps     +6.2 ps      +6.1 ps
=============================  ==========  ===========  ===========

The grade's worst setup path at SS is a tile input, ``tile_data[126]`` to
``u_ingest.port_beat[126]``, at +19.8 ps: the G1 class that the plan kept physical. The flow's own
estimate on the same layout put the tile inputs at +34.6 ps and ``pass_need[9]`` to ``pass_map[65]``
worst, at +13.1 ps, so the two extractions rank the classes differently. (This record first named
the row start as the flow's +13.1 ps path. The route and ECO stages' endpoint reports name
``pass_map[65]``, and the row start, ``in_rows_done`` to the sequencer's state, is at +25.1 ps in
the flow's per-class table of *Release 1.2 grade: the survey at 800 ps and the first build*.) The
worst output is ``tile_ready`` at +69.0 ps, and the worst hold, at FF, is +5.5 ps.

Power, drop and cells:

===========================================  ===============  ===============
figure                                       grade            release 1.1
===========================================  ===============  ===============
power on the workload, TT                    127.8 mW         112.6 mW
of which SRAMs, TT                           90.2 mW          79.5 mW
leakage, TT                                  1.59 mW          1.58 mW
power on the workload, SS                    120.4 mW         106.1 mW
leakage, SS                                  1.92 mW          1.85 mW
energy of the workload, SS                   2,182 nJ         2,183 nJ
static IR drop, worse rail                   2.29% (16.0 mV)  2.11% (14.8 mV)
SLVT share, final layout                     3.2%             1.9%
cells, synthesis                             54,856           54,858
instances, final layout                      64,885           65,404
utilization, routed                          62.5%            62.7%
hold buffers                                 366              303
===========================================  ===============  ===============

Power at TT is the sign-off command's power check in this run. Power at SS is the same check with
the SRAMs' and cells' power taken at SS, run by ``signoff run signoff/ramus_fru_1g25_power_ss.toml
--only power`` and the same for ``ramus_fru_eco1_power_ss.toml`` on layouts equal to this run's
(run power-ss-1). The SRAM figures rest on their typical-only model and the power of a read at
3.98 mW (grade) and 3.5 mW (release 1.1), so they are estimates. The workload is the same number of
cycles in both, so its energy is the same and the grade's power is higher by the clock ratio.

Release 1.0 unchanged
---------------------

Release 1.0 was built from the scripts that the grade now shares with it, and its final files
match release-1.1's on commit ecc057f:

====================  ==================  ==================================================
file                  SHA-256             compared with release-1.1
====================  ==================  ==================================================
``ramus_fru.def``     7d57b4eaf4bc5440    equal
``ramus_fru.v``       235800b5534dad03    equal
``ramus_fru.gds``     5a812b4c446b2afd    differs in the write times only: with the times of
                                          the library and cell headers zeroed
                                          (``flow/gds_digest.py``), both give b8b95ceb5d280e53
====================  ==================  ==================================================

The GDS stream writes the time of day into the GDS headers, so no two streams of the same layout
are equal byte for byte. Release 1.1's ECO layout compares the same way (DEF and netlist equal,
GDS equal with the times zeroed).

Own checks of the grade
-----------------------

``make grade-signoff-checks`` ran 23 checks on the grade's final layout, each passing, with every
bad case rejected:

- floorplan, pins against ``flow/pins_release_1_0.def`` (406 equal), chains (15 of 1,295 or 1,296
  flops and one of 170), starting utilization 55.7%;
- scan shift through every chain of the final netlist, and no unknown control output after reset
  on the RTL and the synthesized netlist;
- the SRAM read paths, at most four gates of column select at SS, TT and FF;
- the SLVT share of the final DEF, 3.2% (2,103 of 64,885 instances);
- the abstract against the final DEF, its pins against release 1.0's abstract (408 equal), and
  the timing models against the block in both modes at SS, TT and FF, widest gap 3.4 ps, with
  ``rst_n`` bounds of 407.1, 423.2 and 429.0 ps;
- the strict equivalence of the final netlist with the patched RTL;
- the committed pin file against release 1.0's final DEF, and the grade's buffer table against
  its final DEF.

Hold at FF by class (``make grade-hold-classes``), with the hold buffers charged to each:

=====================  ==========  =========  =========
class (func)           endpoints   worst ps   buffers
=====================  ==========  =========  =========
scan shift             19,593      8.7        9
core functional        19,025      15.3       50
into the SRAMs         888         22.8       190
ports in               214         6.3        102
reset                  21          7.2        4
AXI to core            81          22.8       4
core to AXI            16          26.0       1
=====================  ==========  =========  =========

Hold buffers went from 303 in release 1.1 to 366, of which 190 sit on the SRAM inputs, whose clock
pins lead the flops' mean by only 20.0 to 27.0 ps at FF, and 102 behind the input ports.

Not run
-------

- A grade patch, since no class needed one.
- DRC beyond the windows that the sign-off command samples, LVS with devices (the SRAMs are their
  LEF pins), and scan capture. These hold for all three releases.
