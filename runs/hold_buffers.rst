Hold buffers by class of end
============================

The signed-off layout of run signoff-2 carries 1,737 hold buffers in 62,628 instances: 685 from
the clock-tree stage and 1,052 from the ECO. We classed every hold end at FF in both modes and
charged each buffer to the ends it feeds, found that nine in ten buffers sat on the scan chains,
and stitched the chains again in the order of the clock tree. The netlist is that of signoff-2
(51,265 cells from synthesis), and every stage ran on 4 threads. A rebuild of signoff-2 on 4
threads gave the same stage reports to the last digit, so the figures below compare one change.

Classes
-------

``checks/hold_classes.tcl`` reads a stage database in the router's session, extracts a routed
layout as the stage reports do and estimates a placed one. An end is classed by its pin and by
the start and clocks of its worst hold path. A buffer named ``hold<n>`` is charged to the
classes of the ends that it reaches through any logic, in equal shares. The script stops when a
scene has no hold end, when a buffer reaches no timed end or when the layout has no clock tree.

On signoff-2's final layout (extracted wires, func mode at FF):

================  =========  =========  ==========  ===========  ============
class             endpoints  worst ps   median ps   clock ps     hold buffers
================  =========  =========  ==========  ===========  ============
scan shift        17,366     +5.6       +24.9       14.0         1,550
ports in          173        +5.8       +20.1       n/a          108
into the SRAMs    888        +21.9      +81.4       1.9          42
AXI to core       86         +21.4      +29.8       42.3         29
core functional   16,795     +14.5      +52.1       15.6         2
scan input        16         +12.5      +48.3       n/a          4
reset             111        +11.2      +37.8       13.4         1
================  =========  =========  ==========  ===========  ============

The clock column is the median of what the capture clock takes from hold slack against the
launch clock, after the reconvergence credit and with the 8 ps uncertainty. Core to AXI, clock
gate enables and output ports have no buffer and are left out. Shift mode shows the same
figures, with the scan input class added. One buffer reaches ends of two classes.

To see where the need arises, the clock-tree stage was run once more without its hold repair:

================  ==============  =============  ===========
class             failing ends    under 5 ps     worst ps
================  ==============  =============  ===========
scan shift        33              198            -10.1
ports in          31              56             -18.8
into the SRAMs    0               4              +1.5
others            1               3              -0.5
================  ==============  =============  ===========

The stage's repair found 260 ends under its 5 ps margin and gave them 683 buffers.

Cause
-----

The chains were stitched after global placement in 15 vertical stripes, walked row by row. A
stripe is about 24 um wide and holds three or four flops a row, while a leaf net of the core tree
drives 27 flops over a few um. So 13,466 of the 17,366 shift paths (78 %) ran between flops on
different leaf nets. The two clocks of such a path part high in the tree, and the 5 % derate on
both branches costs up to 27 ps after the reconvergence credit. A flop's clock-to-QN gives about 30 ps at FF,
less its 5.7 ps hold time and the 8 ps uncertainty. On one leaf
net no shift path came within 9 ps of failing, and across leaves 196 were under 5 ps::

  same leaf   3,900 ends   median +27.4 ps   worst +9.2 ps    none under 5 ps
  cross leaf 13,466 ends   median +22.6 ps   worst -10.1 ps   196 under 5 ps

After routing the tree's repair had left most of these ends near its margin. The ECO found no
failing end on the routed layout, but padded 1,198 that met hold narrowly
(``RSZ-9495``), and those were again mostly shift paths.

Fix
---

The clock-tree stage now stitches each chain again right after the trees are built. A chain keeps
its flops, its ports and its length, and the flops are put in the order of a walk of the tree from
the clock port, leaf net by leaf net. Buffers that placement had put on the old shift
connections are removed, the chain's AND gates move to its new first and last flops, and the
chain report is written again in the new order. Shift paths on one leaf net went from 22 % to
95 % (16,414), and the 952 paths left between leaves are longer (median 14.7 um) and met
hold by at least 3.2 ps before repair. The walk follows whatever tree the builder makes, so it
holds when the RTL changes.

Results
-------

Flow figures on extracted wires after the ECO, worst slack in ps. Hold buffers count the
buffers named by hold repair in the final layout.

==========================  =================  =================
figure                      signoff-2          hold-1
==========================  =================  =================
hold buffers, tree stage    685                125
hold buffers, ECO           1,052              95
scan shift                  1,550              4
ports in                    108                114
into the SRAMs              42                 53
AXI to core                 29                 37
core functional             2                  1
scan input                  4                  9
reset                       1                  1
setup, func, SS             +60.4              +70.2
setup, func, FF             +244.3             +240.2
setup, scan, SS             +430.6             +424.3
hold, func, SS              +17.6              +20.9
hold, func, FF              +5.6               +6.7
hold, scan, FF              +5.6               +6.7
instances                   62,628             61,120
cell and SRAM area          19,199.8 um2       18,953.7 um2
utilization                 60.1 %             59.3 %
SLVT share                  3.4 %              2.1 %
routed wire                 659.6 mm           609.7 mm
nets rerouted by the ECO    2,118              208
==========================  =================  =================

Both modes at both corners meet setup and hold with no failing end, and both routers left no
DRC marker. The core tree reads 293.6 ps at SS and 183.6 ps at FF, the AXI tree 296.8 and
173.6 ps, and the SRAMs are clocked 56.0 ps early at SS and 25.7 ps at FF. The setup gain was
not traced, but the shorter shift connections put less load on the flops' outputs.
``make check-scan`` on the final netlist passed every chain.

The buffers left are mostly at the ports and the SRAMs. An input delay of 0 ps from the mean
register arrival leaves a port path to a register later than the mean (``tile_data[8]`` to
``u_ingest.port_beat[8]``, -18.8 ps before repair) with the whole tree's derate and no
reconvergence credit. AXI to core paths have no common clock path either, and the AXI tree,
matched at SS, is 10 ps earlier than the core tree at FF. The SRAM inputs need the macro's 50 ps,
and the branch offset covers all but a few short write paths.

Sign-off view
-------------

``signoff run --only slack,electrical`` on the final set, with a copy of the configuration
pointing at this run's files, passed both groups::

  PASS  electrical   13 of 13 items passed, 350 s
  PASS  slack        42 of 42 items passed, 352 s

==========  ===============  ===============  ===============  ===============
corner      setup, func      hold, func       setup, scan      hold, scan
==========  ===============  ===============  ===============  ===============
SS          +77.5 ps         +20.8 ps         +426.1 ps        +20.8 ps
TT          +196.0 ps        +12.3 ps         +436.4 ps        +12.3 ps
FF          +239.4 ps        +6.5 ps          +439.0 ps        +6.5 ps
==========  ===============  ===============  ===============  ===============

Signoff-2 read +73.0 ps of setup and +5.5 ps of hold on its layout.

Not checked
-----------

- No sign-off group other than slack and electrical was run on this layout, and the hand-off
  views were not written.
- The layout before hold repair exists only at the tree stage, on estimates.
- Equivalence was not run. The placed netlist that it reads is unchanged, since the chains are
  stitched again at the tree stage, and the routed netlist was not proven.
- The ECO still pads the narrow ends (111 here). Holding it to the failing ends would save its
  95 buffers and give away about 1.6 ps of hold.
- Matching the AXI tree at FF rather than at SS was not tried.
