Second whole sign-off run: SIGNOFF PASS
=======================================

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on commit b587743 rebuilt the flow
from its saved stages, wrote the hand-off views, ran the whole sign-off command and then the
project's own checks, in 24 minutes. The command ended ``SIGNOFF PASS ramus_fru: 28 passed``,
with frozen, antenna, rebuilt, levels and faults not applicable and record written for the
first time (runs/signoff.csv). All nine own checks passed.

Cause and fix since the first run
---------------------------------

The first run (`signoff_full_1.rst`_) missed hold by 0.65 fs in shift mode, because the flow
repaired only the functional mode. From the clock tree on, every repair now sees the shift mode
at SS and FF as well (`cts_route_modes.rst`_). That layout then failed ``electrical``: 22
scan-enable pins were up to 0.403 ns against the 0.32 ns limit at SS, since the design-rule
repair under case analysis sees no slew on the scan_en tree. The ECO stage now lifts the case
analysis on scan_en and test_mode for one design-rule repair, which put 8 buffers on 6 nets::

  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0038] Inserted 8 buffers in 6 nets.

==========================  ===================  ===============  ===============
figure                      limit                signoff-1        signoff-2
==========================  ===================  ===============  ===============
setup, func, SS             at least 0           +29.5 ps         +73.0 ps
setup, scan, SS             at least 0           +430.5 ps        +431.8 ps
hold, func, FF              at least 0           +3.3 ps          +5.5 ps
hold, scan, FF              at least 0           -0.65 fs         +5.5 ps
scan-enable slew, SS        0.32 ns              passed           passed
static IR drop              at most 3%           2.0%             2.1% (14.6 mV)
power (workload, TT)        none                 111.3 mW         111.7 mW
clock skew                  none                 20.4 ps          24.6 ps
port skew                   30 ps                13.5 ps          11.7 ps
clock slew at registers     60 ps (TT)           26.7 ps          26.7 ps
utilization                 none                 59.8%            60.1%
pixel rate                  at least 2.1 Gpix/s  3.07 Gpix/s      3.07 Gpix/s
read to output              13 cycles            13               13
DRC, router violations      none                 0, 0             0, 0
coverage, lines/branches    90%                  99.8% / 99.5%    99.8% / 99.5%
mutants, all/control        85% / 70%            96.7% / 100%     96.7% / 100%
==========================  ===================  ===============  ===============

Own checks
----------

::

  pass check-floorplan        pass check-floorplan-bad
  pass check-scan             pass check-scan-bad
  pass check-reset-x          pass check-reset-x-bad
  pass check-read-paths       pass check-read-paths-bad
  pass report-clocks
  checks: 9 passed, 0 failed

The read-path check found no gate between any SRAM output and its capture register, with at
least 545.5 ps of setup slack at SS, TT and FF on the extracted wires.

Not checked
-----------

The SRAM figures rest on the typical-only Liberty and the 3.5 mW per macro of the limits, so
they are estimates. DRC ran on 72 of the die's 360 windows, and the 15 rules that stock blocks
break are not judged. LVS traced metal and vias to the cells' pins with no device extracted,
and takes the SRAMs, which have no GDS, as their LEF pins. The SDC sets no clock-path slew
limit, so no clock-path slew script is needed. The scan check shifts only, without capture.

.. _signoff_full_1.rst: signoff_full_1.rst
.. _cts_route_modes.rst: cts_route_modes.rst
