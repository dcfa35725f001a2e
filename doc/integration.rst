ramus-fru integration notes
===========================

``ramus_fru`` is one flat ASAP7 block that sits in the channel between the shading tile cache
(north) and the lens-distortion warp (south). Tiles come in on the north edge, pixels leave on the
south edge, and the register port, clocks, resets and scan are on the west edge. These notes give
what the chip needs to place, connect, time and test it. Figures from a run are from release-1.1,
the sign-off run of both releases in the run table (*Runs*), and are those of release 1.1 unless
release 1.0 is named. Every figure that involves the SRAMs rests on their typical-only Liberty and
is an estimate.

Release 1.1 is release 1.0's routed layout with the ``POSITION`` register spliced in by a
functional ECO: 146 cells added in free sites, no cell moved or removed, and the nets whose pins
changed routed again. The outline, the pins and their order, the macros, the power grid, the clock
trees and the scan chains are release 1.0's, so everything below holds for both releases unless it
names one. Release 1.1's views come from the ECO layout.

Release 1.2 is a 1.25 GHz grade of release 1.1, with ``core_clk`` at 800 ps and ``axi_clk`` at
1,600 ps, built anew from synthesis. It keeps release 1.0's outline, pins and pin order, and its
abstract carries exactly release 1.0's pins, so it drops into the same channel. Its macro row,
power grid and chain lengths come out as release 1.0's, but its cells, clock trees, chain order
and wiring are its own. The sections below hold for the grade where the last section, *1.25 GHz
grade*, says nothing else.

Outline
-------

==================  =======================  =====================================================
item                size                     notes
==================  =======================  =====================================================
die                 359.64 x 91.53 um        origin at the lower-left corner, no rotation
core                357.48 x 89.37 um        1.08 um inside the die on every side
macro row           twelve 16.72 x 42.0 um   along the north edge of the core, table below
==================  =======================  =====================================================

The core was sized from the first synthesis at 53% starting utilization and an aspect of 4:1.
Cells and SRAMs took 16,962 um2, so the core needs 16,962 / 0.53 = 32,004 um2, a height of
sqrt(32,004 / 4) = 89.4 um and a width of 357.6 um. Rounded to whole rows (0.27 um) and sites
(0.054 um) this gives the core above. The netlist of release 1.0 starts at 55.7% of it, its routed layout fills 62.6%, and release
1.1's ECO layout 62.7%.

Macros
------

Every withdrawn 256x128 row buffer is a pair of ``fakeram_256x64`` macros that share one address.
The lo macro is mirrored (MY, ``FN`` in DEF), so that the pin edges of both face the pair's
channel. Corners are the lower-left corners of the macro outlines in the die, and the channel is
the distance between the two pin edges. The full-rate pairs stand in the middle of the row,
nearest the lanes, and the half-rate and quarter-rate pairs take the ends. The table is generated
from the final DEF by ``make buffer-table`` and runs from west to east.

.. include:: buffer_table.rst

Pins and layers
---------------

==============  =====  =====  ============  ======================================
group           count  edge   layers        placement
==============  =====  =====  ============  ======================================
tile input      130    north  M5, M7        spread evenly over the macro row's span
pixel output    131    south  M5, M7        spread evenly over the core's width
west edge       145    west   M4, M6        spread evenly over the core's height
==============  =====  =====  ============  ======================================

The tile input holds ``tile_valid``, ``tile_ready`` and ``tile_data[127:0]``, and the pixel output
``pix_valid``, ``pix_ready``, ``pix_sync`` and ``pix_data[127:0]``. The west edge holds the
clocks, the resets, the AXI port, ``irq``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``. Within each group the pins take the two layers in turn.

The east edge has no pins. Signals inside the block route on M1 to M7, and M8 and M9 carry only
the supply mesh. The supply pins are the block's M9 straps, 1.6 um wide and running from 1.07 to
90.46 um in y: VDD has 16 of them and VSS 17, alternating every 10.8 um from x = 4.28 um (VSS).
The level above joins them from its own M9 or a higher layer. Below them runs the block's M8
mesh, eight horizontal straps of 1.6 um (four of each supply, one every 10.8 um from y = 5.08 um),
which the abstract gives as further shapes of the same pins.

Views
-----

``make eco-handoff`` writes the views of release 1.1 from the ECO layout into ``build/eco/handoff``,
and ``make handoff`` those of release 1.0 from its final layout into ``build/flow/handoff``. Both
sets have the files below.

====================================  ==============================================================
file                                  contents
====================================  ==============================================================
``ramus_fru.gds``                     the final merged GDS, as signed off
``ramus_fru.v``                       the final netlist, with scan chains and hold buffers
``ramus_fru.lef``                     abstract: the die, every pin as placed, supply pins on M8 and M9, blockages on M1 to M7
``ramus_fru.func.sdc``                functional constraints as written after the clock tree
``ramus_fru.scan.sdc``                shift constraints as written after the clock tree
``ramus_fru_func_{SS,TT,FF}.lib``     timing model of the functional mode at each corner
``ramus_fru_scan_{SS,TT,FF}.lib``     timing model of the shift mode at each corner
``ramus_fru_{SS,TT,FF}.spef``         parasitics extracted from the routed wires
``ramus_fru_rst_n_{SS,TT,FF}.sdc``    the level above's maximum delay to ``rst_n`` at each corner
====================================  ==============================================================

The abstract blocks M1 to M7 over the whole die, so the level above routes over the block only on
M8 and M9. The block's own M8 mesh (eight horizontal straps of 1.6 um, four of each supply) is
given as further shapes of the VDD and VSS pins, so the level above sees it and can connect its
own grid to it or keep its signals off it.

Each model is written in a session of its own from the routed layout's extracted wires and the
mode's written SDC without its ``set_driving_cell`` lines, so the arcs start at the pins and the
level above adds its own drivers. The scan models carry ``scan_in`` and ``scan_out`` at the 10 ns
shift clocks, and from release 1.5 ``scan_en`` too. ``test_mode``, and in releases 1.0 to 1.4
``scan_en``, have no arc in any model, because the constraints hold them constant (see *Scan*).
The models carry the
block's derates in their setup and hold arcs, but their clock-to-output arcs carry none, so the
level above must apply its own cell derate (5% on each side at sign-off) to them.

The models give ``rst_n`` no arc, because the block bounds it by a maximum delay to its reset
synchronizer and not by a check against a clock. The level above times it with the constraint file
of each corner (``ramus_fru_rst_n_{SS,TT,FF}.sdc``), sourced after its own constraints. The file
bounds the rising edge, the release, at the ``rst_n`` pin of every ``ramus_fru`` instance, counted
from the parent's reset source without its clock latency. Its delay is what remains of the block's
bound (450 ps, widened by the synchronizer flops' negative recovery time) once the block's own delay
from the pin is taken off, with the pin driven by the ``BUFx4`` that the block assumes on every
input. A slower edge at the pin lengthens the block's share. The delays are given under *Boundary
timing*. OpenSTA warns that the pin is not a valid endpoint (STA-1551) and times it as an internal
endpoint all the same. A level above that times all corners in one session uses the SS file, whose
delay is the smallest.

``make handoff-check`` checks the abstract against the final DEF and times each model in a parent
that puts a flop on every port and sources the corner's ``rst_n`` file, against the block's own
timing of the same ports at SS, TT and FF. Every arc and every ``rst_n`` delay agrees within 5 ps
or 2%. In release-1.1 the widest gap over 1,396 functional and 1,524 shift arcs was 3.0 ps at SS,
2.7 ps at TT and 2.9 ps at FF on both layouts, each on the setup of ``tile_data[84]``. With the
parent's ``DFFHQNx1`` driving ``rst_n``, whose edge is slower than a
``BUFx4``'s, the block left 4.9, 2.9 and 1.8 ps less of its bound than the files give at SS, TT
and FF. Every port's first cell stands beside its pin, so a port's own wire is short and the
models' lumped pin load stands for it.

Boundary timing
---------------

Each budget is the share of the cycle that the neighbour takes, as input and output delay,
counted from the mean clock arrival at the block's registers.

=============================  ==============  ====================================================
interface                      clock           budget
=============================  ==============  ====================================================
tile input                     ``core_clk``    410 ps in and out
pixel output                   ``core_clk``    365 ps in and out
AXI4-Lite, ``irq``             ``axi_clk``     900 ps in and out
``axi_aresetn``                ``axi_clk``     900 ps
``rst_n``                      asynchronous    at most 408.9 ps (SS), 424.2 ps (TT) and 430.3 ps
                                               (FF) from the parent's source to the pin, no hold
                                               check
scan (``scan`` mode)           shift clocks    900 ps in and out, every port but the static
                                               controls (``test_mode``, and ``scan_en`` in releases
                                               1.0 to 1.4)
=============================  ==============  ====================================================

Each input is assumed driven by a ``BUFx4`` and each output to see 4 fF (a ``BUFx4`` input behind
about 20 um of wire). The unread inputs (``axi_araddr[1:0]``, ``axi_awaddr[1:0]``,
``axi_wstrb[3]`` and ``axi_wdata[31:17]``) have no arc.

Clocks
------

``axi_aclk`` must be ``clk`` divided by two, rising with every other ``clk`` edge and in phase with
it. Every path between the two clocks is timed as a single-cycle path, and no synchronizer stands
between them. These paths lie inside the block (the copy handshake, the status clears, ``irq``, and
the reads of the counters and ``POSITION``), and the models give the two clock pins no arc between
them, so the level above cannot time them. It must deliver ``axi_aclk`` at its pin within the skew
below of ``clk`` at its pin.

=========  ==============  ==============  ====================================================
release    ``axi_aclk``    ``axi_aclk``    bound by
           late            early
=========  ==============  ==============  ====================================================
1.0        44.7 ps         19.8 ps         hold at FF of the counter reads and of the copy
1.1        45.1 ps         20.2 ps         hold at FF of the counter reads and of the copy
1.2        28.5 ps         16.3 ps         setup at SS of ``cfg_pending`` into the copy, hold
                                           at FF of the copy
1.3        46.1 ps         15.8 ps         hold at FF of the ``POSITION`` reads and of the copy
1.4        46.1 ps         10.1 ps         hold at FF of the ``POSITION`` reads and of the
                                           ``ERR_COUNT`` clear's sample
1.5        40 ps           40 ps           the budget in the constraints, signed off; the
           (65.3 ps)       (58.2 ps)       layout holds the figures in parentheses
=========  ==============  ==============  ====================================================

Late means that the ``axi_aclk`` edge reaches its pin after the ``clk`` edge that it belongs to.
Each figure is the skew beyond the clocks' own uncertainties (setup 27 ps on ``core_clk`` and 55 ps
on ``axi_clk``, hold 8 ps) that leaves every path between the clocks met, at SS and FF on sign-off's
parasitics of the release's final layout (``make report-clock-skew``, runs skew-16 and compact-3).
A late ``axi_aclk`` takes hold time from the paths that it captures and setup time from those that
it launches, and an early one the other way round. Releases 1.0 to 1.4 were built without a skew
budget, so their figures are what their layouts happen to hold. From release 1.5 the functional
constraints give the paths between the two clocks 40 ps more setup and hold uncertainty than each
clock's own, so every layout of the release is built and signed off to tolerate 40 ps either way.
A level above that makes ``axi_aclk`` with a divide-by-two flop on ``clk`` must balance that flop's
clock-to-output delay into the budget.

==============  ==============  =========  ==========================  ==========================
clock           port            period     mean insertion, SS TT FF    range at the flops, SS
==============  ==============  =========  ==========================  ==========================
``core_clk``    ``clk``         909 ps     342.9, 258.0, 209.9 ps      330.5 to 354.9 ps
``axi_clk``     ``axi_aclk``    1,818 ps   344.9, 254.6, 201.1 ps      344.1 to 345.4 ps
==============  ==============  =========  ==========================  ==========================

Insertion is the latest rising arrival at each register's clock pin, from the routed layout
(release-1.1, ``make report-clocks`` on release 1.1's layout; in release 1.0 the ``axi_clk``
means are 0.2 to 0.5 ps lower and the ``core_clk`` figures the same). The AXI tree starts with a chain of delay stages at its port,
which the flow lengthens or shortens until the tree's mean insertion at SS is within half a stage
(12 ps) of the core tree's.

The twelve SRAM clock pins hang on a branch of their own off ``clk``, beside the root of the
register tree, and are clocked early so that hold into the SRAMs holds at FF. The flow aims to
keep them 25 ps before the flops' mean at FF. In release-1.1 they lead the mean by 15.6 to 27.2 ps
at FF, 26.8 to 38.4 ps at TT and 44.1 to 54.2 ps at SS, which comes off the SRAM write paths'
setup slack, and 150 hold buffers on the SRAM inputs make up the rest of the 50 ps that the macro
needs.

Resets
------

Each clock domain has its own reset, and either can be applied alone.

==================  ==================  ===================================================================
reset               minimum length      effect
==================  ==================  ===================================================================
``rst_n``           4 ``clk`` cycles    asynchronous assertion, released through a two-stage synchronizer.
                                        It clears the strip in flight, both maps, ingest, the window, the
                                        lanes, the output and write-back buffers, the error and strip
                                        counters and the status bits. The register file keeps its values.
``axi_aresetn``     2 ``axi_aclk``      synchronous to ``axi_aclk``. It returns every AXI channel and the
                    cycles              register file to their reset values and clears the committed set. A
                                        strip in flight runs to its end on its own copy of the set, and the
                                        core counters and status bits are kept.
==================  ==================  ===================================================================

``rst_n`` takes effect at the ports at the second rising edge of ``clk`` after it falls: a tile
beat or pixel word can still transfer at the first edge, and none from the second edge on. After
``rst_n`` rises, the internal reset falls at the third rising edge of ``clk``, and the fourth edge
is the first at which the core leaves its reset state.

``rst_n`` leaves ``COMMIT.pending`` as it is. A set not yet copied starts once the core leaves
reset with ``CTRL.enable`` 1, and the set of the abandoned strip does not run again. A copy at the
first ``clk`` edge after ``rst_n`` falls is undone when that edge is also an ``axi_aclk`` edge,
because the core's reset at the next edge clears its two-cycle report of the copy (``set_taken``)
before the register port samples it. The set then stays pending and runs after the reset. A read of
``COMMIT.pending`` whose address is taken from the third ``clk`` edge after ``rst_n`` falls until
the core leaves reset shows which. With no set pending, ``tile_ready`` stays low after the reset
until software has committed a set with ``CTRL.enable`` 1 and the core has copied it at strip
start.

During the AXI reset ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are low. A transfer in flight is abandoned without a response, and the first
access after the reset is served normally. An AXI write that would pulse the core (a status clear)
while the core is in reset has no effect there.

Scan
----

Every flop except the reset synchronizer's two is a scan flop. ``scan_en`` high shifts the chains,
and ``test_mode`` high holds every clock gate open, so the gated flops shift too. Both must be low
in functional operation. The chains never mix the two clocks, and shift runs at 100 MHz on both
clock ports.

``test_mode`` is a static control in every release. The constraints hold it by case analysis, at 0
in the functional mode and at 1 in the shift mode, so no path from it is timed and the
specification's 900 ps in the shift mode binds nothing there. The test program must set it at least
one shift period (10 ns) before the first shift clock edge and hold it until the test ends. In
releases 1.0 to 1.4 the shift constraints hold ``scan_en`` at 1 in the same way, so it is static
too: it must settle for one shift period before each edge that uses its new value, the first shift
edge after it rises and the capture edge after it falls. From release 1.5 ``scan_en`` is timed as a
port of the shift mode, at 900 ps against both shift clocks, in both its values, and its hold into
every SE pin is repaired and signed off.

==========  ==============  ========  ==============================
chains      clock           length    ports
==========  ==============  ========  ==============================
0 to 14     ``clk``         1,295 or  ``scan_in[14:0]``,
                            1,296     ``scan_out[14:0]``
15          ``axi_aclk``    170       ``scan_in[15]``, ``scan_out[15]``
==========  ==============  ========  ==============================

Chain 0 holds 1,295 flops and chains 1 to 14 hold 1,296 (release-1.1, chain report of the clock-tree
stage, which orders each chain along the tree's leaves). ASAP7's scan flop has only an inverting output, so a chain of odd length comes
out inverted at its ``scan_out``. Capture is not checked by the project, which tests shift only.

Power
-----

The block has one supply, VDD at 0.63 V at SS and 0.77 V at FF, with VSS as ground, both on the M9
pins above. In release-1.1 the static IR drop was 2.1% (14.8 mV) against a limit of 3% per rail,
with each SRAM drawing 3.5 mW as if it read every cycle, and the workload drew 112.6 mW at TT, of
which 79.5 mW in the SRAMs. Both figures rest on the typical-only SRAM model and are estimates.
Sign-off fed the grid over all of its M9 straps, so the level above must add the drop of its own
grid down to them.

1.25 GHz grade
--------------

``make grade-handoff`` writes the grade's views into ``build/grade/handoff``, with the same files
as the other releases. The port budgets are the same figures in ps as above, so the block keeps
109 ps less of each core cycle and 218 ps less of each AXI cycle for itself. The grade's own
buffer table (``doc/buffer_table_1g25.rst``, from ``make grade-buffer-table``) equals release
1.0's: the same pairs at the same corners and channels.

Figures below are from release-1.2, the sign-off run of the three releases (*Runs*).

=======================================  =============================  ============================
item                                     grade                          release 1.1
=======================================  =============================  ============================
``core_clk``, ``axi_clk``                800 ps, 1,600 ps               909 ps, 1,818 ps
``core_clk`` mean insertion, SS TT FF    336.1, 254.7, 208.4 ps         342.9, 258.0, 209.9 ps
``axi_clk`` mean insertion, SS TT FF     342.9, 253.3, 200.1 ps         344.9, 254.6, 201.1 ps
``core_clk`` range at the flops, SS      323.4 to 348.3 ps              330.5 to 354.9 ps
SRAM clock lead on the flops' mean, FF   20.0 to 27.0 ps                15.6 to 27.2 ps
``rst_n`` bound, SS TT FF                407.1, 423.2, 429.0 ps         408.9, 424.2, 430.3 ps
widest gap, models against the block     3.4 ps                         3.0 ps
hold buffers                             366                            303
static IR drop, worse rail               2.29% (16.0 mV)                2.11% (14.8 mV)
power on the workload, TT                127.8 mW, 90.2 mW in SRAMs     112.6 mW, 79.5 mW in SRAMs
power on the workload, SS                120.4 mW                       106.1 mW
=======================================  =============================  ============================

The ``rst_n`` files of each corner give the bounds above, which the level above applies as for the
other releases. The models were compared with the block at SS, TT and FF in both modes, every arc
within 5 ps or 2%. The drop and power take each SRAM at 3.98 mW, the specification's 3.5 mW scaled
to 1.25 GHz, and rest on the typical-only SRAM model, so they are estimates. Power at SS comes from
the sign-off command's power check with its corner set to SS (run power-ss-1).

Spare base
----------

Release 1.3 is the grade with spare cells in its base, for later changes in metal layers only.
``make spares-handoff`` writes its views into ``build/spares/handoff``, with the same files,
pins, abstract pins and buffer table as the grade's, and the level above takes it exactly as the
grade. The spares add no function, and the final netlist is proved equal to the grade's RTL.

The base holds 80 clusters on a staggered grid over the band, the west end and the six pair
channels (*ramus-fru block specification*, "Release 1.3 spare base"). Each holds two ``INVx2``, a
``BUFx2``, two ``NAND2x2``, two ``NOR2x2``, an ``AOI22x1``, an ``OAI22x1``, an ``AND4x1``, an
``XOR2x2`` and a ``BUFx4`` (all LVT), an ``SDFHx1`` on ``clk`` and a ``TIELOx1`` (RVT), and the ten
clusters by the register port also an ``SDFHx1`` on ``axi_aclk``. Every standard cell of the block
is within 21 um of a spare of each kind. ``doc/spare_table.rst`` lists every cluster with its
place and cells, as built.

A later metal-only change takes spares as follows:

- The cells, their places and every base layer stay as they are, and so do M8 and M9 with the
  supply mesh. Only signal wiring on M1 to M7 may change.
- A spare gate is taken by moving its inputs off the cluster's tie net (``spare_NN_low``) onto
  the nets of the change, and by routing its output, which has no net in the base. Inputs that the
  change leaves unused stay on the tie net.
- A spare flop already has SE on ``scan_en``, SI and QN in its chain and CLK on an ungated leaf of
  its domain, so only D and the loads of QN change. Its QN also feeds the next flop's SI, which must
  stay connected so that the chain keeps shifting. The flop has no true output, so a change that
  needs the stored value uncomplemented takes one of the cluster's inverters.
- The change is signed off with a configuration whose ``[frozen]`` table starts from the spare
  base's final DEF and keeps ``base_layers``, which fails on any cell added, removed, resized or
  moved, fill included.

The cost of an ECO wire at SS and the spares' share of the block are given in the specification.
Figures below are from release-1.3, the sign-off run of the four releases (*Runs*).

=======================================  =============================  ============================
item                                     spare base                     grade
=======================================  =============================  ============================
``core_clk`` mean insertion, SS TT FF    319.4, 244.5, 201.4 ps         336.1, 254.7, 208.4 ps
``axi_clk`` mean insertion, SS TT FF     318.5, 235.6, 186.4 ps         342.9, 253.3, 200.1 ps
``core_clk`` range at the flops, SS      309.1 to 330.6 ps              323.4 to 348.3 ps
SRAM clock lead on the flops' mean, FF   26.5 to 36.8 ps                20.0 to 27.0 ps
``rst_n`` bound, SS TT FF                422.2, 431.7, 434.1 ps         407.1, 423.2, 429.0 ps
widest gap, models against the block     1.1 ps                         3.4 ps
hold buffers                             261                            366
static IR drop, worse rail               2.07% (14.5 mV)                2.29% (16.0 mV)
power on the workload, TT                128.0 mW, 90.2 mW in SRAMs     127.8 mW, 90.2 mW in SRAMs
power on the workload, SS                120.5 mW                       120.4 mW
=======================================  =============================  ============================

The chains hold 1,301 or 1,302 flops each in chains 0 to 14 and 180 in chain 15, the spare flops
included, so the shift of a full scan load takes 1,302 cycles.

Release 1.4
-----------

Release 1.4 is the spare base with ``ERR_COUNT`` saturating at 0xFFFF and cleared by any write to
0x014 (*ramus-fru interface*, "Error count"), made in metal alone. Its cells, their places, the
clock trees, the scan chains, the pins and the abstract are the spare base's, and
``make eco2-signoff-build`` writes its views into ``build/eco2/handoff`` with the same files. The
level above takes it exactly as the spare base. Only the models change, at the few arcs that the
new wiring touches, and the register behaviour that software sees.

The change takes 12 spares of the base, listed with the net on each pin in
``eco/errcount_spares.txt`` and with their distances and cost at SS in *Spares of the ERR_COUNT
change*:

- cluster ``spare_37`` by the register port: a NAND2, two inverters, the AND4 and the AXI spare
  flop, which holds the clear on ``axi_aclk``;
- cluster ``spare_55`` by the counter: the core spare flop, which samples the clear on ``clk``, and
  the AOI22, both NAND2, an inverter, the OAI22 and a NOR2.

Both flops stay in their scan chains, so the chains, their lengths and the shift of a full load
are the spare base's. The other 1,118 spares stay free under the base's rules for a later change,
and every cell of the block still has a free spare of each kind within 22.2 um. The change's wiring
lies on M1 to M6 with their vias. M7 to M9 and the vias from V6 up keep the spare base's shapes, so
a later change that keeps those masks can start from release 1.4 as from the spare base.

In release-1.4 the clock trees (``core_clk`` mean insertion 319.4, 244.5 and 201.4 ps at SS, TT and
FF), the 261 hold buffers, the static IR drop (2.07%), the workload's power (128.0 mW at TT) and the
``rst_n`` bounds (422.2, 431.7 and 434.1 ps) are the spare base's figures, and the models still come
within 1.1 ps of the block.

Metal-only changes
------------------

The ECO stage routes a change's nets with signals on M2 to M7 and clock nets on M4 to M7, the
flow's own layers, so its wiring can change any mask from M1 to M7 and V1 to V6. Release 1.4's
wiring reached M1 to M6 and V1 to V5, 11 masks. Before it routes, the stage removes every wire of
each net whose pins change, so a mask also changes wherever such a net had wiring in the base.

The environment variable ``ECO_LAYERS`` narrows the signal layers of the route (such as
``ECO_LAYERS=M2-M4``). Clock nets then keep to the part of the flow's M4 to M7 inside that range,
and to at least its top two layers (M3 and M4 for M2 to M4), because the router takes no clock
range of a single layer. Release 1.4's 27 nets, routed on M2 to M4 alone from the same edit DEF
(``make eco2-errcount-layers-trial``), came out clean with every new wire on M2 to M4 and no via
above V3, yet they still changed the same 11 masks (*Release 1.4 ERR_COUNT change: a route on M2
to M4 alone*). Five of the base's nets that the change touches had wiring on M5, two of them also
on M6, and removing that wiring changes V4, M5, V5 and M6.

A later change can therefore be held to M1 to M4 and V1 to V3 (seven masks) by
``ECO_LAYERS=M2-M4`` only when none of the base nets whose pins it changes has wiring above M4.
``ECO_LAYERS`` is part of the stage's input key, so setting it runs the stage again.

Release 1.5
-----------

Release 1.5 is a compact derivative with release 1.4's function (``POSITION``, and ``ERR_COUNT``
holding at 0xFFFF and cleared by a write) at 1.1 GHz in a die 10% smaller. It is not a drop-in for
releases 1.0 to 1.4. Its pins keep release 1.0's names, edges and order, but the outline, the pin
positions, the supply pins and the abstract are its own, so the level above must take its new
abstract and place it in a channel of its own size. ``make compact-handoff`` writes its views into
``build/compact/handoff``, with the same files as the other releases, and the port budgets are
release 1.0's. Its constraints add the 40 ps skew budget between the clocks and time ``scan_en`` in
the shift mode (see *Clocks* and *Scan*), so its written SDCs and scan models differ from release
1.0's there.

==================  =======================  =====================================================
item                size                     notes
==================  =======================  =====================================================
die                 340.85 x 86.67 um        29,541 um2 against release 1.0's 32,918 um2
core                338.69 x 84.51 um        1.08 um inside the die on every side
macro row           twelve 16.72 x 42.0 um   from the west to the east edge of the core, table
                                             below, with 19.62 um channels
==================  =======================  =====================================================

.. include:: buffer_table_compact.rst

==============  =====  =====  ============  ========================================================
group           count  edge   layers        placement
==============  =====  =====  ============  ========================================================
tile input      130    north  M5, M7        spread evenly over the core's width
pixel output    131    south  M5, M7        spread evenly over the core's width
west, band      74     west   M4, M6        clocks, resets, AXI write and read address, spread
                                            evenly from the core's bottom to 40.4 um
west, macro     71     west   M6            AXI read data and response, ``irq``, ``scan_en``,
                                            ``test_mode``, ``scan_in``, ``scan_out``, spread evenly
                                            from 40.4 um to the core's top, beside RB4's lo macro
==============  =====  =====  ============  ========================================================

The supply pins are the block's M9 straps, 1.6 um wide and running from 1.07 to 85.60 um in y:
VDD has 15 of them and VSS 16, alternating every 10.8 um from x = 5.08 um (VSS). Below them runs
the M8 mesh of eight horizontal straps of 1.6 um, one every 10.8 um from y = 5.08 um, which the
abstract gives as further shapes of the same pins. The grid is otherwise release 1.0's.

The derivative holds 73 clusters of spares (55 in the band and 3 in each pair channel), 1,026
cells with 4 AXI spare flops in the clusters nearest the register port. ``make compact-spare-table``
lists them as built. A later metal-only change takes them as described for the spare base.

Figures below are from release-1.5b, the release run of the repaired derivative (*Runs*), whose
layout equals the working build's compact-3 byte for byte.

=======================================  =============================  ============================
item                                     derivative                     release 1.1
=======================================  =============================  ============================
``core_clk`` mean insertion, SS TT FF    305.7, 230.3, 187.6 ps         342.9, 258.0, 209.9 ps
``axi_clk`` mean insertion, SS TT FF     290.5, 215.0, 170.2 ps         344.9, 254.6, 201.1 ps
``core_clk`` range at the flops, SS      294.8 to 315.9 ps              330.5 to 354.9 ps
SRAM clock lead on the flops' mean, FF   17.3 to 34.1 ps                15.6 to 27.2 ps
``rst_n`` bound, SS TT FF                399.4, 418.5, 426.2 ps         408.9, 424.2, 430.3 ps
widest gap, models against the block     2.2 ps                         3.0 ps
hold buffers                             771                            303
static IR drop, worse rail               1.81% (12.7 mV)                2.11% (14.8 mV)
power on the workload, TT                112.2 mW, 79.5 mW in SRAMs     112.6 mW, 79.5 mW in SRAMs
=======================================  =============================  ============================

The derivative has 468 more hold buffers than release 1.1. 340 of its 771 lie on the paths between
the two clocks, which keep the 40 ps skew budget (see *Clocks*), and 237 on paths from the input
ports, most of them on the tile inputs, where repair keeps 8 ps more hold (*ramus-fru block
specification*, "Release 1.5 derivative").

