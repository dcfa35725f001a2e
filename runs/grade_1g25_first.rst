Release 1.2 grade: the survey at 800 ps and the first build
============================================================

The 1.25 GHz grade is release 1.1's function with ``core_clk`` at 800 ps and ``axi_clk`` at
1,600 ps, built from synthesis on release 1.0's outline and pins. Before the first build we timed
release 1.1's final layout at the grade's periods to find where the 109 ps bind, then built the
grade with release 1.0's scripts, its own settings and constraints, and no RTL change beyond
release 1.1's patches. It met 800 ps at its first routing, so no grade patch was written. The runs
below are in commit order on commits 5fe0168 to ec30675 (the release run is in
*Release 1.2: the 1.25 GHz grade and the sign-off of three releases*).

Survey of release 1.1 at 800 ps (survey-1)
------------------------------------------

``make slack-classes`` on release 1.1's final DEF and its SS parasitics from the hand-off, with
``FUNC_SDC=constraints/ramus_fru_1g25.func.sdc``. Port delays count from the routed tree's mean,
as at sign-off. 329 functional endpoints in 28 register families missed 800 ps, with a total
negative slack of 8.0 ns (``SLACK_MARGIN=0``; at 109 ps, 5,248 endpoints lie under the margin)::

  slack classes: 329 endpoints under 0 ps at ss, 329 failing with a total of -8.0 ns
     -95.4 ps      3  u_sequencer.state[*]$_DFFE_PP_
     -76.6 ps      2  u_ingest.mark_count[*]$_DFF_P_
     -72.3 ps      3  u_axi_regs.axi_rdata[*]$_SDFFE_PP0P_
     -63.2 ps      4  u_sequencer.current[*]$_DFFE_PP_
     -57.3 ps     10  u_ingest.port_beat[*]$_DFFE_PP_
     -55.5 ps    128  u_ingest.pass_map[*]$_DFFE_PP_
     -50.8 ps     11  lane[*].u_orient.luma[*][*][*]$_DFF_P_

The classes, their causes and the order of fixes are in *ramus-fru block specification*,
"Release 1.2 grade". The worst tile input, ``tile_data[117]`` to ``u_ingest.port_beat[117]``,
reached its register through four ``BUFx2`` (76 to 85 ps each at slews of 127 to 137 ps), the
``POSITION`` read from ``u_ingest.retired`` ran through a ripple of ``FAx1`` cells of the ECO's
splice, and the row start compared ``in_rows_done`` with ``y`` + 2 in another ripple of ``FAx1``.
All three are structures that synthesis chose for 909 ps.

First build (place-g1 to route-g1)
----------------------------------

Synthesis for 800 ps gave 54,868 cells (release 1.1's reference synthesis 54,858), 1.8% SLVT, and
its own layout estimate missed 800 ps by 99 ps, with high-fanout nets left to layout. Placement
(placement parasitics, ideal clocks) then met 800 ps with +19.9 ps, with 4.5% SLVT and 61.7% of
the core placed with taps. ``make grade-check-floorplan`` passed, with all 406 signal pins equal to
release 1.0's.

The first clock-tree stage stopped in the scan re-stitch: it traced 6,243 of 19,609 flops, because
placement repair at 800 ps had put inverter pairs (and shared logic inverters) on shift paths,
where release 1.0's repair had used buffers only. The re-stitch now follows inverters with their
parity and removes those that fed only the old shift connections (commit 5fe0168). Release 1.0's
stages run again with the changed script and give the same files.

=============  ===========================  ==========  =========  ==========  =======
run            stage and figure source      setup SS    hold FF    endpoints   SLVT
=============  ===========================  ==========  =========  ==========  =======
place-g1       placement, ideal clocks      +19.9 ps    not run    0 failing   4.5%
cts-g1         clock tree                   stopped     stopped    n/a         n/a
cts-g2         clock tree, estimates        +9.5 ps     +5.1 ps    0 failing   3.2%
route-g1       global route                 -56.5 ps    +5.2 ps    20 failing  3.2%
route-g1       after AXI match, hold        -28.5 ps    +5.2 ps    10 failing  3.2%
route-g1       detailed route, extracted    +13.1 ps    +4.0 ps    0 failing   3.2%
route-g1       ECO stage, extracted         +13.1 ps    +5.7 ps    0 failing   3.2%
timing-g1      sign-off, ``--only timing``  +19.8 ps    +5.5 ps    0 failing   3.2%
=============  ===========================  ==========  =========  ==========  =======

Global routing left 369 gcell edges over the 0.25 adjustment with free tracks on every one and
none short of tracks (release 1.0: 543), and detailed routing ended with no marker. The ECO stage
added 63 hold buffers. ``timing-g1`` is ``signoff run signoff/ramus_fru_1g25.toml --only timing``
on the ECO layout: all 8 timing checks passed, 42 of 42 slack items.

Paths after the build
---------------------

``make grade-slack-classes`` on the grade's final DEF and its SS parasitics from the hand-off
(own extraction, so a few ps off sign-off's figures). 141 endpoints are under 40 ps:

==========================================  =========  ==========  ============
path                                        survey-1   route-g1    under 40 ps
==========================================  =========  ==========  ============
``pass_need`` to ``pass_map``               -55.5 ps   +13.7 ps    126
``cfg_pending`` to ``distance_x``           n/a        +17.4 ps    2
``in_rows_done`` to ``state`` (row start)   -95.4 ps   +25.1 ps    3
tile inputs to ``port_beat``                -57.3 ps   +34.6 ps    3
``tile_data[117]`` to ``port_beat[117]``    -57.3 ps   +84.5 ps    0
``retired`` to ``axi_rdata`` (POSITION)     -72.3 ps   +173.2 ps   0
``in_rows_done`` to ``axi_rdata``           n/a        +194.5 ps   0
==========================================  =========  ==========  ============

The tile inputs now reach their registers through an SLVT ``BUFx2`` at the pin and an inverter pair
and buffer that repair placed along the wire. Ingest stays at the west end of the logic band,
so the east tile pins still cross most of the die, but at 363 ps of budget the buffered wire leaves
+34.6 ps at the worst bit (``tile_data[107]``). The ``POSITION`` terms are now a prefix structure of
SLVT gates (516 ps from the clock pin of ``retired`` to the ``axi_rdata`` pin). The row start
compare is still a ripple of nine ``FAx1``, now LVT where release 1.1 had RVT, with a shorter decode
after it in SLVT, so the path takes 709 ps from the clock pin against release 1.1's 850 ps. Neither
needed the grade patch that the plan held in reserve, but the row start remains the grade's
tightest path that a patch could shorten.

Release 1.0 unchanged
---------------------

The scripts that release 1.0 shares with the grade now take the settings file, the constraints and
the sign-off configuration from make variables, the floorplan copies pins from a file when the
settings name one, and the tree's re-stitch follows inverters. In this working build, release
1.0's stages whose scripts changed ran again (floorplan, global placement, stitch, clock tree,
routing and ECO), and its final DEF, netlist and database came out byte for byte as in release-1.1
on commit ecc057f. The GDS was not streamed again, since its DEF had not changed. The release run
rebuilt everything from a fresh clone and compares all three files, the GDS included (*Release
1.2: the 1.25 GHz grade and the sign-off of three releases*).

Checks
------

All 23 own checks of the grade passed on this layout (``make grade-signoff-checks``): floorplan,
pins and chains, scan shift, reset, read paths, SLVT share, clock report, abstract and models,
hold classes, the strict equivalence of the final netlist with the patched RTL, the pin file
against release 1.0's DEF, the abstract's pins against release 1.0's, and the buffer table, each
with its bad case where it has one. ``make signoff-run SIGNOFF_ARGS="--only lock"`` on release
1.0's configuration ended ``SIGNOFF PARTIAL`` and the target failed with ``FAIL verdict:
signoff/ramus_fru.toml needs SIGNOFF PASS``, which shows the rule that now guards releases 1.0 and
1.1. A CI run in a fresh clone of commit ba9af7d passed 8 of 8 steps in 13 min 55 s.

Not run here: the whole sign-off command on the grade, gate-level simulation, DRC and LVS, which
the release run covers.
