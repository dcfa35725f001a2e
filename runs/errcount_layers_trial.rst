Release 1.4 ERR_COUNT change: a route on M2 to M4 alone
========================================================

Release 1.4's ECO stage routes the change's 27 nets with signals on M2 to M7, as the flow does,
and its wiring changed 11 masks, M1 to M6 and V1 to V5 (*Release 1.4: the ERR_COUNT change and
the sign-off of five releases*). We routed the same nets again on M2 to M4 alone, to see whether
a change held to those layers needs fewer masks. The run was made in the working build on 4
threads, on the working tree after commit ab4d5e0 (run eco2-m2-m4).

What was run
------------

.. code-block:: text

   make eco2-errcount-layers-trial THREADS=4

The target runs ``eco/errcount_route.tcl`` with ``ECO_LAYERS`` set to ``TRIAL_LAYERS`` (M2-M4
unless given) on the stage's own edit DEF and list of nets. It writes the routes, the spliced copy
of the edit DEF and the DRC report into ``build/eco2/layers_trial``, and runs
``eco/changed_layers.py`` on the spare base's final DEF and that copy. The stage's own files are
only read. With signals on M2 to M4 the script puts clock nets on M3 and M4, because the router
refuses a clock range of a single layer. The change has no clock net, so that setting does not
touch this route.

Result
------

The route was clean. No DRC marker was left after the last iteration (3 after the first, against
4 in the release's route), global routing had no overflow, and all 27 nets were routed and
spliced. Every new wire lies on M2 to M4, with no via above V3. The layer list still holds 11
masks:

.. code-block:: text

   layer trial on M2-M4: 11 masks changed, 0 DRC markers
   M1    27 nets
   V1    27 nets
   M2    27 nets
   V2    26 nets
   M3    26 nets
   V3    21 nets
   M4    21 nets
   V4     5 nets
   M5     5 nets
   V5     2 nets
   M6     2 nets
   unchanged: V6 M7 V7 M8 V8 M9 V9

V4 to M6 change by removal alone. The edit strips every wire of each net whose pins change before
the route, and five of those nets are base nets with wiring above M4: ``net5004`` (``rst``) and
``net6182`` (its inverse) on M5 and M6, and ``net6574`` (``axi_awaddr[4]``),
``scan_spare_37_axi_flop`` and ``scan_spare_55_flop`` on M5. Their old shapes leave those layers
whatever layers the new route takes. The routing layers alone therefore cannot hold release 1.4's
change below M6. With ``ECO_LAYERS=M2-M4``, a change whose touched base nets have no wiring above
M4 would change only M1 to M4 and V1 to V3, seven masks, but no such change was built.

=================================  =======================  =======================
figure                             release 1.4 (M2 to M7)   trial (M2 to M4)
=================================  =======================  =======================
masks changed                      11 (M1 to M6, V1 to V5)  11 (M1 to M6, V1 to V5)
layers of the new wiring           M1 to M6, V1 to V5       M1 to M4, V1 to V3
nets changed on V4 and M5          11                       5, removal only
nets changed on V5 and M6          3                        2, removal only
DRC markers                        0                        0
unrouted nets                      0                        0
routed length of the 27 nets       348 um                   350 um
vias                               484                      497
route session, 4 threads           8.6 s                    10.9 s
detailed route, 4 threads          6.0 s                    8.3 s
=================================  =======================  =======================

M1 changes only in the landings of V1, as in release 1.4. Release 1.4's times are its own route
run again at 4 threads, which gave its routes byte for byte (below). The route session reads the
edit DEF and holds the other 63,726 nets as special wiring before it routes. The whole target
took 63 s, about 43 s of it in the layer comparison of the two 85 MB DEFs. Nine nets came out
longer or shorter than in release 1.4 (``eco/changed_layers.py``, um), and the other 18 are the
same to 0.1 um:

==========================  ===========  =====
net                         release 1.4  trial
==========================  ===========  =====
``_000086_``                13.0         13.8
``_022343_``                7.7          7.8
``eco2_bit0_low_or_clear``  7.7          8.7
``eco2_count_error``        7.5          8.0
``eco2_err_clear``          17.3         17.4
``net5004``                 34.7         34.6
``net6182``                 34.7         34.8
``scan_spare_37_axi_flop``  29.6         29.1
``scan_spare_55_flop``      14.9         15.1
==========================  ===========  =====

Release 1.4 unchanged
---------------------

Without ``ECO_LAYERS`` the script sets the flow's layers as before. Run by hand on the stage's
inputs at 8 and at 4 threads, it wrote the release's routes DEF byte for byte. The script is part
of the stage's key, so ``make eco2-errcount-files THREADS=8`` then ran the stage again (edit,
route, splice and finish, 86 s) and gave release 1.4's DEF, ``5b3078c72d83baad``, with setup at
SS of +15.0 ps and hold at FF of +5.2 ps as in eco2-2. This is ``make eco2-errcount`` without
its first step, the spare base's final set, which was left as built.

Not checked
-----------

- Timing of the trial's new paths. The count enable (``eco2_count_error``, +58.6 ps at SS in the
  flow) is 0.5 um longer, and its M5 segment moved to M2 to M4.
- Whether keeping the base's wiring of the five nets, and routing only their new connections,
  would hold the change to seven masks. The stage has no such mode.
- The trial layout was not signed off.
