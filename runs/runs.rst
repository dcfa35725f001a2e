Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V, 100 C) with scan
flops, clock gates, 5 % OCV (10 % on the SRAMs) and uncertainty in, on placement parasitics with
ideal clocks. Area is cells and SRAMs. Figures that involve the SRAMs rest on their typical-only
Liberty and are estimates. From the clock tree on, setup is read at SS and hold at FF (0.77 V, 0
C) on propagated clocks, and on extracted wires once the design is routed. From modes-1 on, hold
is the worse of the functional and shift modes. From survey-1 on, the rows are those of the 1.25
GHz grade at 800 ps, survey-1 being release 1.1's layout timed at that period. From spares-0 on,
they are the spare base's (rt: area at routing), whose ECO-stage WNS counts the 25 ps margin on
the tile inputs from spares-2 on. From baseline-14 on, they are release 1.4's metal-only change on
the spare base, whose cells and area are the base's. From baseline-15 on, they are release 1.5's
derivative at 909 ps in its smaller die, and from compact-3 on the derivative with its repair and
its own constraints, whose setup figures count the 40 ps skew budget on the paths between the
clocks.

========================  ===========  ===========  =========  ========  ========  =====  ===========  =================================
Run                       Stage        WNS (ps)     TNS (ns)   Hold      Overflow  DRC    Area (um2)   Record
========================  ===========  ===========  =========  ========  ========  =====  ===========  =================================
lanes-3 and lanes-2       synthesis    -9 (est.)    n/a        n/a       n/a       n/a    16,640       `synthesis_lane_counts.rst`_
place-1                   placement    -254.4       -527.0     not run   not run   n/a    18,506       `place_first_rtl.rst`_
place-2                   placement    +69.6        0          not run   not run   n/a    18,874       `place_timing_fixes.rst`_
cts-1                     clock tree   -311.4       -670.6     met       not run   n/a    18,842       `cts_route_first.rst`_
route-1                   fill         -5.2 (est.)  0.0        met       0         0      19,032       `cts_route_first.rst`_
final                     GDS          +43.8        0.0        +4.4      0         0      19,077       `cts_route_first.rst`_
final-2                   GDS          +23.4        0.0        +4.0      0         0      19,100       `cts_route_first.rst`_
signoff-1                 sign-off     +29.5        0.0        -0.0007   0         0      19,100       `signoff_full_1.rst`_
modes-1                   GDS (ECO)    +59.7        0.0        +5.6      0         0      19,199       `cts_route_modes.rst`_
signoff-2                 sign-off     +73.0        0.0        +5.5      0         0      19,200       `signoff_full_2.rst`_
hold-1                    GDS (ECO)    +70.2        0.0        +6.7      0         0      18,954       `hold_buffers.rst`_
rows-1                    GDS (ECO)    +53.9        0.0        +5.8      0         0      20,066       `signoff_release_1.rst`_
release-0                 sign-off     +28.3        0.0        +6.1      0         0      20,011       `signoff_release_1.rst`_
release-1                 sign-off     +28.3        0.0        +6.1      0         0      20,011       `signoff_release_1.rst`_
position-1                GDS (ECO)    -17.4        -0.0       +5.7      0         0      20,020       `signoff_release_1_1.rst`_
position-2                GDS (ECO)    +13.3        0.0        +5.7      0         0      20,024       `signoff_release_1_1.rst`_
eco-trial                 sign-off     +18.2        0.0        +6.2      0         0      20,024       `signoff_release_1_1.rst`_
release-1.1               sign-off     +18.2        0.0        +6.2      0         0      20,024       `signoff_release_1_1.rst`_
survey-1                  survey       -95.4        -8.0       not run   n/a       n/a    20,024       `grade_1g25_first.rst`_
place-g1                  placement    +19.9        0          not run   not run   n/a    19,725       `grade_1g25_first.rst`_
cts-g1                    clock tree   stopped      n/a        n/a       not run   n/a    n/a          `grade_1g25_first.rst`_
route-g1                  GDS (ECO)    +13.1        0.0        +5.7      0         0      19,970       `grade_1g25_first.rst`_
timing-g1                 sign-off     +19.8        0.0        +5.5      0         0      19,970       `grade_1g25_first.rst`_
power-ss-1                power at SS  n/a          n/a        n/a       n/a       n/a    19,970       `signoff_release_1_2.rst`_
release-1.2               sign-off     +19.8        0.0        +5.5      0         0      19,970       `signoff_release_1_2.rst`_
baseline-13               rebuild      n/a          n/a        n/a       n/a       n/a    n/a          `spares_1g25_first.rst`_
spares-0                  GDS (ECO)    +15.0        0.0        +6.3      0         0      20,140 (rt)  `spares_1g25_first.rst`_
spares-1                  GDS (ECO)    +20.2        0.0        +6.0      0         0      20,133       `spares_1g25_first.rst`_
spares-1                  sign-off     -0.6         -0.0       +5.8      0         0      20,133       `spares_1g25_first.rst`_
corr-1                    correlation  n/a          n/a        n/a       n/a       n/a    20,133       `spares_1g25_first.rst`_
spares-2                  GDS (ECO)    +15.0        0.0        +5.2      0         0      20,116       `spares_1g25_first.rst`_
spares-2                  sign-off     +19.2        0.0        +4.5      0         0      20,116       `spares_1g25_first.rst`_
corr-2                    correlation  n/a          n/a        n/a       n/a       n/a    20,116       `spares_1g25_first.rst`_
power-ss-13               power at SS  n/a          n/a        n/a       n/a       n/a    20,116       `signoff_release_1_3.rst`_
release-1.3               sign-off     +19.2        0.0        +4.5      0         0      20,116       `signoff_release_1_3.rst`_
baseline-14               rebuild      n/a          n/a        n/a       n/a       n/a    20,116       `errcount_1g25_first.rst`_
eco2-1                    GDS (ECO)    +7.7         0.0        +5.2      0         0      20,116       `errcount_1g25_first.rst`_
eco2-2                    GDS (ECO)    +15.0        0.0        +5.2      0         0      20,116       `errcount_1g25_first.rst`_
eco2-2 sign-off           sign-off     +19.2        0.0        +4.5      0         0      20,116       `errcount_1g25_first.rst`_
power-ss-14               power at SS  n/a          n/a        n/a       n/a       n/a    20,116       `signoff_release_1_4.rst`_
release-1.4               sign-off     +19.2        0.0        +4.5      0         0      20,116       `signoff_release_1_4.rst`_
eco2-m2-m4                ECO route    not run      not run    not run   0         0      20,116       `errcount_layers_trial.rst`_
baseline-15               rebuild      n/a          n/a        n/a       n/a       n/a    n/a          `compact_first.rst`_
compact-1                 GDS (ECO)    +41.6        0.0        -1.4      0         0      20,120       `compact_first.rst`_
compact-1                 sign-off     +51.5        0.0        -1.7      0         0      20,120       `compact_first.rst`_
corr-c1                   correlation  n/a          n/a        n/a       n/a       n/a    20,120       `compact_first.rst`_
compact-2                 GDS (ECO)    +50.0        0.0        +5.5      0         0      20,107       `compact_first.rst`_
compact-full-2            sign-off     +58.7        0.0        +5.7      0         0      20,107       `compact_first.rst`_
power-ss-15               power at SS  n/a          n/a        n/a       n/a       n/a    20,107       `signoff_release_1_5.rst`_
release-1.5               sign-off     +58.7        0.0        +5.7      0         0      20,107       `signoff_release_1_5.rst`_
baseline-16               GDS          n/a          n/a        n/a       n/a       n/a    n/a          `compact_repair.rst`_
compact-3                 GDS (ECO)    +11.4        0.0        +6.4      0         0      20,135       `compact_repair.rst`_
compact-timing-3          sign-off     +17.3        0.0        +6.2      n/a       n/a    20,135       `compact_repair.rst`_
skew-16                   clock skew   n/a          n/a        n/a       n/a       n/a    n/a          `compact_repair.rst`_
release-1.5b              sign-off     +17.3        0.0        +6.2      0         0      20,135       `compact_repair.rst`_
========================  ===========  ===========  =========  ========  ========  =====  ===========  =================================

.. _synthesis_lane_counts.rst: synthesis_lane_counts.rst
.. _place_first_rtl.rst: place_first_rtl.rst
.. _cts_route_first.rst: cts_route_first.rst
.. _place_timing_fixes.rst: place_timing_fixes.rst
.. _cts_route_modes.rst: cts_route_modes.rst
.. _signoff_full_2.rst: signoff_full_2.rst
.. _signoff_full_1.rst: signoff_full_1.rst
.. _hold_buffers.rst: hold_buffers.rst
.. _signoff_release_1.rst: signoff_release_1.rst
.. _signoff_release_1_1.rst: signoff_release_1_1.rst
.. _grade_1g25_first.rst: grade_1g25_first.rst
.. _signoff_release_1_2.rst: signoff_release_1_2.rst
.. _spares_1g25_first.rst: spares_1g25_first.rst
.. _signoff_release_1_3.rst: signoff_release_1_3.rst
.. _errcount_1g25_first.rst: errcount_1g25_first.rst
.. _signoff_release_1_4.rst: signoff_release_1_4.rst
.. _errcount_layers_trial.rst: errcount_layers_trial.rst
.. _compact_first.rst: compact_first.rst
.. _signoff_release_1_5.rst: signoff_release_1_5.rst
.. _compact_repair.rst: compact_repair.rst
