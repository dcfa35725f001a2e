First pass from placement to GDS
================================

We took the block from placement through the clock trees, routing and fill to a GDS with the new
stages ``make cts``, ``route``, ``gds``, ``final`` and ``eco``. The RTL was the working tree
while the pipeline changes for placed timing were landing, so the netlist changed between the
runs below: the first trials ran on a netlist at -256 ps after placement, the final run on one
that met timing at placement (+60.9 ps, 51,273 cells from synthesis). The scripts read no
instance name of the netlist beyond the SRAMs and the clock ports.

From the clock tree on, each stage loads SS and FF Liberty of all three Vt flavours, with the
SRAM's typical view in both corners under its 10 % derate. Setup is read at SS and hold at FF,
on estimates up to global routing and on extracted wires after detailed routing.

Clock plan
----------

- core_clk gets one tree of LVT BUFx12 (BUFx24 at the root), bounded by ``-max_skew 30``, with
  clock wires priced at M5's RC. Its registers span 306 to 324 ps of latency at SS (17.5 ps of
  skew), with leaf slew at most 48.5 ps.
- The twelve SRAM clock pins come off the net before the tree is built and get a branch of
  their own off the clock port, in SLVT BUFx12 (22 cells, 4.6 ps of skew among the SRAMs).
- axi_clk gets its own small tree (87 ps), and a chain of BUFx4 at its root brings its mean
  to that of the core tree at SS. The chain took 10 stages.
- The SDC is read again once the tree is built, with ``::clock_tree_built`` set, so that the
  port budgets count from the mean arrival of the registers.

The SRAM offset follows from hold at FF. With ideal clocks the shortest path into an SRAM pin
(``u_ingest.in_data[5]`` through one inverter to ``u_rb4.u_lo.u_ram/wd_in[5]``) arrives at
50.2 ps, against 58 ps required (50 ps of the macro and 8 ps of uncertainty). OCV on the two
branches costs about 10 ps more and sign-off reads hold some 5 ps worse, so the SRAMs should be
clocked at least 25 ps before the flops at FF. The setup side has room: the write paths into
the SRAMs kept 111.6 ps at SS and the read path into the capture registers 521.6 ps, and the
offset moves time from the first to the second.

=========  =================  ===============  ===========
Corner     SRAM clock (ps)    Flop mean (ps)   SRAM early
=========  =================  ===============  ===========
SS         263.7              310.4            46.8 ps
FF         170.2              192.0            21.8 ps
=========  =================  ===============  ===========

The unpadded branch came out 21.8 ps early at FF, within half a stage of the aim, so it got no
delay stage.

Runs
----

**cts-1.** The first plan hung each pair's SRAMs on a buffer in its channel, fed from the net of
the register tree whose arrival came nearest the aim. Every such connection put a stub of up to
200 um on an upper net of the tree and slowed all registers below it. The mean of the flops
read 326.2 ps after RB0 was hung on ``clknet_leaf_0_clk`` and 355.9 ps after RB5 was hung on
``clknet_2_0_0_clk``. The core mean rose from 325.1 to 355.9 ps, after the AXI tree had been matched to 325.1 ps,
so the two clocks ended 31 ps apart. Moving the buffers to the drivers of those nets spared the
tree but left up to 300 um of wire to the SRAMs (584 ps at RB5). The SRAMs now have their own
branch off the root, built by the tree builder, and the AXI and SRAM matching runs after the
tree and the SDC are final.

============================  =====================  ====================
Figure at SS                  cts-1                  own SRAM branch
============================  =====================  ====================
core_clk mean                 355.9 ps               328.5 ps
axi_clk mean                  324.6 ps               322.8 ps
SRAMs early by                16 to 59 ps            31.6 ps
Hold buffers after the tree   1,410                  574
============================  =====================  ====================

**route-1.** Detailed routing finished clean, and fill then stopped with ``DPL-0050 No fillers
found for SLVTN``: a gap next to an SLVT cell takes fill of that flavour. Fill is now offered
in all three flavours. The same run timed the routed design on estimates, because the
extraction had not been handed to the timer. It now runs with ``-for_timing``.

**final.** The whole flow, synthesis to GDS, on the netlist that met timing at placement:

============  ==========  ==========  ==========  ==========  =============  ======  ===========
Stage         SS setup    SS hold     FF setup    FF hold     Overflow       DRC     Area (um2)
============  ==========  ==========  ==========  ==========  =============  ======  ===========
place         +60.9       not timed   not timed   not timed   n/a            n/a     18,752
cts (tree)    -75.5       -20.9       +217.9      -26.6       n/a            n/a     18,925
cts           +36.3       +14.3       +227.0      +6.7        n/a            n/a     18,954
grt           -14.3       +15.0       +230.0      -6.4        0              n/a     18,954
grt repaired  +5.5        +15.0       +227.6      +6.2        0              n/a     19,077
route         +43.8       +13.9       +233.6      +4.4        0              0       19,077
============  ==========  ==========  ==========  ==========  =============  ======  ===========

Slacks are worst slacks in ps, and no endpoint fails at any corner after routing. Area is cells
and SRAMs without fill, so 59.7 % of the core. 1.8 % of the instances are SLVT. The global
route ends with 988 gcell edges over the capacity less its 25 % adjustment, all with free
tracks, and detailed routing then finished with no marker. There are no antenna violations,
since the technology LEF states no antenna rules.

============  =============  ============  ===============  ==================
Clock         Mean SS (ps)   Mean FF (ps)  Tree skew (ps)   Skew report (ps)
============  =============  ============  ===============  ==================
core_clk      284.3          174.8         17.5             153.2 (SS)
axi_clk       320.0          187.4         1.0              62.9 (SS)
============  =============  ============  ===============  ==================

The skew report counts the clock-gate enables, whose gates sit a level above the registers, so
its figure is well above the skew between registers.

A run from the routed database through ``make eco`` found nothing to repair in setup, padded
535 hold ends that met by under 2 ps, rerouted 1,070 nets in four passes of the router, and
ended with no marker. Its hold margin is now 0, so an ECO mends only what fails. A run of the
whole flow takes about two and a half minutes on four threads, of which detailed routing is
15 s.

Sign-off view
-------------

``signoff run`` with ``--only slack,electrical,clocks`` on the final DEF (a copy of the
configuration pointing at this run's files) passed clocks and all but one slack item. The
final set was replaced by that of final-2 while the clocks check was still running, so that
check may have read either layout.

=======================  ===========================================================
Check                    Result
=======================  ===========================================================
setup, all modes         +53.8 ps worst (the flow read +43.8 ps on its extraction)
hold/scan/FF             -0.0003 ps, ``scan_in[15]`` to ``u_axi_regs.gaze_x[3]``/SI
clocks                   16 of 16 items passed
slew/func/SS             4 pins over 0.32 ns, worst ``u_window.g_capture[5].u_gate.u_icg/SE``
                         at 0.3805 ns
port_buffers             16 ports meet logic directly, ``rst_n`` and ``scan_out[*]``
=======================  ===========================================================

The SE pins of the clock gates hang on ``test_mode``, which the functional SDC holds at 0, so
the flow's timer neither reports nor repairs their slew. The repairs after the tree and at
global routing now take ``-case_ports``, as placement's does. The scan outputs come from the
chains' AND gates and ``rst_n`` goes straight to the synchronizer, so placement left them without
a port buffer. The clock stage now gives every such port a BUFx4 (18 ports). The hold miss in
shift mode is a fraction of a femtosecond, on a path that the flow does not time, because it
repairs the functional mode alone.

**final-2.** The whole flow again with these fixes, on the netlist of the second placement
record (+69.6 ps at placement):

============  ==========  ==========  ==========  ==========  =============  ======  ===========
Stage         SS setup    SS hold     FF setup    FF hold     Overflow       DRC     Area (um2)
============  ==========  ==========  ==========  ==========  =============  ======  ===========
cts           +19.3       +19.1       +231.2      +6.3        n/a            n/a     18,970
grt           -74.8       +16.0       +180.1      -13.8       0              n/a     18,970
route         +23.4       +19.4       +242.5      +4.0        0              0       19,100
============  ==========  ==========  ==========  ==========  =============  ======  ===========

The core tree spans 312.3 to 324.0 ps at SS (11.6 ps), the SRAMs are clocked 60.6 ps early at
SS and 27.8 ps at FF, and 1.3 % of the instances are SLVT. Sign-off's electrical check passed
on it, 13 of 13 items. Its slack and clocks checks were not run again.

Open points
-----------

- The AXI chain was matched on placement estimates. On extracted wires the core tree reads
  284.3 ps and the AXI tree 320.0 ps at SS, 36 ps apart (12.6 ps at FF). The match should be
  redone on routed wires.
- Hold repair at global routing added 1,508 buffers for 98 ends that missed by up to 6.4 ps. Which
  ends take so many has not been looked at.
- The kit has no layout for fakeram_256x64, so the GDS holds the SRAMs as empty cells, which
  sign-off draws from their LEF pins.
- The FF Liberty of the RVT XOR and XNOR cells lacks arcs that the SS view has (STA-1122), so
  some FF hold paths through them are timed on fewer arcs.
- Shift mode is not repaired in the flow. A second mode in the repairs, or a small hold
  margin on the chains' first flops, would close the scan hold miss.
- Drop analysis, drc and lvs of the GDS were not run here.
