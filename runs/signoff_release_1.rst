Release 1.0: whole sign-off run
===============================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of commit b521e51, with build/
empty, rebuilt the design from synthesis to the hand-off views, ran the whole sign-off command
and then the project's own checks, in 32 minutes on 8 threads. Then
``signoff run signoff/ramus_fru.toml --release`` ran in the same clone. The verdict lines::

  SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: 3 passed, 0 failed
  checks: 14 passed, 0 failed

The first line is the sign-off command inside ``make signoff``, which wrote its figures to
runs/signoff.csv. The second is the release run, 19 minutes, which applied the release bars with
no pending list and compared those figures (record, 19 of 19 items). The last two close
``make signoff`` and its own checks.

The whole run before it, on commit bea4138, passed the sign-off command but failed
``check-reset-x``: the reset check starts the RTL from all-X, and the write-back queues' new
overflow assertion fired while the internal reset was still unknown. Both assertions of the RTL
are now judged only once the reset is known low (commit c4d811b). Synthesis gives the same
netlist byte for byte, so the layout of this run is the one that failed only that check.

What changed since signoff-2
----------------------------

- Rows back to back (design review T1). A row's prologue waited for all 16 credits, so rows
  started 363 cycles apart. Each step now carries its own row, the maps are handed over two cycles
  after a tile row's last step, the reference step needs 5 credits, and the write-back buffer has a
  queue and a channel for each row parity. Rows are 346 cycles apart.
- Fixed outline (T2), strict equivalence (T3), no pending row (T4).
- Scan chains stitched again after the tree in its leaf order (T5, run hold-1).
- Every port's first cell at its pin. Global placement had left tile input buffers up to 115 um
  from their pins, and with 30 fF on the port wire the timing model asked 5 to 20 ps less setup
  than the block.
- Ingest's row count takes a retired mark a cycle later, since the route report's worst path ran
  through the mark compare into the 13-bit count (+6.4 ps in the flow).
- The hand-off views for each mode and corner, their checks and the layout picture (T6).

Layouts on the way
------------------

The first layout of the new RTL (rows-1, on commit cfbdf9c with the new chain order) met setup
by +53.9 ps and hold by +5.8 ps in the flow's ECO report, and the sign-off command's slack and
electrical groups passed on it (+56.7 ps, +5.7 ps). Its hand-off models asked up to 20 ps less
setup than the block on tile inputs whose first buffer stood up to 115 um from the pin, which
led to the port buffers at the pins. That layout's route report then put ingest's row count at
+6.4 ps, which led to the retired-mark register. The layout of release-0 and release-1 met
setup by +24.4 ps and hold by +6.0 ps in the flow's ECO report.

Results
-------

==============================  ====================  ====================  ====================
figure                          limit                 signoff-2 (b587743)   release-1 (b521e51)
==============================  ====================  ====================  ====================
setup, func, SS / TT / FF       at least 0            +73.0 / +194.3 /      +28.3 / +176.5 /
                                                      +247.2 ps             +229.8 ps
setup, scan, SS / TT / FF       at least 0            +431.8 / +439.7 /     +407.1 / +423.0 /
                                                      +440.9 ps             +429.5 ps
hold, both modes, SS / TT / FF  at least 0            +17.6 / +9.3 /        +18.7 / +11.8 /
                                                      +5.5 ps               +6.1 ps
sustained rate                  at least 2.95         2.793 (whole strip)   2.960 pixels a cycle
whole-strip rate                none                  2.793                 2.927 pixels a cycle
pixel rate                      at least 2.1 Gpix/s   3.07 Gpix/s           3.26 Gpix/s
read to output                  13 cycles             13 on every row       13 on every row
cells from synthesis            1.5 x 100,000         51,253                55,211
registers                       none                  17,384                19,611
instances after the ECO         none                  62,628                65,258
hold buffers                    none                  1,737                 303
utilization                     none                  60.1 %                62.6 %
die area                        at most 32,918 um2    32,918 um2            32,918 um2
static IR drop                  at most 3 %           2.1 % (14.6 mV)       2.1 % (14.8 mV)
power, workload at TT           none                  111.7 mW              112.6 mW
SRAM power in it                none                  79.4 mW               79.5 mW
leakage in it                   none                  1.59 mW               1.58 mW
clock skew, port skew           30 ps port skew       24.6, 11.7 ps         22.2, 9.2 ps
routed wire                     none                  659.6 mm              651.7 mm
coverage, lines / branches      90 %                  99.8 / 99.5 %         99.6 / 99.3 %
mutants, all / control          85 / 70 %             96.7 / 100 %          96.7 / 100 %
DRC, router violations          none                  0, 0                  0, 0
==============================  ====================  ====================  ====================

Setup at SS fell by 44.7 ps. The two new write-back channels, the per-step row context and the
second queue added 3,958 cells and 2,227 registers to a fixed outline, so the starting utilization
rose from 53.1 % to 55.7 %, and the worst path now runs through the sequencer's new row-start
decision. The 1,434 hold buffers that the new chain order saved more than paid for the growth in
instances.

Worst paths
-----------

Setup at SS, functional mode, from the sign-off command's report:

=============================================  ======================================  ==========
start                                          end                                     slack
=============================================  ======================================  ==========
``u_ingest.in_rows_done[0]``                   ``u_sequencer.state[0]``                +28.3 ps
``u_ingest.in_rows_done[0]``                   ``u_sequencer.state[2]``                +34.8 ps
``u_ingest.mark_read``                         ``u_ingest.mark_count[1]``              +37.6 ps
``u_ingest.in_rows_done[0]``                   ``u_sequencer.state[1]``                +38.1 ps
``tile_data[117]``                             ``u_ingest.port_beat[117]``             +47.8 ps
=============================================  ======================================  ==========

The first, second and fourth are the sequencer's choice at a row's last step between the next
row and waiting: a 13-bit compare of ingest's row count against y + 3, then the state's next
value, all within one cycle because the next row's first step follows at once. The third is
ingest's mark compare (an 11-bit subtraction from the mark at the read pointer) into the mark
count, the path that the retired-mark register took off the row count. The fifth is a tile input
with its 410 ps budget, from the pin's buffer down past the macro row to ingest.

Hold at FF, functional mode (the shift mode reads the same):

=============================================  ======================================  ==========
start                                          end                                     slack
=============================================  ======================================  ==========
``axi_rready``                                 ``u_axi_regs.read_ready``               +6.1 ps
``axi_wdata[0]``                               ``u_axi_regs.irq_enable[0]``            +6.3 ps
``rst`` (the core's reset register)            ``u_ingest.low_granted[3]`` (SI)        +6.3 ps
``axi_wdata[0]``                               ``u_axi_regs.offset[0]``                +7.0 ps
``axi_wdata[11]``                              ``u_axi_regs.flat_threshold[11]``       +7.0 ps
=============================================  ======================================  ==========

Each was padded by hold repair to its margin. The AXI inputs have an input delay of 0 ps from the
mean register arrival, so a register clocked later than the mean gets its hold from buffers, and a
port path has no common clock path to credit. The third is a shift path, from the core's reset
register to the next flop of its chain.

Hold ends by class (``make hold-classes`` on the final layout, FF, extracted wires):

================  =========  =========  ============
class             endpoints  worst ps   hold buffers
================  =========  =========  ============
scan shift        19,593     +6.4       5
core functional   19,044     +14.6      8
into the SRAMs    888        +24.7      150
ports in          169        +5.6       90
AXI to core       79         +25.8      44
reset             76         +12.2      1
scan input        16         +7.9       5
================  =========  =========  ============

The SRAM inputs now hold the most buffers. Their write data and enables come from the two new
write-back channels and from ingest, whose registers stand near the macro row, and the macro needs
50 ps of hold.

Own checks
----------

::

  pass check-floorplan            pass check-floorplan-bad
  pass check-scan                 pass check-scan-bad
  pass check-reset-x              pass check-reset-x-bad
  pass check-read-paths           pass check-read-paths-bad
  pass report-clocks              pass hold-classes
  pass check-handoff-abstract     pass check-handoff-abstract-bad
  pass check-handoff-model        pass check-handoff-model-bad
  checks: 14 passed, 0 failed

The floorplan check reads the frozen core and die, an aspect of 4.000 and a starting utilization
of 55.7 % against the 53 % that the outline was sized for. The model check compared 1,396 arcs of
the functional models and 1,524 of the shift models at SS and FF, and the widest gap was 3.0 ps
(setup of ``tile_data[84]``). ``rst_n`` is bounded by a maximum delay in the block and is given as
a setup arc in the models, so it is printed as differing and not judged.

Not run or not checked
----------------------

- The SRAM figures rest on their typical-only Liberty and the 3.5 mW per macro of the limits, so
  the IR drop and the SRAMs' share of power are estimates.
- DRC ran on the windows that the sign-off command samples, and the rules that stock blocks break
  are not judged. LVS traced metal and vias to the cells' pins with no device extracted, and takes
  the SRAMs, which have no GDS, as their LEF pins.
- The scan check shifts only, without capture.
- The TT models are written but not compared with the block. The models leave ``rst_n``'s maximum
  delay out.
- ``LANES`` = 2 was synthesized for its cell count only, and no bench runs it.
