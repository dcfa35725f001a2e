First whole sign-off run
========================

The routed layout of commit f370fbb (``make final`` on 8 threads, 1 min 41 s from placement)
went through a whole ``signoff run signoff/ramus_fru.toml -j 8`` in 18 minutes. It ended
``SIGNOFF FAIL`` with 27 checks passed, 5 not applicable and two failed: ``slack`` and
``record``.

Failures
--------

::

  FAIL  slack        41 of 42 items passed, 372 s
          fail hold/scan/FF: -0.000653 ns (at least 0), scan_in[15] to u_axi_regs.write_ready$_SDFF_PP0_/SI; 1 of 35488 endpoints miss
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for ramus_fru: run once with --record, and commit it

The hold miss is in shift mode only. The flow repairs hold in functional mode, where the scan
input of the first flop of the AXI chain is held by case analysis and not timed, so nothing
buffered the path from ``scan_in[15]``. The fix is hold repair in shift mode as well, at the
clock-tree stage and after global routing. The record row is written by the next whole run
with ``--record``.

Figures
-------

==========================  ===================  ====================================
figure                      limit                measured
==========================  ===================  ====================================
setup, func, SS             at least 0           +29.5 ps
setup, scan, SS             at least 0           +430.5 ps
hold, func, FF              at least 0           +3.3 ps
hold, scan, FF              at least 0           -0.65 fs
pixel rate                  at least 2.1 Gpix/s  3.07 Gpix/s
read to output              13 cycles            13 cycles
static IR drop              at most 3%           2.0% (14.0 mV)
power (workload, TT)        none                 111.3 mW, 79.4 mW of it in the SRAMs
clock skew                  none                 20.4 ps
port skew                   30 ps                13.5 ps
clock slew at registers     60 ps (TT)           26.7 ps
utilization                 none                 59.8%
DRC, router violations      none                 0, 0
coverage, lines/branches    90%                  99.8% / 99.5%
mutants, all/control        85% / 70%            96.7% / 100%
==========================  ===================  ====================================

The SRAM figures (paths through the macros, their power and the IR drop they cause) rest on
the typical-only Liberty and the 3.5 mW per macro of the limits, so they are estimates. DRC ran
on 72 of the die's 360 windows, and its 52,011 markers in 15 rules that stock blocks break are
not judged. LVS traced metal and vias to the cells' pins and extracted no device, because the
kit has no LVS deck; the SRAMs are black boxes taken as their LEF pins.
