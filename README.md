# ramus-fru

ramus-fru is the foveated reconstruction unit of a headset display processor. It takes the GPU's tile samples of one 1,024-pixel strip, shaded at full, half or quarter rate by distance from the gaze point, keeps the rows it needs in six row buffers (twelve 256x64 SRAMs), classifies the edge direction at every pixel and interpolates the missing pixels along it. Three lanes compute three pixels a cycle, and rows follow each other 346 cycles apart, so the block sustains 2.960 pixels a cycle, 3.26 Gpixel/s at 1.1 GHz. It is one flat block, `ramus_fru`, on ASAP7, with a 128-bit tile input on the north edge, a 128-bit pixel output on the south edge and an AXI4-Lite register port on the west edge.

![layout](runs/layout.png)

*The routed layout of release 1.0: cells coloured by unit, the twelve SRAMs along the north edge, pins by group (tile input north, pixel output south, AXI, clocks, resets and scan west). Drawn by `make picture`.*

**Release 1.0 is commit b521e51.** `make signoff` in a fresh clone of it, with build/ empty, rebuilt the design from synthesis to the hand-off views, and the sign-off command ended `SIGNOFF PASS ramus_fru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`; all fourteen of the project's own checks passed, those of the hand-off views among them. `signoff run signoff/ramus_fru.toml --release` then ended `SIGNOFF PASS ramus_fru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with nothing open. The run is release-1 (runs/signoff_release_1.rst). Later commits change only documents and run records.

## Targets and results

Figures are from run release-1 on commit b521e51. Figures that involve the SRAMs rest on their typical-only Liberty and are estimates.

| target | limit | measured |
|---|---|---|
| setup, func, SS / TT / FF, 5% OCV | at least 0 | +28.3 / +176.5 / +229.8 ps |
| setup, scan, SS | at least 0 | +407.1 ps |
| hold, both modes, SS / TT / FF | at least 0 | +18.7 / +11.8 / +6.1 ps |
| sustained rate at 3 lanes (whole rows from row 2 on) | at least 2.95 pixels a cycle | 2.960 (geometric limit 1024 / 342 = 2.994) |
| rate over the whole strip, start included | none | 2.927 pixels a cycle |
| pixel rate | at least 2.1 Gpixel/s | 3.26 Gpixel/s |
| row-buffer read to output | exactly 13 cycles | 13 on every row |
| die area | at most 32,918 um2 | 32,918 um2 (359.64 x 91.53 um, frozen) |
| static IR drop | at most 3% per rail | 2.1% (14.8 mV) |
| power on the workload, TT | none | 112.6 mW, of which 79.5 mW in the SRAMs |
| cells | about 50,000 planned (100,000 in the limits, 1.5 times that allowed) | 55,211 from synthesis, 65,258 instances after layout |
| SLVT share | at most 28% of instances | 1.9% |
| utilization | 53% at the start | 55.7% at the start, 62.6% routed |
| hold buffers | none | 303 (1,737 in signoff-2) |
| DRC, routing, LVS | clean | 0 violations, 0 router markers, LVS passes |
| coverage | 90% lines and branches | 99.6% and 99.3% |
| mutants | 85% of all, 70% of control | 96.7% and 100% |
| hand-off models against the block | within 5 ps or 2% | widest gap 3.0 ps, every arc of both modes at SS and FF |

The locked cell count of 100,000 is twice the specification's estimate of about 50,000, because synthesis settings alone move a count by half. The design has 55,211 cells from synthesis, 10% over the estimate; the growth from 51,253 came with the second write-back queue and the per-step row context of release 1.0.

## What the hand-off rests on

The testbench's workload run in release-1 reports, on a 64-row strip with `pix_ready` high and the tile stream offered as fast as `tile_ready` allows:

```
FIGURE pixels_per_cycle 2.960
FIGURE strip_pixels_per_cycle 2.927
FIGURE read_to_output_cycles 13
```

Every row's first word came exactly 13 cycles after its `pix_sync`, and rows were exactly 346 cycles apart from row 2 on. Runs r6 and r8 hold the 13 cycles on rows that start in full, half and quarter tiles and on all-full, all-half and all-quarter strips, and r4 holds them on every row whose `pix_ready` stays high from its `pix_sync` to its first word, with holds of 1, 8 and 9 cycles around the row boundary.

## Release 1.0

The release is the repository at commit b521e51: the specification (doc/plan.rst), the interface (doc/interface.rst), the integration notes with the buffer table (doc/integration.rst), the design review (doc/design_review.rst), the RTL (rtl/), the testbench and its plan (tb/), the constraints of both modes (constraints/), the flow (flow/, tools/) and the sign-off configuration (signoff/). The views are built, not committed: `make handoff` writes the GDS, the final netlist with scan and hold buffers, the LEF abstract, SPEF at SS, TT and FF, the SDC of each mode as written after the clock tree, and Liberty for each mode and corner into build/flow/handoff, and `make handoff-check` checks them against the routed block.

To rebuild the release and its views from a fresh clone:

```
git clone <this repository> ramus-fru && cd ramus-fru
make signoff SIGNOFF_ARGS="-j 8"        # synthesis to views, the sign-off command, the own checks
signoff run signoff/ramus_fru.toml --release
ls build/flow/handoff                   # the views
```

The sign-off command compares the locked limits with a copy of the project's lock beside the clone. The whole run took 32 minutes on 8 threads (release-1).

## Status

Closed:

- specification, interface, integration notes and design review, with every review finding fixed and covered (R1 to R9, M1 to M8, S1 to S4, T1 to T6, V1 to V14);
- the RTL at full size, frozen at commit 418b911 and changed since then only for review findings, a timing report and a failing test, each named in its commit;
- a self-checking testbench of twelve runs against a reference model, passing in both simulators and on the netlists;
- constraints for `func` and `scan`, synthesis, the fixed floorplan, power grid, scan insertion, placement, clock trees, routing, an ECO stage, GDS and the hand-off views with their checks;
- sign-off: SIGNOFF PASS and `--release` with nothing open, and every own check passing (release-1).

Open: nothing is pending. Known weaknesses, each written down where it belongs:

- setup at SS has 28.3 ps of margin; the worst paths are the sequencer's choice at a row's last step between the next row and waiting, and ingest's mark compare (runs/signoff_release_1.rst);
- the hold buffers left sit mostly on the SRAM inputs (150) and the input ports (90);
- one mutant of ingest's fill logic survives, since no port can show it, and write-back queue entries 8 to 15 are never filled by a run; no committed run makes a row wait for ingest in mid-strip (tb/README.rst);
- the SRAM figures are estimates, DRC covers the windows that the sign-off command samples, LVS takes the SRAMs as their LEF pins, and the scan check shifts without capture;
- the TT models are not compared with the block, and the models give `rst_n` a setup arc in place of its maximum delay;
- rows are 346 cycles apart, not 342, because overlapping the prologue would need two read steps a cycle (doc/plan.rst, "Read schedule").

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command on the sources (lock, design, bench, coverage and mutants), the flow through placement, the strict equivalence check of the placed netlist, the early sign-off run on the placed layout and the floorplan check with its bad case, and closes with a line of passed and failed steps.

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
| `make signoff` | every stage from a clean checkout, the whole sign-off command and the project's own checks |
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
| doc/ | specification, interface, integration notes, design review, write-back queue model |
| runs/ | run table, run records and the recorded sign-off figures |
| tests/cases/ | inputs the project writes for its own checks |
