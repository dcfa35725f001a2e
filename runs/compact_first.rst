Release 1.5 derivative: the first layouts
=========================================

Release 1.5 is release 1.4's function at 1.1 GHz in a die of at most 29,600 um2, built anew with
the spare base's spares (*ramus-fru block specification*, "Release 1.5 derivative"). These runs
were made in the working build on 8 threads, on the scripts of the commits named, and decided the
floorplan, the view of global routing, the first routed timing and the closure.

Releases 1.0 to 1.4 before any script change
--------------------------------------------

Before any script changed, a fresh clone of commit ab4d5e0 (release 1.4's scripts with only the
derivative's locked limits added) built all five releases to their final sets with
``make final eco-position grade-final spares-final eco2-errcount THREADS=8`` (run baseline-15,
23 min 26 s). Every file equals the one that release-1.4 recorded:

=====================  ====================================================================
file                   SHA-256 (GDS: ``flow/gds_digest.py``, header write times zeroed)
=====================  ====================================================================
release 1.0 DEF        ``7d57b4eaf4bc5440bff112183ee7d756b01ab853136020b890abbbfbd2c7fe1a``
release 1.0 netlist    ``235800b5534dad03a463818b9a6498ab7c9cee8476383d15168d680d76526a59``
release 1.0 GDS        ``b8b95ceb5d280e533f97afc66dd79ed2a165e99cb52d91b11dc1029091d91969``
release 1.1 DEF        ``e4878909f721de6789f3e3547ea7dc5c75af25e1683cdf83b135a95a947d2347``
release 1.1 netlist    ``d2703603a9d45b905b9af4fc8d658d740dda68919bf292502c34b77a17dc0493``
release 1.1 GDS        ``f85427ea6b94400e3520fced09fe523ca07bc7862d3b62e070a2b2f663a650d5``
release 1.2 DEF        ``cb960e32d44ec868c1a64abc546648d781fa9547d4903a5bf8618b2b31605cc4``
release 1.2 netlist    ``3d694ad265a0f989c4adfbf96c03af070a0f5113199bc8275db062ba3ba206fb``
release 1.2 GDS        ``325efccaf24b913f2dbbcdfc357049f3747a37135a25e10142d80318761e2e76``
release 1.3 DEF        ``8220e8010880ea064c4c7515740a2b3aef3364743c3b2201c30dc9022f5a3418``
release 1.3 netlist    ``ea130d5f8ddd298ef6852632ac9a1796b2595cb78c3853a1f2ed31fcbf7d7fe7``
release 1.3 GDS        ``11785197a01adccabdbf03978648442c7af01bbbc1f0fa2317daf9c0c72a9184``
release 1.4 DEF        ``5b3078c72d83baaddca7da4313dba7a783ba1a6177ad019411d1e8e5ea2fbc62``
release 1.4 netlist    ``e37ac3bb00fd1f23899b5f40fb72d9ca9e7124c2a991dc73b23aeffb36f6864a``
release 1.4 GDS        ``fdd7474a50c1fa35003d045bcbea584e6e426a74be75a81234eb427910d75d76``
=====================  ====================================================================

The derivative's changes to shared scripts only act where its settings ask for them. In the
working build, release 1.0's and the grade's placed DEFs from the changed scripts equal
baseline-15's, the grade rebuilt from synthesis on the scripts of commit ec03d5a kept its final
database byte for byte, and release 1.4's ECO stage run again gave its final DEF. The release run
repeats the comparison for all five on the release commit.

Floorplan (run compact-1)
-------------------------

On the scripts of the working tree after commit ab4d5e0, synthesis gave 17,789.5 um2 of cells and
macros, 62.2% of the 338.69 x 84.51 um core. The macro row spans the core from x = 1.08 um with
19.62 um pair channels and ends 0.24 um short of the east edge. Placement put the register port
and the sequencer at the west end of the band, under RB4, and kept the data flow's order: ingest
at the channel mouths of RB4 and RB2, the packer in the middle of the band and by the south edge
under RB2 and RB0, the window under RB1 and RB3, and the lanes east of the packer. The spares came
to 1,026 cells in 73 clusters, the farthest 2.51 um from its cluster's point, and the register
port's cells lay nearest four clusters (``spare_00``, ``spare_18``, ``spare_37``, ``spare_56``),
which took the AXI spare flops.

=====================================  ===================
figure                                 compact-1
=====================================  ===================
starting utilization                   62.2%
worst setup after placement, SS        +56.7 ps
placed share of the core, taps in      69.8%
port buffers at the pin                29
=====================================  ===================

The floorplan, pin and chain check passed, with 145 west, 131 south and 130 north pins and 16
chains of 1,300 or 1,301 flops (175 in the AXI chain).

Global route (run compact-1)
----------------------------

Global routing ended with no edge short of tracks and 656 tracks of overflow before the last
passes, most of it on M6 (512 of the congestion count against 381 in release 1.0 and 256 in the
spare base), and the tightest spot at 110% of what detailed routing can fill at (94.6, 82.1) um,
the mouth of RB2's channel under the north tile pins. 0.2% of the die was over 100%. Detailed
routing left no DRC marker and no antenna fault, so the denser band needed no change to the
layer adjustments or the placement density of 0.72.

=============  ============  ============  ============  ============
layer          compact-1     compact-2     release 1.0   spare base
=============  ============  ============  ============  ============
M4 usage       47.9%         46.9%         41.7%         41.5%
M6 usage       58.0%         56.8%         51.9%         52.8%
tightest spot  110%          105%          106%          104%
=============  ============  ============  ============  ============

First routed timing (run compact-1)
-----------------------------------

The flow's routed layout met SS setup by +41.6 ps and FF hold by +5.3 ps, and its ECO stage read
-1.4 ps of hold at FF on one end. The whole sign-off of that layout failed only ``slack`` (and
``record``, which needs the release run's row): hold at FF in both modes was -1.7 ps from
``tile_data[39]`` to ``u_ingest.port_beat[39]``, and SS setup was +51.5 ps.

Sign-off's path took the input's reference at 175.5 ps at FF, the clock pin of
``u_packer.g_writeback[1].g_entry[13].word[39]``, while the flow's ECO stage had 179.6 ps and a
session that read sign-off's own FF SPEF with the constraints read before it had 182.7 ps. The
capture clock (209.3 ps) and the data path were the same in all three within 0.3 ps. The
constraints take each port's reference at the register nearest the mean clock arrival. Sign-off
chooses it with one corner loaded and its parasitics read, and the flow with SS and FF loaded and
before extraction, so at FF the flow's reference came 4 to 7 ps later and its hold was that much
too hopeful on the tile inputs.

Correlation (run corr-c1)
-------------------------

The same final layout was timed by class with ``make slack-classes`` on the flow's SPEF and set
against sign-off's own endpoint slacks (its timing facts for each mode and corner). A gap is the
flow's worst slack of the class less sign-off's, so a positive gap is a hopeful flow.

==================================  ============  ============  =========
class (worst endpoint family)       flow          sign-off      gap
==================================  ============  ============  =========
tile inputs, hold at FF             +5.9 ps       -1.7 ps       **+7.6**
AXI inputs, hold at FF              +6.4 ps       +6.8 ps       -0.4
register port (``offset``), hold    +5.6 ps       +5.6 ps       0.0
window, hold at FF                  +6.0 ps       +5.5 ps       +0.5
``pass_map``, setup at SS           +41.7 ps      +51.5 ps      -9.8
==================================  ============  ============  =========

Only the tile input registers come out hopeful in the flow. The derivative's settings therefore
give ``u_ingest.port_*`` a hold uncertainty of 16 ps in every stage that repairs (8 ps over the
clock's, the gap rounded up), and sign-off and the checks time them with the clock's 8 ps.

Closure (run compact-2)
-----------------------

On the scripts of commit ec03d5a the flow was run again from synthesis with the class margin.
Hold repair added buffers on the tile inputs, and the tile input class came out at +12.8 ps in
sign-off (+13.5 ps in the flow without the margin), so the gap closed to under 1 ps. The whole
sign-off of this layout (run compact-full-2, 31 minutes) gave SIGNOFF FAIL with 28 passed and
only ``record`` failed, because ``runs/signoff.csv`` has no row for the derivative until the
release run writes it with ``--record``. The mutant of ingest's held beat survives, as in every
release.

=====================================  ===============  ===============  =====================
figure                                 compact-1        compact-2        release 1.1
=====================================  ===============  ===============  =====================
flow, SS setup / FF hold (ECO stage)   +41.6 / -1.4 ps  +50.0 / +5.5 ps  +13.3 / +5.7 ps
sign-off, SS setup                     +51.5 ps         +58.7 ps         +18.2 ps
sign-off, TT and FF setup              n/a              +201.7, +253.1   n/a
sign-off, hold SS TT FF                n/a              +21.4, +13.1,    +6.2 ps (FF)
                                                        +5.7 ps
utilization, routed                    70.3%            70.3%            62.7%
hold buffers                           373              429              303
repair buffers                         n/a              4,549            4,751
SLVT share                             2.0%             1.4%             n/a
power on the workload, TT              n/a              112.4 mW         112.6 mW
leakage, TT                            n/a              1.58 mW          n/a
static IR drop, worse rail             n/a              1.78% (12.5 mV)  2.11% (14.8 mV)
=====================================  ===============  ===============  =====================

The static drop came out lower than release 1.1's, where the plan had expected about 2.4% from the
same current in 10% less area. We did not trace the cause further than that sign-off fed the grid
over the derivative's own 15 VDD and 16 VSS pin shapes on M9.

The derivative's own checks on compact-2's final layout (``make compact-signoff-checks``) passed
25 of 26. The abstract check's bad case failed because its edit looked for release 1.0's outline.
Its edit now takes the abstract's own size, and it rejects the derivative's bad abstract with every
expected fault (commit d2663e8). The spare check gave every kind within 17.68 um of every cell and
an AXI spare flop within 14.15 um of each of the register port's 171 cells.

Not checked
-----------

- The layout of compact-2 was not signed off with ``--record`` or ``--release``. That is the
  release run's.
- No layout with a different pair order or a placement density other than 0.72 was tried, since
  the first one routed clean and met timing.
