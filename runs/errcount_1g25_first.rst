Release 1.4 ERR_COUNT change: the first ECO runs
================================================

Release 1.4 makes ``ERR_COUNT`` hold at 0xFFFF and clears it on any write, as a metal-only change
on release 1.3's spare base (*ramus-fru block specification*, "Release 1.4 change"). These runs
were made in the working build on 8 threads, each on the scripts of the commit named.

Releases 1.0, 1.2 and 1.3 before any script change
--------------------------------------------------

Before any script changed, a fresh clone of commit cc79111 (the last commit of release 1.3) built
release 1.0, the grade and the spare base to their final sets (run baseline-14, 20 minutes):

=============================  ====================================================================
file                           SHA-256 (GDS: ``flow/gds_digest.py``, header write times zeroed)
=============================  ====================================================================
release 1.0 final DEF          ``7d57b4eaf4bc5440bff112183ee7d756b01ab853136020b890abbbfbd2c7fe1a``
release 1.0 final netlist      ``235800b5534dad03a463818b9a6498ab7c9cee8476383d15168d680d76526a59``
release 1.0 GDS                ``b8b95ceb5d280e533f97afc66dd79ed2a165e99cb52d91b11dc1029091d91969``
grade final DEF                ``cb960e32d44ec868c1a64abc546648d781fa9547d4903a5bf8618b2b31605cc4``
grade final netlist            ``3d694ad265a0f989c4adfbf96c03af070a0f5113199bc8275db062ba3ba206fb``
grade GDS                      ``325efccaf24b913f2dbbcdfc357049f3747a37135a25e10142d80318761e2e76``
spare base final DEF           ``8220e8010880ea064c4c7515740a2b3aef3364743c3b2201c30dc9022f5a3418``
spare base final netlist       ``ea130d5f8ddd298ef6852632ac9a1796b2595cb78c3853a1f2ed31fcbf7d7fe7``
spare base GDS                 ``11785197a01adccabdbf03978648442c7af01bbbc1f0fa2317daf9c0c72a9184``
=============================  ====================================================================

Each equals release-1.3's file, and the working build's spare base, rebuilt once from synthesis
on the same scripts, gave the same DEF and netlist. The release run repeats the comparison after
the script changes of release 1.4 (*Release 1.4: the ERR_COUNT change and the sign-off of five
releases*).

Gate form and the first layout
------------------------------

The gate form was worked out on the spare base's final netlist. ``rst`` and ``tile_error`` enter
``err_count``'s 16 D gates only through two pins on ``rst`` (``net5004``), 15 on its inverse
(``net6182``), two on ``tile_error``'s QN and the gates that it feeds, and every other gate of the
cone is the counter's own. The change therefore moves pins of the cone and drives no net of the base
anew.

eco2-1 (commit 79f5bd2's scripts with the first list) replaced ``tile_error`` by ``tile_error &
~(&err_count)`` everywhere in the cone, through the counter's own inverter of ``tile_error``, and
took an inverter for the plain ``tile_error`` of bit 0. The edited netlist proved equal to the
patched RTL (exit 0), the 27 changed nets routed alone in the scratch session with no DRC marker,
and no other net changed. But the saturation term now led the whole count enable: the carry chain
reaches ``_022385_`` (not all of ``err_count[14:0]``) at 764 ps, and from there the OAI22, the
counter's ``INVx1`` of ``tile_error`` with 14 loads, the OR2 with ``rst``, the ``INVx1`` with 15
loads and the AO32 took the path to ``err_count[8]`` at +7.7 ps in the flow (base: +327 ps through
``tile_error``).

At 0xFFFF every incremented bit is 0, so only the hold term needs the saturated enable. eco2-2
(the list as committed) moves only the OR2's ``tile_error`` pin to the saturated enable, through a
NOR2 with both inputs on the OAI22's output, and leaves the increment terms on the plain
``tile_error``. It needs 19 pin moves, one inverter fewer and a NOR2 more. The edited netlist proved
equal to the patched RTL (exit 0) and the same netlist with the pairing against the unchanged spare
base ended with exit 2, which does not pass.

=======  ============================  ==========  ==========  =========  =========  ======
run      change                        new path    setup SS    hold FF    markers    nets
=======  ============================  ==========  ==========  =========  =========  ======
base     spare base (release-1.3)      n/a         +15.0 ps    +5.2 ps    0          n/a
eco2-1   saturation on every pin       +7.7 ps     +7.7 ps     +5.2 ps    0          27
eco2-2   saturation on the hold term   +58.1 ps    +15.0 ps    +5.2 ps    0          27
=======  ============================  ==========  ==========  =========  =========  ======

All figures are the ECO stage's own (the flow's extraction, the 25 ps margin on the tile inputs
counted). The new path is the worst setup path through a net of the change at SS.

Sign-off of eco2-2 in the working build
---------------------------------------

``signoff run signoff/ramus_fru_1g25_eco2.toml -j 8`` (32 minutes) passed every check but the
record, which the release run writes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 447 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ramus_fru_1g25_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The bench, with the change's patch, passed 16 of 16 items, its twelve runs taking 8.9 s on the
RTL (``rtl_simulation_s``). ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` were 0 and
``nets_rerouted`` 27. Setup at SS was +19.2 ps and hold at FF +4.5 ps, both on paths of the base
(``u_ingest.mark_count`` and a scan shift path), as in release 1.3. The paths through the change's
nets, timed with ``checks/new_paths.tcl`` on this layout with the flow's extraction (hand-off SPEF)
and with sign-off's parasitics:

=======================  =================  =================  =================
worst path through       SS setup, hold     TT setup, hold     FF setup, hold
=======================  =================  =================  =================
count enable (flow)      +58.6, +191.2      n/a                n/a
count enable             +66.2, +187.7      +291.4, +123.2     +410.2, +86.1
``rst`` or clear         +245.1, +148.2     +418.8, +83.3      +508.6, +45.9
``err_clear`` (sample)   +329.9, +71.3      +484.8, +32.6      +570.3, +10.1
next ``err_clear``       +343.1, +30.4      +436.7, +14.0      +484.8, +7.4
bit 0                    +460.0, +142.0     +570.1, +78.2      +631.7, +42.2
=======================  =================  =================  =================

Rows without "(flow)" are on sign-off's parasitics (ps). The core sample of the clear
(``spare_37_axi_flop`` to ``spare_55_flop``) holds by +10.1 ps at FF without a buffer. The AXI
tree leads the core tree there, but the path runs through the AXI flop's clock to QN (48 ps at FF)
and 18 um of wire, and the core sample's clock comes from the counter's own leaf. So no spare was
taken for hold, against the 2 to 3 buffers that the plan's review allowed for.

The own checks passed 25 of 26 in the working build. ``check-spares-used-bad`` stopped because its
bad case still planted a wrong net named after eco2-1's list (``eco2_tile_error``). With the fault
moved to the count-enable net, the bad case gave all 16 expected faults.

Spares after the change
-----------------------

``check-spares`` on eco2-2 holds each of the 12 listed spares to its nets, the 19 moved pins and the
10 new nets to the list, and every other spare to the base's rules. With the taken spares counted as
gone, every cell is within 22.2 um of a free spare of each kind: the OAI22 and AOI22 of ``spare_55``
were the nearest to a few cells of the sequencer and the pixel output (8 cells beyond 21 um for
OAI22, 2 for AOI22), and the inverters stay within 18.0 um.

Masks
-----

``python3 eco/changed_layers.py`` on the spare base's and the change's final DEF lists the layers
whose shapes differ: M1 to M6 and V1 to V5, M1 only in the first vias' landings. V6, M7, V7, M8, V8,
M9 and V9 are unchanged, so the change needs 11 masks.

=======  ================
layer    nets that differ
=======  ================
M1, V1   27
M2       27
V2, M3   26
V3, M4   21
V4, M5   11
V5, M6   3
=======  ================

Not checked here
----------------

- Hold of the new paths was read at each corner on one layout. No other layout of the change was
  built.
