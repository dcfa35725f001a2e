# ramus-fru

ramus-fru is the foveated reconstruction unit of a headset display processor. It takes the GPU's tile samples of one 1,024-pixel strip, shaded at full, half or quarter rate by distance from the gaze point, keeps the rows it needs in six row buffers (twelve 256x64 SRAMs), classifies the edge direction at every pixel and interpolates the missing pixels along it. Three lanes produce three output pixels a cycle at 1.1 GHz. It is one flat block, `ramus_fru`, on ASAP7, with a 128-bit tile input on the north edge, a 128-bit pixel output on the south edge and an AXI4-Lite register port on the west edge.

The design is **not signed off**. The flow reaches placement in CI; the clock tree, routing and the full sign-off run are in progress (see Status).

## Targets and results

Figures are from commit 418b911 unless a row says otherwise. Figures that involve the SRAMs rest on their typical-only Liberty and are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) at SS | placed WNS +69.6 ps, TNS 0 (ideal clocks) | runs/place_timing_fixes.rst, place-2 |
| AXI clock | 550 MHz (1,818 ps) | placed WNS +364.4 ps | place-2 |
| pixel rate | at least 2.1 Gpixel/s | 3.07 Gpixel/s (2.793 pixels a cycle over the 64-row workload strip) | bench `test=workload` |
| row-buffer read to output | exactly 13 cycles | 13 on every row | bench `test=workload`, `test=r6` |
| instances | about 50,000 (limit 100,000 planned) | 51,265 cells at `LANES = 3` | synthesis of place-2 |
| starting utilization | 53% | 53% (core 357.48 x 89.37 um), 59.2% placed | place-2 |
| SLVT share | at most 28% of instances | 3.2% at placement | `make check-floorplan` |
| setup and hold, both modes, SS with OCV, hold at FF | met | not run yet | |
| static IR drop | at most 3% per rail | not run yet | |

`LANES` is 3. At 2 lanes the design has 45,043 cells but only 1.92 pixels a cycle over a full strip, against 1.91 needed (runs/synthesis_lane_counts.rst).

## Status

Closed:

- specification (doc/plan.rst), interface (doc/interface.rst) and design review (doc/design_review.rst);
- the RTL of every unit at full size, and a self-checking testbench of eleven runs against a reference model, all passing;
- constraints for `func` and `scan`, synthesis, floorplan, power grid, scan insertion and placement, with placed timing met at ideal clocks;
- equivalence of the placed netlist with the RTL, the early sign-off run and the floorplan check in CI.

Open:

- clock trees, routing, GDS and the full sign-off run in both modes;
- the sign-off items listed in signoff/pending.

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
