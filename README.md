# ramus-fru

ramus-fru is the foveated reconstruction unit of a headset display processor. It takes the GPU's tile samples of one 1,024-pixel strip, shaded at full, half or quarter rate by distance from the gaze point, keeps the rows it needs in six row buffers (twelve 256x64 SRAMs), classifies the edge direction at every pixel and interpolates the missing pixels along it. Three lanes produce three output pixels a cycle at 1.1 GHz. It is one flat block, `ramus_fru`, on ASAP7, with a 128-bit tile input on the north edge, a 128-bit pixel output on the south edge and an AXI4-Lite register port on the west edge.

![layout](runs/layout.png)

The design is signed off: `make signoff` on commit b587743 rebuilt the layout to GDS, the sign-off command ended `SIGNOFF PASS ramus_fru: 28 passed` in both modes at every corner, and all of the project's own checks passed (run signoff-2, runs/signoff_full_2.rst).

## Targets and results

Figures are from the whole sign-off run signoff-2 on the routed layout of commit b587743 (runs/signoff_full_2.rst) unless a row names another source. Figures that involve the SRAMs rest on their typical-only Liberty and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| setup, both modes, SS with 5% OCV | at least 0 | +73.0 ps (func), +431.8 ps (scan) | signoff-2 |
| hold, both modes, SS and FF | at least 0 | +5.5 ps (FF, both modes) | signoff-2 |
| pixel rate | at least 2.1 Gpixel/s | 3.07 Gpixel/s (2.793 pixels a cycle over the 64-row workload strip) | bench `test=workload` |
| row-buffer read to output | exactly 13 cycles | 13 on every row | bench `test=workload`, `test=r6` |
| static IR drop | at most 3% per rail | 2.1% (14.6 mV) | signoff-2 |
| SLVT share | at most 28% of instances | 3.4% | ECO stage report, `make check-floorplan` |
| instances | about 50,000 (100,000 in the limits) | 51,253 cells from synthesis at `LANES = 3`, 58,803 placed | signoff-2 |
| starting utilization, outline | 53%, 4:1 | 53%, core 357.48 x 89.37 um (60.1% at the end) | signoff-2 |
| read paths into the window | at most four gates, one cycle | 0 gates, at least +545.5 ps at SS, TT and FF | `make check-read-paths`, signoff-2 |
| DRC, routing, LVS | clean | 0 violations, 0 router markers, LVS passes | signoff-2 |
| coverage, mutants | 90% lines and branches; 85% and 70% | 99.8% and 99.5%; 96.7% and 100% | signoff-2 |
| power on the workload | none | 111.7 mW at TT (79.4 mW in the SRAMs) | signoff-2 |

`LANES` is 3. At 2 lanes the design has 44,333 cells but only 1.92 pixels a cycle over a full strip, against 1.91 needed (runs/synthesis_lane_counts.rst).

The RTL of commit 418b911 is proposed as the RTL freeze, with a core of 357.48 x 89.37 um and a die of 359.64 x 91.53 um (53% starting utilization). At placement (run place-2, ideal clocks) the worst paths are the `tile_ready` output from ingest's buffer counts (+69.6 ps against its 410 ps budget), ingest's row-done count and the sequencer's read requests; after routing the worst setup path has +73.0 ps at SS (signoff-2).

## Status

Closed:

- specification (doc/plan.rst), interface (doc/interface.rst), integration notes (doc/integration.rst) and design review (doc/design_review.rst);
- the RTL of every unit at full size, and a self-checking testbench of twelve runs against a reference model, all passing in both simulators;
- constraints for `func` and `scan`, synthesis, floorplan, power grid, scan insertion, placement, clock trees, routing, an ECO stage, GDS and the hand-off views;
- sign-off: SIGNOFF PASS with the project's own checks (scan shift, reset to known outputs, read paths, floorplan and scan targets), run signoff-2.

Open:

- signoff/pending holds one row of the project's own: the locked cell count (100,000) is twice the specification's planned 50,000 instances, so the size bar is looser than the specification;
- known weaknesses, listed in tb/README.rst: one mutant of ingest's fill logic that no port can show, and two control mutants of a second draw (a reset value that every strip start overwrites, and a clock-gate enable of a write-back entry that no run fills);
- the row prologue waits for the pipeline to drain, so rows start 363 cycles apart where 342 would be the limit (2.82 pixels a cycle over a full strip, against 1.91 needed).

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command on the sources (lock, design, bench and mutants), the flow through global placement, the equivalence check of the placed netlist, the early sign-off run on the placed layout and the floorplan check, and closes with a line of passed and failed steps.

| command | what it does |
|---|---|
| `make sim` | the testbench runs of design.json in the simulator (`TEST=name` for one) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages into build/flow |
| `make eqcheck` | the placed netlist against the RTL |
| `make early` | sign-off of constraints and taps on the placed layout |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make counts` | cell counts at `LANES = 3` and 2 |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the ECO on the routed database and the final set in build/flow/final |
| `make handoff` | GDS, netlist, LEF abstract, SDC, and Liberty and SPEF for SS, TT and FF in build/flow/handoff |
| `make signoff` | rebuilds every stage from a clean checkout, runs the whole sign-off command and the project's own checks |
| `make check-scan`, `make check-reset-x`, `make check-read-paths` | scan shift through every chain, no unknown control output after reset, the SRAM read paths; each has a `-bad` target that shows it rejecting a planted fault |
| `make picture` | runs/layout.png from the final layout |

Each layout stage saves a database and a DEF, and runs again only when the content of its inputs changes. build/ should be a link to a folder outside the checkout, such as one under /var/cache.

## Tools

The project needs the sign-off command `signoff`, which judges the design, and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst. Everything that names those tools stays in tools/. The layout scripts in flow/ are OpenROAD Tcl.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench, reference model, simulation models, verification plan |
| constraints/ | SDC by mode |
| flow/ | layout stages |
| checks/ | the project's own checks of what sign-off does not measure |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
| tests/cases/ | inputs the project writes for its own checks |
