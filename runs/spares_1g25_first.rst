Release 1.3 spare base: the first builds and the correlation with sign-off
==========================================================================

The spare base is the grade's function built again from synthesis with 80 clusters of spare cells
(*ramus-fru block specification*, "Release 1.3 spare base"). These runs were made in the working
build, each on the scripts of the commit named, and each whole sign-off run on 8 threads.

Releases 1.0 and 1.2 before and after
-------------------------------------

Before any script changed, a fresh clone of commit 1f806fe (the last commit of release 1.2's work)
built release 1.0 and the grade to their final sets (run baseline-13). The same files came out of
the working build once the spare scripts were in (commit c1dab98, whose stage scripts the later
commits of this record leave unchanged for releases 1.0 and 1.2):

=============================  ====================================================================
file                           SHA-256 (GDS: ``flow/gds_digest.py``, header write times zeroed)
=============================  ====================================================================
release 1.0 final DEF          ``7d57b4eaf4bc5440bff112183ee7d756b01ab853136020b890abbbfbd2c7fe1a``
release 1.0 final netlist      ``235800b5534dad03a463818b9a6498ab7c9cee8476383d15168d680d76526a59``
release 1.0 GDS                ``b8b95ceb5d280e533f97afc66dd79ed2a165e99cb52d91b11dc1029091d91969``
grade final DEF                ``cb960e32d44ec868c1a64abc546648d781fa9547d4903a5bf8618b2b31605cc4``
grade final netlist            ``3d694ad265a0f989c4adfbf96c03af070a0f5113199bc8275db062ba3ba206fb``
grade GDS                      ``325efccaf24b913f2dbbcdfc357049f3747a37135a25e10142d80318761e2e76``
=============================  ====================================================================

The DEF and netlist figures equal release-1.2's files byte for byte, and the GDS digests equal
those of release-1.2's streams. In the working build the grade's GDS was not streamed again, since
its DEF had not changed, so the release run repeats the comparison on streams made from scratch.

Builds
------

=========  ======================================================================  ===========  ==========
run        what changed                                                            setup SS     hold FF
=========  ======================================================================  ===========  ==========
spares-0   78 clusters, rows offset by a quarter pitch either way                   +15.0 ps     +6.3 ps
spares-1   80 clusters, odd rows edge to edge, tie nets ``spare_NN_low``            +20.2 ps     +6.0 ps
                                                                                    -0.6 ps      +5.8 ps
spares-2   25 ps more setup margin on the tile input registers (commit 4aaaf99)     +15.0 ps     +5.2 ps
                                                                                    +19.2 ps     +4.5 ps
=========  ======================================================================  ===========  ==========

The first figure of each run is the flow's ECO stage on its own extraction, the second sign-off's.
spares-2's flow figure counts the added margin.

- spares-0 placed 1,101 spares, but its staggered rows left the band's corners 22.2 um from the
  nearest cluster, which is why odd rows now run from edge to edge (80 clusters, the grid's worst
  case 17.5 um). Its tie nets had the names of their tie cells, which the sign-off command's
  netlist reader refuses (``Cannot add cell `\spare_00_tie' because a signal with the same name
  was already created``), so the run was stopped. The nets are now ``spare_NN_low``.
- spares-1 passed every check but one: ``FAIL slack ... setup/func/SS: -0.000587 ns ...
  tile_data[126] to u_ingest.port_beat[126]``, where the flow's extraction had the tile inputs at
  +19.4 ps. The record item also failed, since runs/signoff.csv had no row for the spare base yet.
  Its own checks passed, 25 of 25.
- spares-2 passed every check of sign-off but the record (``SIGNOFF FAIL ramus_fru_1g25_spares:
  29 passed; failed: record``), which the release run writes. Setup at SS is +19.2 ps on
  ``u_ingest.mark_count``, hold at FF +4.5 ps. Its own checks passed, 25 of 25, and
  ``make spares-equivalence-final`` proved the final netlist equal to the grade's RTL.

Every spare stayed in place from the placement stage on in every run (``spares: all 1130 in
place after the ECO stage``). Legalization moved the farthest spare cell 3.2 um from its
cluster's point in spares-1 and 2.8 um in spares-2. On spares-2 ``check-spares`` found every cell
of the design within 17.9 um of a spare of each kind (limit 21 um) and every register port cell
within 14.9 um of an AXI spare flop (spares-1: 17.8 and 15.4 um).

Correlation of the flow with sign-off
-------------------------------------

One layout timed twice with the same timer and constraints, once with the flow's SS parasitics
(the hand-off SPEF) and once with sign-off's (``parasitics/SS.spef`` of its run), by
``make spares-slack-classes CHECK_DEF=... CHECK_SPEF=... SLACK_MARGIN=60``. corr-1 is spares-1's
layout, corr-2 spares-2's, and corr-0 the grade's final layout of release-1.2 with its own files. A
gap is the flow's worst slack of the class less sign-off's, so a positive gap is an optimistic
flow.

==================================  ===========  ==========  ===========  ==========  ==========  ===========  =========
class (worst endpoint family)       corr-0 flow  corr-0 s/o  corr-1 flow  corr-1 s/o  gap         corr-2 flow  gap
==================================  ===========  ==========  ===========  ==========  ==========  ===========  =========
tile inputs (``port_beat``)         +34.6        +21.6       +19.4        -1.6        **+21.0**   +51.4        +8.0
``pass_need`` to ``pass_map``       +13.7        +20.5       +27.7        +33.8       -6.1        +26.2        -3.9
RB3 write data (``wd_in``)          n/a          n/a         +23.4        +27.8       -4.4        +27.1        -3.2
row start (``state``)               +25.1        +32.4       +27.8        +32.9       -5.1        +32.3        -4.6
``current``                         n/a          n/a         +29.7        +32.4       -2.7        +46.7        -3.0
``low_count``                       n/a          n/a         +30.5        +36.4       -5.9        +54.3        -3.1
lanes (``luma``)                    +34.7        over 40     +31.5        +38.9       -7.4        +49.9        -6.0
``row_bottom``                      +23.8        +35.2       +38.7        +47.9       -9.2        over 60      n/a
``in_data``                         +32.1        +36.6       +39.6        +46.8       -7.2        +48.0        -2.2
``distance_x``                      +17.4        +28.5       +49.2        +53.6       -4.4        +39.6        -4.6
``mark_count``                      n/a          n/a         +51.2        +55.3       -4.1        +15.5        -3.7
write-back ``count``                n/a          n/a         over 60      over 60     n/a         +27.1        -9.7
``credits``                         n/a          n/a         over 60      over 60     n/a         +28.4        -3.6
lanes (``pixel``)                   n/a          n/a         over 60      over 60     n/a         +31.7        -4.0
==================================  ===========  ==========  ===========  ==========  ==========  ===========  =========

corr-2's sign-off figures, in the order of the table: +43.4, +30.1, +30.3, +36.9, +49.7, +57.4,
+55.9, over 60, +50.2, +44.2, +19.2, +36.8, +32.0 and +35.7 ps. corr-0 was timed with a margin of
40 ps, so its n/a rows were not under 40 ps in either file.

Only the tile inputs come out optimistic in the flow, by 21.0 ps on corr-1 and 13.0 ps on the
grade. Their paths are long wires from the north pins past the macro row to ingest, with 12 to
26 fF on each net, and the two extractions part most on such wires. Every other class is 2 to
12 ps pessimistic in the flow on the three layouts (3 to 9 ps on corr-1), so none gets a
correction, and the ``pass_map`` family (127 endpoints under 40 ps) is left as it is. The spare base's settings give the tile input registers
a setup uncertainty of 52 ps in place of the clock's 27 ps, the corr-1 gap rounded up to 25 ps
because it differed by 8 ps between two layouts, and every stage that repairs timing reads it.
Sign-off's parasitics feed no stage. On spares-2 the raw gap on the tile inputs fell to 8.0 ps,
since repair rebuilt those wires, and with the margin the flow's view of them (+26.4 ps) lies
17 ps below sign-off's. The spares-2 figures of sign-off show the effect: the tile inputs went
from -1.6 to +43.4 ps, and the worst path is now ingest's ``mark_count`` at +19.2 ps.

Not checked here
----------------

- The gap is measured at SS only, where setup binds. Hold was not correlated by class.
- The correction was derived on one layout. A later layout with other tile wiring may part from
  sign-off by more than 25 ps, which only the sign-off run would show.
- The spares-0 sign-off run was stopped after its netlist errors, and its later checks were not
  read.
