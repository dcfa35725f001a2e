Release 1.5 repair: register reads, the shift-mode scan enable and the clock pin skew
=====================================================================================

Release 1.5 as first delivered (commit 07ba0eb) had two register reads that every release gets
wrong for a cycle, shift constraints that held ``scan_en`` and ``test_mode`` constant so that
neither was timed, and no stated skew between its two clock pins. The repair is one new run of
the derivative from synthesis, with a patch of its RTL, a patch of its bench and constraints of its
own (*ramus-fru block specification*, "Release 1.5 derivative"). These runs were made on 8 threads
in the working build, on the scripts of the commits named, and in the release clone.

Releases 1.0 to 1.4 before any change (run baseline-16)
-------------------------------------------------------

On a new machine, with build/ empty and the tree at commit 4c392eb, ``make final eco-position
grade-final spares-final eco2-errcount THREADS=8`` built the five earlier releases in 16 min 28 s.
All 15 files equal those that release-1.4 and release-1.5 recorded (DEF, netlist and GDS digest):
``7d57b4ea``, ``235800b5``, ``b8b95ceb`` (1.0), ``e4878909``, ``d2703603``, ``f85427ea`` (1.1),
``cb960e32``, ``3d694ad2``, ``325efcca`` (1.2), ``8220e801``, ``ea130d5f``, ``11785197`` (1.3) and
``5b3078c7``, ``e37ac3bb``, ``fdd7474a`` (1.4).

The faults and their tests
--------------------------

``COMMIT.pending`` is a register in the AXI domain that falls at the first ``axi_aclk`` edge that
samples the sequencer's ``set_taken``, one AXI cycle after the copy edge at which
``STATUS.active`` rises. ``POSITION`` is formed from sequencer state that moves on for one edge
after the distributed reset rises, while the ports mask ``pix_sync`` with that reset at once.
``eco/compact_1_rtl.patch`` masks both reads of pending with ``set_taken`` of the same generation,
and reads both ``POSITION`` fields as 0 while the distributed reset is high. The twelve runs of the
bench passed on the patched RTL before any test was added.

``eco/compact_2_bench.patch`` extends the ``commit`` and ``resets`` runs (*ramus-fru testbench*,
"Release 1.5"). With the RTL patch moved aside, both runs fail in both simulators::

  BENCH FAIL copy after a strip's last word: STATUS reads 00000003 at edge +3 with one set committed, active and pending both set (cycle 113327, test commit)
  BENCH FAIL POSITION reads 00060005 (out_rows 5, in_rows 6) at clk edge 2 after rst_n fell, with the pix_sync of row 4 masked at the port, expected out_rows 4 and in_rows 5 to 6, or 0 (cycle 25012, test resets)

The ``commit`` run lists the failing read for every trigger (a ``COMMIT`` write, a ``CTRL`` write,
the release of ``rst_n`` and a strip's end) before it fails. A copy of the repair that masks
pending with the copy of any generation passed the bench until the trials that commit a newer set
around the copy after a core reset were added, and then failed with ``COMMIT reads 00000000 at edge
+5, after a newer set was committed at edge +3``. On the repaired RTL all twelve runs pass in
Verilator and in the simulator, and on the synthesized netlist of the repaired RTL in the
simulator. The two runs grow by 1,788 and 901 cycles, the twelve together by 0.5%.

Constraints
-----------

``constraints/ramus_fru_compact.func.sdc`` is release 1.0's functional SDC with an inter-clock
uncertainty of 95 and 48 ps from ``core_clk`` to ``axi_clk`` (setup, hold) and 67 and 48 ps back,
40 ps over each clock's own. The timer takes the inter-clock value in place of the clock's, as a
first trial on release 1.0's layout showed: every slack between the two clocks fell by exactly 40.0
ps. ``constraints/ramus_fru_compact.scan.sdc`` is release 1.0's shift SDC without the case analysis
on ``scan_en``. The shift mode then times ``scan_en`` into every SE pin in both its values, and the
capture paths at the 10 ns shift clocks: sign-off timed 100,106 endpoints, against 80,418 in
release-1.5. It has one exception fewer (7).

Layout (run compact-3)
----------------------

On commit 3caafd1 the derivative was built again from synthesis with ``make compact-handoff``.
Synthesis gave 55,193 cells. Placement and the floorplan are the derivative's as before, and the
buffer table came out unchanged. Global routing left 532 tracks of overflow on M6 before detailed
routing, which was clean, as in compact-2.

=============================  ===============  ===============
flow figure (extracted wires)  compact-2        compact-3
=============================  ===============  ===============
setup, SS, ECO stage           +50.0 ps         +11.4 ps
hold, FF, ECO stage            +5.5 ps          +6.4 ps
instances                      65,171           65,858
utilization, routed            70.3%            70.3%
SLVT share                     1.4%             1.5%
hold buffers                   429              771
=============================  ===============  ===============

The worst setup path at SS is ingest's ``pass_need`` into ``pass_map[108]``, the class that was
tightest in the grade, and not a path between the clocks. The new synthesis placed it differently,
and the flow left it at +11.4 ps (sign-off +17.3 ps). The paths between the clocks, which the
budget tightened by 40 ps, have +38.8 ps at SS at the least. The budget costs hold buffers: of the
771, 319 sit on paths from the AXI registers into the core and 21 on paths back (``make
compact-hold-classes``), against a few in compact-2. The ``scan_en`` class has 19,688 hold ends,
the worst at +27.1 ps at FF, and took one hold buffer.

``signoff run signoff/ramus_fru_compact.toml --only timing`` on this layout (run
compact-timing-3) passed every timing check: setup +17.3, +187.9 and +256.3 ps at SS, TT and FF,
hold +20.6, +12.0 and +6.2 ps, and +399.0 ps of setup in the shift mode at SS.

Hand-off model check
--------------------

The first run of the derivative's own checks on compact-3 passed 25 of 26. The model check failed
in the shift mode at every corner::

  FAIL model: setup scan_en from clk (rise): the block's path runs from the port scan_out[13], which the model has no arc for
  FAIL model: output_max scan_out[0] from axi_aclk (rise): the model leaves out the block's 1555.7 ps (through to scan_en)

Each scan output leaves through an AND gate with ``scan_en``, so a timed ``scan_en`` reaches the
scan outputs through gates alone. The models carry that combinational arc, but the check knew only
register arcs: in the block, the worst path from ``scan_en`` ended at an output, and the worst path
to a scan output started at ``scan_en``. From commit 1b0d9c8 the check takes the worst path that
starts and ends at a register for the other arcs, and compares each input-to-output path as an arc
of its own, from pin to pin in the block and through the model. The shift models then agreed with
the block within 2.2 ps over 1,596 arcs (64 of them combinational), and release 1.0's models, on
the same scripts, within 3.0 ps over 1,396 and 1,524 arcs as in release-1.1. With one
combinational arc of the parent's file raised by 60 ps, the comparison failed::

  FAIL model: comb_max scan_out[13] from scan_en (rise): model 2096.3 ps, block 2035.8 ps to - (+60.5 ps, over 40.7)

and with that arc left out, it failed on each of its four edges and sides. All 26 checks then
passed.

Clock pin skew (runs skew-16 and compact-3)
-------------------------------------------

``make report-clock-skew`` timed each release's final layout at SS and FF on the parasitics of a
sign-off run of the same layout (``signoff run ... --only slack`` for releases 1.0 to 1.4 on the
baseline-16 builds, and compact-timing-3 for the derivative), with each release's functional SDC
and, for the derivative, release 1.0's, which has no budget. Slack beyond the clocks' own
uncertainties, in ps:

==========  ==============  ==============  ==============  ==============  ========  ========
release     core to AXI,    core to AXI,    AXI to core,    AXI to core,    late      early
            setup           hold            setup           hold
==========  ==============  ==============  ==============  ==============  ========  ========
1.0         450.5 (SS)      44.7 (FF)       80.8 (SS)       19.8 (FF)       44.7      19.8
1.1         45.6 (SS)       45.1 (FF)       78.8 (SS)       20.2 (FF)       45.1      20.2
1.2         170.7 (SS)      32.3 (FF)       28.5 (SS)       16.3 (FF)       28.5      16.3
1.3         108.9 (SS)      46.1 (FF)       56.6 (SS)       15.8 (FF)       46.1      15.8
1.4         109.3 (SS)      46.1 (FF)       56.6 (SS)       10.1 (FF)       46.1      10.1
1.5         78.8 (SS)       65.3 (FF)       110.5 (SS)      58.2 (FF)       65.3      58.2
==========  ==============  ==============  ==============  ==============  ========  ========

A late ``axi_aclk`` is bound by the hold of the paths into the AXI domain and the setup of those
out of it, an early one the other way round. The worst setup of each pair is at SS and the worst
hold at FF. In releases 1.0 to 1.4 the early bound is the hold at FF of the copy of the committed
set into the sequencer (release 1.4: the ``ERR_COUNT`` clear's sample from an AXI spare flop),
and in the grade the late bound is the setup at SS of ``cfg_pending`` into the copy. The report was
first run in the router, whose timer read release 1.0's late bound 1.6 ps lower (43.1 ps), and then
in OpenROAD, as sign-off times, for the figures above.

Release run (release-1.5b)
--------------------------

In a clone of commit 51bc4f2 with build/ empty, ``make compact-signoff-build``, ``make
compact-signoff-run SIGNOFF_ARGS="-j 8 --record"`` and ``make compact-signoff-checks`` ran on 8
threads, beside ``make final eco-position grade-final spares-final eco2-errcount``, and then
``signoff run signoff/ramus_fru_compact.toml --release -j 8``. The derivative took 6 minutes to
build, with the same final DEF (``de44f870a4805c0e``), netlist (``068b4fce958a3ac4``) and GDS
digest (``2fe06b9a8ccbb4dd``) as compact-3, and the five earlier releases came out with the 15
files of baseline-16. The verdict lines::

  SIGNOFF PASS ramus_fru_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  checks: 26 passed, 0 failed
  SIGNOFF PASS ramus_fru_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first took 28 minutes and wrote the 17 figures of the derivative to runs/signoff.csv. The
release run applied the release bars with nothing open and compared those figures (record, 19 of
19), in 28 minutes. A first clone of commit f8e808b, one commit earlier, failed the crossings check
in the shift mode: its capture paths, searched now that ``scan_en`` is timed, cross from
``scan_axi_clk`` to ``scan_clk``, and ``rst_n`` reaches the reset synchronizer there, with no entry
for either::

  FAIL  crossings    4 of 5 items passed, 386 s
          fail unlisted/scan: 999 crossings with no [[crossing]] entry: rst (scan_clk) to u_axi_regs.axi_rdata[9] (scan_axi_clk), rst_n (asynchronous) to u_reset_sync.stage (scan_clk), ...

Commit 51bc4f2 relates the two shift clocks, which both run at 10 ns from the tester, and gives
the reset a crossing entry for the shift mode, and the check then passed (6 of 6 items).

=============================  ================  ================
sign-off figure                release-1.5       release-1.5b
=============================  ================  ================
setup, func, SS / TT / FF      +58.7 / +201.7 /  +17.3 / +187.9 /
                               +253.1 ps         +256.3 ps
setup, scan, SS                +440.8 ps         +399.0 ps
hold, SS / TT / FF             +21.4 / +13.1 /   +20.6 / +12.0 /
                               +5.7 ps           +6.2 ps
timed endpoints                80,418            100,106
cells from synthesis           54,762            55,181
power, TT / SS                 112.4 / 105.8 mW  112.2 / 105.6 mW
leakage, TT / SS               1.58 / 1.82 mW    1.58 / 1.84 mW
static IR drop, worse rail     1.78%             1.81% (12.7 mV)
coverage, lines / branches     99.8% / 99.5%     99.8% / 99.5%
mutants, all / control         96.7% / 100%      96.7% / 100%
DRC, routing                   0, 0              0, 0
=============================  ================  ================

The one surviving mutant is ingest's held beat (``!held_valid`` stuck at 1), as in every release.
Power at SS comes from ``signoff run signoff/ramus_fru_compact_power_ss.toml --only power`` on the
same layout in the same clone.

Not run here
------------

Releases 1.0 to 1.4 were rebuilt to the same files, but their sign-off and their own checks were
not run again in this work, except the model check of release 1.0 on the changed check scripts.
The capture paths of the shift mode are timed now, but the project's scan check still shifts
only. ``test_mode`` stays a static control, timed in no mode.
