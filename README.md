# ramus-fru

ramus-fru is the foveated reconstruction unit of a headset display processor. It takes the GPU's tile samples of one 1,024-pixel strip, shaded at full, half or quarter rate by distance from the gaze point, keeps the rows it needs in six row buffers (twelve 256x64 SRAMs), classifies the edge direction at every pixel and interpolates the missing pixels along it. Three lanes compute three pixels a cycle, and rows follow each other 346 cycles apart, so the block sustains 2.960 pixels a cycle, 3.26 Gpixel/s at 1.1 GHz. A `POSITION` register tells software where a stopped strip stands. It is one flat block, `ramus_fru`, on ASAP7, with a 128-bit tile input on the north edge, a 128-bit pixel output on the south edge and an AXI4-Lite register port on the west edge.

![layout](runs/layout.png)

*The routed layout of release 1.1: cells coloured by unit, the ECO's cells in blue beside the AXI registers, the twelve SRAMs along the north edge, pins by group (tile input north, pixel output south, AXI, clocks, resets and scan west). Drawn by `make picture` from the ECO layout.*

**Release 1.1 is commit ecc057f.** It is release 1.0 with the read-only `POSITION` register at 0x01C, added as a functional ECO on release 1.0's routed layout. `make signoff` in a fresh clone of it, with build/ empty, rebuilt release 1.0 from synthesis to its hand-off views, signed it off, then built the ECO and its views and signed those off, and ran every own check on both layouts. The sign-off command ended `SIGNOFF PASS` on both configurations (`SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS ramus_fru_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`), and all 29 own checks passed. `signoff run signoff/ramus_fru_eco1.toml --release` then ended `SIGNOFF PASS ramus_fru_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with nothing open. The run is release-1.1 (runs/signoff_release_1_1.rst). Later commits change only documents, run records and the path report (eco/report_through.tcl) that the run record quotes, which no build or check runs.

## Targets and results

Figures are from run release-1.1 on commit ecc057f, on the ECO layout of release 1.1, with release 1.0's beside them where they differ. Figures that involve the SRAMs rest on their typical-only Liberty and are estimates.

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| setup, func, SS / TT / FF, 5% OCV | at least 0 | +18.2 / +176.3 / +230.6 ps | +28.3 / +176.5 / +229.8 ps |
| setup, scan, SS | at least 0 | +407.1 ps | +407.1 ps |
| hold, both modes, SS / TT / FF | at least 0 | +19.1 / +12.1 / +6.2 ps | +18.7 / +11.8 / +6.1 ps |
| sustained rate at 3 lanes (whole rows from row 2 on) | at least 2.95 pixels a cycle | 2.960 (geometric limit 1024 / 342 = 2.994) | 2.960 |
| rate over the whole strip, start included | none | 2.927 pixels a cycle | 2.927 |
| pixel rate | at least 2.1 Gpixel/s | 3.26 Gpixel/s | 3.26 Gpixel/s |
| row-buffer read to output | exactly 13 cycles | 13 on every row | 13 on every row |
| die area | at most 32,918 um2 | 32,918 um2 (359.64 x 91.53 um, frozen) | 32,918 um2 |
| static IR drop | at most 3% per rail | 2.1% (14.8 mV) | 2.1% (14.8 mV) |
| power on the workload, TT | none | 112.6 mW, of which 79.5 mW in the SRAMs | 112.6 mW |
| cells | about 50,000 planned (100,000 in the limits, 1.5 times that allowed) | 65,404 instances after the ECO (reference synthesis 54,858) | 55,211 from synthesis, 65,258 instances |
| ECO | within the bounds from its trial | 146 cells added (bound 146), 0 removed, 0 resized, 0 moved, 254 nets rerouted (bound 254) | none |
| SLVT share | at most 28% of instances | 1.9% | 1.9% |
| utilization | 53% at the start | 62.7% routed | 55.7% at the start, 62.6% routed |
| hold buffers | none | 303 | 303 |
| DRC, routing, LVS | clean | 0 violations, 0 router markers, LVS passes | the same |
| coverage | 90% lines and branches | 99.8% and 99.5% | 99.6% and 99.3% |
| mutants | 85% of all, 70% of control | 96.7% and 100% | 96.7% and 100% |
| hand-off models against the block | within 5 ps or 2% | widest gap 3.0 ps, every arc of both modes at SS, TT and FF; `rst_n` bound within 4.9 ps | the same |
| write-back queue fill | at most 16 words | 8 words at most over every producible map (`doc/writeback_bound.py`) | the same design |

The locked cell count of 100,000 is twice the specification's estimate of about 50,000, because synthesis settings alone move a count by half. Release 1.0 has 55,211 cells from synthesis, 10% over the estimate; the growth from 51,253 came with the second write-back queue and the per-step row context. The ECO's reference synthesis of the patched sources gives 54,858 cells, because synthesis of a changed source finds a different structure, but the layout keeps release 1.0's cells and adds 146.

## What the hand-off rests on

The testbench's workload run in release-1.1 reports, on a 64-row strip with `pix_ready` high and the tile stream offered as fast as `tile_ready` allows:

```
FIGURE pixels_per_cycle 2.960
FIGURE strip_pixels_per_cycle 2.927
FIGURE read_to_output_cycles 13
```

Every row's first word came exactly 13 cycles after its `pix_sync`, and rows were exactly 346 cycles apart from row 2 on. Runs r6 and r8 hold the 13 cycles on rows that start in full, half and quarter tiles and on all-full, all-half and all-quarter strips, r4 holds them on every row whose `pix_ready` stays high from its `pix_sync` to its first word, with holds of 1, 8 and 9 cycles around the row boundary, and m1 holds them on rows that wait for the tile source in mid-strip (72 waits). Every run with strips reads `POSITION` back to back and checks each read exactly against the bench's own count of events at the ports.

## Release 1.1

Release 1.1 adds one read-only register, `POSITION` at 0x01C: bits 12:0 count the strip's `pix_sync` pulses (rows started) and bits 28:16 its input rows whose last beat has been taken at `tile_ready` (doc/interface.rst, "Strip position"). Both fields come from state that the design already holds, so the change adds only combinational terms and no register (doc/plan.rst, "Release 1.1 change").

- The RTL and testbench changes are the patches in eco/. `make eco-src` applies them to a copy of the sources in build/eco/src, whose synthesis is the reference netlist of the change.
- `make eco-position` runs the ECO stage, eco/position.tcl, on release 1.0's final database: the added terms, synthesized as their own small netlist, go in front of the changed response flops, with a buffer beside each register they read, into sites that fill left free. No cell of release 1.0 is moved or removed, the 245 nets whose pins changed are routed again, and fill goes back.
- signoff/ramus_fru_eco1.toml signs it off with the same locked limits, a `[frozen]` table whose start is release 1.0's final DEF, and bounds on the ECO from its trial. Setup at SS is 10.1 ps lower than release 1.0's, on the same path from ingest's row count to the sequencer's state, because that register now also drives its splice buffer.
- `make eco-handoff` writes release 1.1's views from the ECO layout into build/eco/handoff, and `make eco-checks` runs the own checks on the ECO layout, with the strict equivalence of its final netlist against the patched RTL and a check that the buffer table is unchanged.

Release 1.0 (commit b521e51) is still built exactly: its RTL, bench, scripts and `make handoff` are unchanged, and `make signoff` rebuilds it before the ECO, into build/flow. The release also closes the review findings of release 1.0 (doc/design_review.rst, F1 to F4): rows that wait for ingest in mid-strip are tested, the write-back queues are bounded over every producible map, the TT models are compared with the block, and `rst_n` reaches the parent as a maximum delay in a constraint file of each corner.

To rebuild both releases and the views from a fresh clone:

```
git clone <this repository> ramus-fru && cd ramus-fru
make signoff SIGNOFF_ARGS="-j 8"        # release 1.0, then the ECO of release 1.1, sign-off and own checks of both
signoff run signoff/ramus_fru_eco1.toml --release
ls build/eco/handoff                    # the views of release 1.1 (build/flow/handoff: release 1.0)
```

The sign-off command compares the locked limits with a copy of the project's lock beside the clone. The whole run took 73 minutes on 8 threads and the release run 18 (release-1.1).

## Status

Closed:

- specification, interface, integration notes and design review, with every review finding fixed and covered (R1 to R9, M1 to M8, S1 to S4, T1 to T6, V1 to V14, F1 to F4, E1 to E5);
- the RTL at full size, frozen at commit 418b911 and changed since then only for review findings, a timing report and a failing test, each named in its commit; release 1.1's change as patches in eco/;
- a self-checking testbench of twelve runs against a reference model, passing in both simulators and on the netlists;
- constraints for `func` and `scan`, synthesis, the fixed floorplan, power grid, scan insertion, placement, clock trees, routing, an ECO stage, GDS and the hand-off views with their checks;
- release 1.1 as a functional ECO on release 1.0's routed layout, with its own sign-off configuration;
- sign-off: SIGNOFF PASS on both configurations and `--release` on release 1.1's with nothing open, and every own check passing on both layouts (release-1.1).

Open: nothing is pending. Known weaknesses, each written down where it belongs:

- setup at SS has 18.2 ps of margin in release 1.1 (28.3 ps in release 1.0); the worst path is the sequencer's choice at a row's last step between the next row and waiting, from ingest's row count, which also feeds `POSITION` (runs/signoff_release_1_1.rst);
- the hold buffers left sit mostly on the SRAM inputs (150) and the input ports (90), because the SRAM clock pins lead the flops by only 15.6 to 27.2 ps at FF;
- one mutant of ingest's fill logic survives in both releases, since no port can show it; the `POSITION` counts have been read only up to 80, so their upper bits have only been read as 0; the late decode of a strip's last input row, which the ports do not show, never happened in a run (tb/README.rst);
- the write-back queue bound assumes rows back to back with `pix_ready` high, and stalls of the output are not part of it (doc/plan.rst);
- the SRAM figures are estimates, DRC covers the windows that the sign-off command samples, LVS takes the SRAMs as their LEF pins, and the scan check shifts without capture;
- rows are 346 cycles apart, not 342, because overlapping the prologue would need two read steps a cycle (doc/plan.rst, "Read schedule").

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command on the sources of both releases (lock, design, bench, coverage and mutants), the flow through placement, the strict equivalence check of the placed netlist, the early sign-off run on the placed layout and the floorplan check with its bad case, and closes with a line of passed and failed steps.

| command | what it does |
|---|---|
| `make sim` | the testbench runs of design.json in the simulator (`TEST=name` for one) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages into build/flow |
| `make eqcheck` | the placed netlist against the RTL, strict |
| `make early` | sign-off of constraints and taps on the placed layout |
| `make check-floorplan` | the frozen outline, starting utilization, macros, pins and scan targets |
| `make counts` | cell counts at `LANES = 3` and 2 |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the ECO on the routed database and the final set in build/flow/final |
| `make handoff`, `make handoff-check` | the hand-off views, and their checks against the routed block |
| `make buffer-table` | doc/buffer_table.rst from the final DEF |
| `make hold-classes` | hold ends and hold buffers by class on the final layout |
| `make eco-src`, `make eco-position`, `make eco-handoff` | release 1.1: the patched copy of the sources, the ECO on release 1.0's final layout into build/eco, and its views |
| `make eco-checks`, `make eqcheck-final` | the own checks on the ECO layout, and the strict equivalence of a final netlist |
| `make signoff` | every stage of both releases from a clean checkout, the whole sign-off command on each and the project's own checks |
| `make check-scan`, `make check-reset-x`, `make check-read-paths` | scan shift through every chain, no unknown control output after reset, the SRAM read paths; each has a `-bad` target that shows it rejecting a planted fault |
| `make picture` | runs/layout.png from the final layout |

Each layout stage saves a database and a DEF, and runs again only when the content of its inputs changes. Runs repeat exactly at the default of 8 threads. build/ may be a link to a folder outside the checkout, such as one under /var/cache.

## Tools

The project needs the sign-off command `signoff`, which judges the design, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst. Everything that names those tools stays in tools/. The layout scripts in flow/ are OpenROAD Tcl.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, reference model, simulation models, verification plan |
| constraints/ | SDC by mode |
| flow/ | layout stages, hand-off views, picture |
| checks/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review, write-back queue model and bound |
| eco/ | release 1.1: the patches of the sources, the splice and the ECO stage |
| runs/ | run table, run records and the recorded sign-off figures |
| tests/cases/ | inputs the project writes for its own checks |
