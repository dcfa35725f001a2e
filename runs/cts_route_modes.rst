Shift mode, clock match and hand-off views
==========================================

The block was taken from placement to GDS again on the same RTL and netlist as final-2 (51,265
cells from synthesis), with three changes to the clock-tree, routing and ECO stages. The run
went on to the hand-off views.

Shift mode in the repairs
-------------------------

The stages from the clock tree on now load the shift constraints as a second mode, with scenes
``scan_ss`` and ``scan_ff`` on the same libraries as ``ss`` and ``ff``. Every repair then sees
both modes at both corners, and the stage reports list all four scenes. The sign-off miss in
shift mode (``scan_in[15]`` to the first flop of the AXI chain) is a path whose input delay
counts from the mean of the scan clock, which differs from the functional one by a few ps. On
final-2's routed database the new scenes read it at -1.3 ps (``u_axi_regs.write_ready``/SI),
where sign-off's run read -0.7 ps on the same layout.

Estimates that follow extraction
--------------------------------

On final-2 the AXI chain was matched on placement estimates with the layer values of the
platform, and the core tree came out 42 ps earlier once extracted. The same routed database,
estimated in four ways, shows where the error lies:

=======================================  ==============  =============  ==============  =============
Parasitics on final-2's routed layout    core SS (ps)    AXI SS (ps)    core FF (ps)    AXI FF (ps)
=======================================  ==============  =============  ==============  =============
global routes, layer values              339.1           328.8          217.5           192.5
global routes, extraction rules          291.5           320.1          182.6           187.3
placement, extraction rules              291.4           320.0          182.1           187.4
extracted                                296.3           322.7          185.2           188.5
=======================================  ==============  =============  ==============  =============

We now give the estimates the platform's extraction rules once the tree is built, in the clock
stage, at global routing and in the ECO (the command is in tools/). The tree builder still
prices its own wires at M5's resistance. The AXI chain is matched on these estimates after the
tree, and again on the global routes before hold repair, in both directions and within half a
stage at SS.

Hold buffers at global routing
------------------------------

Hold repair at global routing added 1,617 buffers for 138 ends (1,508 in final-2's record). Two
causes were found:

- With the layer values the core tree read 25 ps later than the AXI tree at FF, against 3 ps on
  extracted wires, so the paths from AXI registers into the core missed hold by up to 14 ps on
  the estimate alone. With the rules no end misses at global routing.
- The router's repair also pads every end that meets hold by a few ps (RSZ-9495, 1,185 ends
  here), whatever the margin. This took most of the buffers.

The repair at global routing now pads only the ends under its margin. The ECO, which repairs on
extracted wires with a margin of 0, still pads the narrow ends. It added 1,052 buffers and
rerouted 2,104 nets with no DRC marker, so its layout became the final set.

Results
-------

========================  ==========  ==========  ==========  ==========  ============  ============
Stage                     SS setup    FF hold     scan FF     Hold bufs   Core SS/FF    AXI SS/FF
                                                  hold                    (ps)          (ps)
========================  ==========  ==========  ==========  ==========  ============  ============
final-2 route             +23.4       +4.0        -1.3        507+1,617   296.3/185.2   322.7/188.5
cts                       +44.0       +6.2        +6.2        683         291.3/182.1   295.5/173.2
grt repaired              +9.9        +5.7        +4.3        0           291.9/183.0   295.3/173.0
route                     +60.0       +4.7        +1.7        n/a         295.9/185.1   297.3/173.8
eco (final)               +59.7       +5.6        +5.6        1,052       295.9/185.1   297.3/173.8
========================  ==========  ==========  ==========  ==========  ============  ============

Slacks are worst slacks in ps on extracted wires after routing. Hold at SS is +17.6 ps in both
modes, and setup in shift mode is over 400 ps. No end fails in any scene, overflow is 0 and
the routers left no DRC marker. The final set has 62,620 instances, 19,199 um2 (60.1 % of the
core) and 3.4 % SLVT, against 1.3 % in final-2, since the clock stage's setup repair now works
on the lower estimates. The SRAMs are clocked 55.2 ps early at SS and 25.2 ps at FF, with no
delay stage.

The AXI tree now ends 1.4 ps after the core tree at SS and 11.3 ps before it at FF, where it
had been 26.4 ps late at SS. The chain is matched at SS, and one stage more would put it 25 ps
late there to gain 10 ps at FF.

Hand-off views
--------------

``make handoff`` wrote the GDS and netlist of the final set, a LEF abstract, the SDC as written
after the tree, and Liberty and SPEF for SS, TT and FF under ``handoff/`` of the flow folder.
Each model was written in a session with its corner alone, from the written SDC less its 217
``set_driving_cell`` lines. The clock-to-output of ``pix_valid`` in the first table entry is
442 ps at SS, 327 ps at TT and 261 ps at FF. ASAP7 has one set of extraction rules, so the
three SPEF files hold the same wires.

Sign-off and checks
-------------------

``signoff run --only slack,clocks,electrical`` on the final set:

==========  ==============  ============================================================
Check       Result          Note
==========  ==============  ============================================================
slack       42 of 42        both modes at SS, TT and FF, the shift-mode hold miss closed
clocks      16 of 16
electrical  11 of 13        slew at SS in both modes: 22 SE pins over 0.32 ns, worst
                            ``u_sequencer.row_y[11]``/SE at 0.403 ns, behind ``rebuffer1049``
==========  ==============  ============================================================

The design checks passed on the final set, each run alone: check-floorplan, check-scan on the
routed netlist, check-reset-x on the RTL and the synthesized netlist, check-read-paths with
the SS SPEF, report-clocks, and every -bad case.

The slew miss is on the scan enable's tree, which both modes hold by case analysis, so the
flow's timer computes no slew there. A repair_design with ``-case_ports`` on the extracted
wires of the ECO found nothing to mend. final-2 passed this check, so the tree's sizing moved
with the lower estimates. It is still open.

Not checked
-----------

- The whole ``make signoff`` was not run. The sign-off groups other than the three above were
  not run on this layout.
- The views were not read back into a parent design.
