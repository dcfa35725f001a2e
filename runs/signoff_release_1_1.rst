Release 1.1: the POSITION register as an ECO, and the sign-off of both releases
================================================================================

``make signoff SIGNOFF_ARGS="-j 8 --record"`` in a fresh clone of commit ecc057f, with
build/ empty, rebuilt release 1.0 from synthesis to its hand-off views and signed it off, then
built the ECO of release 1.1 on release 1.0's final database, wrote its views, signed it off and
ran the own checks on both layouts, in 73 minutes on 8 threads. Then
``signoff run signoff/ramus_fru_eco1.toml --release`` ran in the same clone. The verdict lines::

  SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ramus_fru_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: 6 passed, 0 failed
  checks: 14 passed, 0 failed
  eco checks: 15 passed, 0 failed

The first two lines are the sign-off command inside ``make signoff`` on release 1.0 and on the ECO,
each of which wrote its figures to runs/signoff.csv. The third is the release run of the ECO's
configuration, 18 minutes, which applied the release bars with no pending list and compared those
figures (record, 19 of 19 items).
The last lines close ``make signoff`` and its own checks.

The change
----------

``POSITION`` (0x01C) gives software the rows started (``pix_sync`` pulses) and the input rows
whose last beat was taken, from the copy of a committed set on. Both fields are derived from
registers that the design already holds (``out_rows_done``, ``step`` and ``issue_reference`` of
the sequencer, ``in_rows_done``, ``retired`` and ``mark_count`` of ingest, and the sequencer's
state for the window between the copy and ``strip_start``), so no register is added, and the
chains, the clock tree and the floorplan stay release 1.0's.

The ECO stage splices only the added terms. The splice (``eco/position_splice.sv``) was
synthesized as its own netlist of 101 cells, which takes the old next state of each of the 28
changed response flops (``axi_rdata`` 28:16 and 12:0, ``axi_rresp[1]`` and ``axi_bresp[1]``) and
drives the new one. The stage placed each cell at the mean of its neighbours, legalized the new
cells alone into the sites that fill left free, rerouted the 245 nets whose pins changed, and put
fill back. The router found 24 violations in its first pass, 5 in the second and none from the
third on.

The first trial tapped the register outputs directly. The splice's wires then loaded
``u_ingest.in_rows_done[0]``, whose path to the sequencer's state is the block's worst, and setup
at SS fell to -17.4 ps in the stage's own report (3 endpoints, all ``u_sequencer.state``). Each
register that the splice reads now drives it through a ``BUFx2`` placed beside it (45 buffers), so
the register's own net gains one pin and a short wire. The stage then reported +13.3 ps, and the
sign-off command +18.2 ps.

ECO figures (the sign-off command's frozen check against release 1.0's final DEF, and the goals
set from the trial):

==================  ======  =====
figure              value   bound
==================  ======  =====
cells added         146     146
cells removed       0       0
cells resized       0       none
cells moved         0       0
nets rerouted       254     254
==================  ======  =====

The router moved 9 nets besides the 245 that the stage rerouted.

The whole sign-off command on the ECO's configuration before the release (eco-trial, on the same
layout) passed every check but record, which failed because runs/signoff.csv had no row for
``ramus_fru_eco1`` yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ramus_fru_eco1: run once with --record, and commit it
  SIGNOFF FAIL ramus_fru_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its mutant draw put one mutant into the new logic (``started`` stuck at 1), which ``test=r4``
killed. The one survivor is ingest's held-beat mutant of release 1.0.

Results
-------

==============================  ====================  ======================  ======================
figure                          limit                 release 1.0             release 1.1
==============================  ====================  ======================  ======================
setup, func, SS / TT / FF       at least 0            +28.3 / +176.5 /        +18.2 / +176.3 /
                                                      +229.8 ps               +230.6 ps
setup, scan, SS / TT / FF       at least 0            +407.1 / +423.0 /       +407.1 / +423.0 /
                                                      +429.5 ps               +429.5 ps
hold, both modes, SS / TT / FF  at least 0            +18.7 / +11.8 /         +19.1 / +12.1 /
                                                      +6.1 ps                 +6.2 ps
sustained rate                  at least 2.95         2.960 pixels a cycle    2.960 pixels a cycle
whole-strip rate                none                  2.927                   2.927
read to output                  13 cycles             13 on every row         13 on every row
cells from synthesis            1.5 x 100,000         55,211                  54,858 (reference)
instances                       none                  65,258                  65,404
cell area                       none                  11,472.6 um2            11,485.7 um2
utilization                     none                  62.6 %                  62.7 %
wire length                     none                  651,716 um              653,351 um
power, workload, TT             none                  112.62 mW               112.64 mW
IR drop                         3 %                   2.1 % (14.8 mV)         2.1 % (14.8 mV)
coverage, lines / branches      90 %                  99.6 / 99.3 %           99.8 / 99.5 %
mutants, all / control          85 / 70 %             96.7 / 100 %            96.7 / 100 %
==============================  ====================  ======================  ======================

Synthesis of the patched sources finds a different structure and 353 fewer cells than release
1.0's. It is only the reference of the equivalence check: the layout keeps release 1.0's cells.

Paths through ingest's row count
--------------------------------

Worst setup paths at SS from ``u_ingest.in_rows_done`` (``eco/report_through.tcl`` in OpenSTA on
each final DEF with the sign-off command's SS SPEF):

==========================  ====================  ====================
end                         release 1.0           release 1.1
==========================  ====================  ====================
``u_sequencer.state[0]``    +28.3 ps              +18.2 ps
``u_sequencer.state[2]``    +34.8 ps              +24.8 ps
``u_sequencer.state[1]``    +38.1 ps              +28.0 ps
``u_axi_regs.axi_rdata``    no path               +59.0 ps (bit 28)
==========================  ====================  ====================

The path is the sequencer's choice at a row's last step between the next row and waiting, a 13-bit
compare of ingest's row count against y + 3 into the state's next value. ``in_rows_done[0]``'s
output now carries 3.0 fF against 2.2 fF, and the register's clock-to-output grows from 98 to
105 ps. The rest of the 10.1 ps comes from the rerouted net. This is the cost of reading the
count, which ``in_rows`` needs.

The worst paths through the new logic end at the read data flops. The worst, +45.6 ps at SS, runs
from ``u_ingest.retired`` through its buffer, the splice's adder and the mux term into
``axi_rdata[28]``: a core-to-AXI path with one core cycle (909 ps) and the AXI clock's 55 ps of
uncertainty. At FF the response flops hold by +17.5 ps in the stage's own report, on
``axi_bresp[1]``.

Own checks
----------

::

  release 1.0                              release 1.1 (ECO layout)
  pass check-floorplan                     pass eco-equivalence-final
  pass check-floorplan-bad                 pass eco-check-scan
  pass check-scan                          pass eco-check-scan-bad
  pass check-scan-bad                      pass eco-check-reset-x
  pass check-reset-x                       pass eco-check-reset-x-bad
  pass check-reset-x-bad                   pass eco-check-read-paths
  pass check-read-paths                    pass eco-check-read-paths-bad
  pass check-read-paths-bad                pass eco-report-clocks
  pass report-clocks                       pass eco-check-handoff-abstract
  pass check-handoff-abstract              pass eco-check-handoff-abstract-bad
  pass check-handoff-abstract-bad          pass eco-check-handoff-model
  pass check-handoff-model                 pass eco-check-handoff-model-bad
  pass check-handoff-model-bad             pass eco-hold-classes
  pass hold-classes                        pass eco-check-buffer-table
                                           pass eco-check-buffer-table-bad
  checks: 14 passed, 0 failed              eco checks: 15 passed, 0 failed

Release 1.0's checks are those of release-1 with the model check now at TT too and the ``rst_n``
bound judged. On the ECO layout, ``equivalence-final`` proved the final netlist, hold buffers and
splice included, equal to the patched RTL under the strict settings, and ``check-scan`` shifted the
ECO netlist through release 1.0's chain report. The floorplan check reads the placed database of the
flow, which the ECO does not change, and was not run on the ECO layout. The ECO added no hold
buffer, and ``make hold-classes`` on the ECO layout reads +6.7 ps on scan shift, +5.7 ps on the
ports in and +24.6 ps into the SRAMs, with release 1.0's 303 buffers.

Not run or not checked
----------------------

- The SRAM figures rest on their typical-only Liberty and the 3.5 mW per macro of the limits, so
  the IR drop and the SRAMs' share of power are estimates.
- DRC ran on the windows that the sign-off command samples, and the rules that stock blocks break
  are not judged. LVS traced metal and vias to the cells' pins with no device extracted, and takes
  the SRAMs, which have no GDS, as their LEF pins.
- The scan check shifts only, without capture.
- The ``POSITION`` counts are read up to 80, and the late decode of a strip's last input row never
  happened in a run (testbench plan, "Not covered").
- The release run applied the release bars to the ECO's configuration only. Release 1.0's
  configuration ran without ``--release`` here, as in release-1 it passed with it.
