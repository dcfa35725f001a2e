# ramus-fru

ramus-fru is the foveated reconstruction unit of a headset display processor. It takes the GPU's tile samples of one 1,024-pixel strip, shaded at full, half or quarter rate by distance from the gaze point, keeps the rows it needs in six row buffers (twelve 256x64 SRAMs), classifies the edge direction at every pixel and interpolates the missing pixels along it. Three lanes compute three pixels a cycle, and rows follow each other 346 cycles apart, so the block sustains 2.960 pixels a cycle: 3.26 Gpixel/s at 1.1 GHz, and 3.70 Gpixel/s in the 1.25 GHz grade of release 1.2. Release 1.3 is that grade built again with spare cells in its base, so that later changes of a few gates can be made in metal layers alone, and release 1.4 is the first such change: `ERR_COUNT` holds at 0xFFFF and any write clears it. Release 1.5 is a compact derivative with release 1.4's function at 1.1 GHz in a die 10% smaller, built anew with the same spare cells, with two register reads repaired, the scan enable timed in the shift mode and a 40 ps skew budget between its two clock pins. A `POSITION` register tells software where a stopped strip stands. It is one flat block, `ramus_fru`, on ASAP7, with a 128-bit tile input on the north edge, a 128-bit pixel output on the south edge and an AXI4-Lite register port on the west edge.

![layout](runs/layout_compact.png)

*The routed layout of release 1.5, the compact derivative (run release-1.5b, equal to compact-3): the macro row from edge to edge with 19.62 um pair channels, the register port and sequencer at the west end of the band, 73 spare clusters in red, and the west pins in two groups, those beside the first macro on M6. Drawn by `make compact-picture`. Release 1.4's picture, with the spares that its change took, is runs/layout_1g25_eco2.png, the spare base's runs/layout_1g25_spares.png, the grade's runs/layout_1g25.png and release 1.1's runs/layout.png.*

**Release 1.5 is commit 51bc4f2**, the compact derivative with its repair, signed off in run release-1.5b (section *Release 1.5* below). It replaces the derivative of commit 07ba0eb, which was signed off with all six releases in run release-1.5.

**Release 1.4 is commit 708a2ba.** It is release 1.3's spare base with `ERR_COUNT` holding at 0xFFFF and cleared by any write to 0x014, wired in metal alone with 12 of the base's spare cells and no cell added, removed, resized or moved. `make signoff SIGNOFF_ARGS="-j 8 --record"` in a fresh clone of it, with build/ empty, built and signed off release 1.0, the ECO of release 1.1, the grade, the spare base and release 1.4 in 162 minutes, each signed off as soon as it was built beside the next builds, with every own check passing on all five layouts (16, 17, 23, 26 and 26 checks). The verdicts were `SIGNOFF PASS ramus_fru: 28 passed`, `SIGNOFF PASS ramus_fru_eco1: 29 passed`, `SIGNOFF PASS ramus_fru_1g25: 29 passed`, `SIGNOFF PASS ramus_fru_1g25_spares: 29 passed` and `SIGNOFF PASS ramus_fru_1g25_eco2: 29 passed` (not applicable: frozen on release 1.0, antenna, rebuilt, levels, faults, record). `signoff run signoff/ramus_fru_1g25_eco2.toml --release` then ended `SIGNOFF PASS ramus_fru_1g25_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with the record compared and nothing open, in 33 minutes. The run is release-1.4, recorded in *Release 1.4: the ERR_COUNT change and the sign-off of five releases*. Releases 1.0 to 1.3 came out with the same final files and figures as in release-1.3. The commits after it up to 38e292f change only documents, run records, the spare table and picture of the run, the layer report and the spare table's generator, the SS power configuration, the tools' log excerpts, a Makefile comment and the landing check's thread split, none of which changes a built file. The work on release 1.5 since then changed shared scripts in ways that act only where the derivative's settings ask for them, and release 1.4's spare check now keeps 21 um with named exceptions (*Release 1.5 derivative: the first layouts*).

Release 1.3, the spare base, is commit da74ea3, signed off in run release-1.3 (*Release 1.3: the spare base and the sign-off of four releases*), and release-1.4 rebuilt it with the same final files and figures.

## Targets and results

Release 1.5's figures are from run release-1.5b on commit 51bc4f2, whose derivative equals the working build's compact-3 (power at SS from the same run). Release 1.4's are from run release-1.4 on commit 708a2ba, and release 1.1's from run release-1.2, which release-1.4 repeated. Releases 1.2 and 1.3 have the same function as release 1.1 and 1.4 at 800 ps; their figures stand in their run records (*Release 1.2: the 1.25 GHz grade and the sign-off of three releases*, *Release 1.3: the spare base and the sign-off of four releases*). Figures that involve the SRAMs rest on their typical-only Liberty and are estimates. Release 1.0's figures are those of release-1.1 and stand in *Release 1.1: the POSITION register as an ECO, and the sign-off of both releases*.

| target | limit | release 1.5 (derivative) | release 1.4 (ECO on the spare base) | release 1.1 (1.1 GHz) |
|---|---|---|---|---|
| clocks | 909 / 1,818 ps; 800 / 1,600 ps in releases 1.2 to 1.4 | 909 / 1,818 ps | 800 / 1,600 ps | 909 / 1,818 ps |
| setup, func, SS / TT / FF, 5% OCV | at least 0 | +17.3 / +187.9 / +256.3 ps | +19.2 / +129.8 / +174.3 ps | +18.2 / +176.3 / +230.6 ps |
| setup, scan, SS | at least 0 | +399.0 ps, `scan_en` and capture paths timed | +421.1 ps | +407.1 ps |
| hold, both modes, SS / TT / FF | at least 0 | +20.6 / +12.0 / +6.2 ps | +13.8 / +8.6 / +4.5 ps | +19.1 / +12.1 / +6.2 ps |
| sustained rate at 3 lanes (whole rows from row 2 on) | at least 2.95 pixels a cycle | 2.960 | 2.960 | 2.960 |
| rate over the whole strip, start included | none | 2.927 | 2.927 | 2.927 |
| pixel rate | at least 2.1 Gpixel/s | 3.26 Gpixel/s | 3.70 Gpixel/s | 3.26 Gpixel/s |
| row-buffer read to output | exactly 13 cycles | 13 on every row | 13 on every row | 13 on every row |
| die area | at most 29,600 um2 in release 1.5, 32,918 um2 before | 29,541 um2 (340.85 x 86.67 um) | the spare base's, 32,918 um2 (frozen) | 32,918 um2 (359.64 x 91.53 um) |
| pins and pin order | release 1.0's | names, edges and order equal (`compact-check-pin-order`), own positions | equal (frozen check, abstract's pins) | equal |
| static IR drop | at most 3% per rail | 1.81% (12.7 mV) | 2.07% (14.5 mV) | 2.11% (14.8 mV) |
| power on the workload, TT / SS | none | 112.2 / 105.6 mW, of which 79.5 mW in the SRAMs at TT | 128.0 / 120.5 mW, of which 90.2 mW in the SRAMs at TT | 112.6 / 106.1 mW, 79.5 mW in the SRAMs at TT |
| leakage, TT / SS | none | 1.58 / 1.84 mW | 1.59 / 1.93 mW | 1.58 / 1.85 mW |
| cells | about 50,000 planned (100,000 in the limits) | 55,181 from synthesis, 65,858 instances | 54,979 from synthesis of the patched RTL, 65,946 instances (the spare base's) | 54,858 reference synthesis, 65,404 instances |
| spare cells | none | 1,026 in 73 clusters, 135.6 um2, every cell within 17.6 um of each kind (check at 21 um) | 12 of the 1,130 taken (10 gates, 2 flops), every cell within 21 um of a free spare of each kind but eight named exceptions, up to 22.22 um | none |
| SLVT share | at most 28% of instances | 1.5% (final layout) | 2.7% (final layout) | 1.9% |
| utilization | 53% at the start in releases 1.0 to 1.4 | 62.2% at the start, 70.3% routed | 63.0% routed | 62.7% routed |
| hold buffers | none | 771, 340 of them on the paths between the clocks for the skew budget | 261 (none added) | 303 |
| DRC, routing, LVS | clean | 0 violations, 0 router markers, LVS passes | 0 violations, 0 router markers, LVS passes; 27 nets rerouted, M1 to M6 and V1 to V5 changed | the same |
| coverage | 90% lines and branches | 99.8% and 99.5% | 99.8% and 99.5% | 99.8% and 99.5% |
| mutants | 85% of all, 70% of control | 96.7% and 100% | 96.7% and 100% | 96.7% and 100% |
| hand-off models against the block | within 5 ps or 2% | widest gap 2.2 ps over 1,396 functional and 1,596 shift arcs at SS, TT and FF; `rst_n` bound within 4.8 ps | widest gap 1.1 ps, both modes at SS, TT and FF; `rst_n` bound within 3.7 ps | widest gap 3.0 ps |
| clock pin skew, `axi_aclk` against `clk` | none | 40 ps early or late in the constraints, signed off; the layout holds 58.2 early and 65.3 late | 10.1 ps early, 46.1 ps late (measured) | 20.2 ps early, 45.1 ps late (measured) |
| write-back queue fill | at most 16 words | the same design | the same design | 8 words at most over every producible map (`doc/writeback_bound.py`) |

Power at SS comes from the sign-off command's power check with its corner set to SS (signoff/ramus_fru_compact_power_ss.toml, in run release-1.5b; signoff/ramus_fru_1g25_eco2_power_ss.toml, run power-ss-14; signoff/ramus_fru_1g25_spares_power_ss.toml, run power-ss-13; signoff/ramus_fru_1g25_power_ss.toml and signoff/ramus_fru_eco1_power_ss.toml, run power-ss-1), on layouts equal to the release runs'. The workload takes the same cycles in all of them, so its energy at SS is about the same (2,183 nJ, and 2,174 nJ in the derivative) and the 1.25 GHz releases' power is higher by the clock ratio. The spares' own cost is small: their 1,130 cells leak 1.3 uW of the standard cells' 44.1 uW at TT (11.0 of 358.1 uW at SS), the 90 spare flops take 116 uW of clock power at TT, and 2 of the 261 hold buffers sit on their shift paths (`make spares-report-spare-power`, with every input held and only the clocks toggling). The derivative's 1,026 spare cells leak 1.16 of the standard cells' 29.9 uW at TT (10.0 of 270.8 uW at SS), and one of its 771 hold buffers sits on a spare flop's shift path.

## What the hand-off rests on

The testbench's workload run in release-1.2 reports, on a 64-row strip with `pix_ready` high and the tile stream offered as fast as `tile_ready` allows, for the grade at 800 ps as for release 1.1 at 909 ps:

```
FIGURE pixels_per_cycle 2.960
FIGURE strip_pixels_per_cycle 2.927
FIGURE read_to_output_cycles 13
```

Every row's first word came exactly 13 cycles after its `pix_sync`, and rows were exactly 346 cycles apart from row 2 on. Runs r6 and r8 hold the 13 cycles on rows that start in full, half and quarter tiles and on all-full, all-half and all-quarter strips, r4 holds them on every row whose `pix_ready` stays high from its `pix_sync` to its first word, with holds of 1, 8 and 9 cycles around the row boundary, and m1 holds them on rows that wait for the tile source in mid-strip (72 waits). Every run with strips reads `POSITION` back to back and checks each read exactly against the bench's own count of events at the ports. The grade runs the same locked bench, unchanged, on the same RTL.

## Release 1.5

Release 1.5 is a compact derivative for a chip that gives the block a shorter channel: release 1.4's function (`POSITION`, and `ERR_COUNT` holding at 0xFFFF and cleared by any write) at 909 and 1,818 ps, in a die of 340.85 x 86.67 um (29,541 um2) against release 1.0's 359.64 x 91.53 um (32,918 um2), still 4:1 with the long edges north and south (*ramus-fru block specification*, "Release 1.5 derivative"). It is a new implementation from synthesis to GDS with the spare base's spare cells, signed off on the locked limits of signoff/ramus_fru_compact.limits.toml (release 1.0's, with the die at most 29,600 um2) by signoff/ramus_fru_compact.toml, which freezes nothing. It is not a drop-in: its outline, pin positions, supply pins and abstract are its own, while the pin names, edges and order are release 1.0's (*ramus-fru integration notes*, "Release 1.5").

**Release 1.5 is commit 51bc4f2.** It repairs the derivative first delivered in commit 07ba0eb (run release-1.5) in one new run from synthesis, with no ECO or metal change tried on the first layout and so no such script left in the tree: `STATUS.pending` and `COMMIT` no longer read a set as pending for one AXI cycle after the core took it, `POSITION` no longer counts a row whose `pix_sync` a core reset kept from the port, `scan_en` is timed in the shift mode, and the paths between the two clocks keep a 40 ps skew budget (*Release 1.5 repair: register reads, the shift-mode scan enable and the clock pin skew*). In a clone of 51bc4f2 with build/ empty, `make compact-signoff-build`, `make compact-signoff-run SIGNOFF_ARGS="-j 8 --record"` and `make compact-signoff-checks` built the derivative in 6 minutes and ended `SIGNOFF PASS ramus_fru_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` after 28 minutes, with all 26 own checks passing. `signoff run signoff/ramus_fru_compact.toml --release` then ended `SIGNOFF PASS ramus_fru_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the record compared and nothing open, in 28 minutes. The same clone rebuilt releases 1.0 to 1.4 to the same final DEF, netlist and GDS digest as release-1.5 and baseline-16, but their sign-off and own checks were not run again. The run is release-1.5b. The derivative's final files equal those of the working build's compact-3. Later commits change only documents, run records and the recorded figures in runs/signoff.csv, none of which changes a built file.

- `make compact-src` copies release 1.4's patched sources (build/eco2/src, made from rtl/ with release 1.1's and 1.4's patches) into build/compact/src with release 1.0's clocks, and applies the derivative's own patches: eco/compact_1_rtl.patch, the two register reads, and eco/compact_2_bench.patch, their tests in the `commit` and `resets` runs, which fail on release 1.4's RTL. The interface says what releases 1.0 to 1.4 show instead (*ramus-fru interface*, "Strip sequence" and "Strip position").
- The derivative's constraints are its own (constraints/ramus_fru_compact.*.sdc): release 1.0's with 40 ps more setup and hold uncertainty on the paths between `core_clk` and `axi_clk`, and with only `test_mode` held by case analysis in the shift mode, so `scan_en` is timed at 900 ps into every SE pin. `test_mode` stays a static control (*ramus-fru integration notes*, "Scan" and "Clocks").
- `make compact-TARGET` runs any target on the derivative, with flow/settings_compact.tcl and the build folder build/compact. The core is 313 rows by 6,272 sites (338.69 x 84.51 um), the largest at 4:1 inside 29,600 um2, and the first synthesis starts at 62.2% of it, leaving the 53% of releases 1.0 to 1.4 to recover area. The routed layout fills 70.3%.
- The macro row runs from the west to the east edge of the core, because 7.7 um of rows beside release 1.0's row would get no taps, and the six pair channels take the slack (19.62 um between pin edges). The register port and the sequencer sit in the band under the row's west end. The west pins keep release 1.0's order in two groups: clocks, resets and the AXI write and read address over the band on M4 and M6, and the AXI read data, `irq` and scan beside the first macro on M6 alone, with their port buffers in the band.
- 73 spare clusters (1,026 cells) stand on the base's grid redrawn for the band and the six channels, and the clusters nearest the register port's cells hold its 4 AXI spare flops. Every cell is within 17.6 um of a spare of each kind and every register-port cell within 13.3 um of an AXI spare flop (check at 21 um).
- The first layout missed hold at FF by 1.7 ps in sign-off on a tile input, which the flow saw at +5.3 ps, because sign-off takes each port's reference register for one corner at a time. The correlation by class found that gap on the tile inputs alone, so the derivative's settings give the tile input registers 8 ps more hold margin in repair. The repaired layout meets SS setup by +17.3 ps, on ingest's `pass_map`, and FF hold by +6.2 ps in sign-off.
- The derivative's own checks on its final layout (26) are release 1.4's: scan shift with the spare flops in their chains, reset, the SRAM read paths, the SLVT share, strict equivalence of the final netlist with the copied RTL, the hand-off checks, the pin names, edges and order against release 1.0's (`make compact-check-pin-order`), the floorplan check with the derivative's own outline, die area, channel window and bad case, the derivative's buffer table, the spare check and the spares' power, the hold classes and `ERR_COUNT` saturation on the copied RTL and the final netlist.

Releases 1.0 to 1.4 stay as they are: on a new machine, before any change, the scripts of commit 4c392eb rebuilt all five to the same final files as release-1.4 recorded (run baseline-16), and so did the release clone. The shared scripts' changes for the derivative act only where its settings ask for them, and the hand-off model check, changed for combinational arcs, gives release 1.0's models the same figures as before. `make signoff` builds and signs off six releases, each to `SIGNOFF PASS`.

To rebuild the six releases and their views from a fresh clone:

```
git clone <this repository> ramus-fru && cd ramus-fru
make signoff SIGNOFF_ARGS="-j 8"        # releases 1.0, 1.1 (ECO), 1.2 (grade), 1.3 (spare base), 1.4 (ECO on the spare base) and 1.5 (derivative)
signoff run signoff/ramus_fru_compact.toml --release
ls build/compact/handoff                # release 1.5's views (build/eco2, build/spares, build/grade, build/eco and build/flow hold the others')
```

`make signoff` builds the releases in that order, signs each off as soon as it is built, one sign-off at a time beside the next builds, and then runs each release's own checks. The sign-off command compares the locked limits with a copy of the project's lock beside the clone. The whole run took 185 minutes on 8 threads (release-1.5), and the derivative's `--release` run 31 minutes after it.

## Release 1.4

Release 1.4 makes `ERR_COUNT` (0x014) hold at 0xFFFF instead of wrapping, so that software can tell many errors from few, and makes any write to 0x014, whatever its data and strobes, clear it and return OKAY, so that software can start a new count (*ramus-fru interface*, "Error count"). A tile error in the clear's cycle counts after it, so `ERR_COUNT` then reads 1. `STRIP_COUNT` keeps wrapping. Releases 1.0 to 1.3 keep wrapping and ignore writes to 0x014.

The change is made in metal alone on release 1.3's spare base (*ramus-fru block specification*, "Release 1.4 change"): every cell, its place and orientation, and fill stay as they are, and only signal wiring changes. It is signed off on the grade's locked limits by signoff/ramus_fru_1g25_eco2.toml, whose `[frozen]` table starts from the spare base's final DEF and keeps `base_layers`, `pins`, `pin_order`, `outline` and `clock_tree`, with M8, M9 and the vias V7 and V8 of the mesh unchanged, and whose goals allow no cell added, removed, resized or moved and at most the change's 27 nets rerouted.

- `make eco2-src` applies eco/errcount_1_rtl.patch and eco/errcount_2_bench.patch to a copy of the grade's patched sources in build/eco2/src, whose synthesis is the reference of the change. The RTL adds two registers without a reset pin, the AXI clear and the core's sample of it, because the spare flop has none.
- The gate form was taken from the spare base's netlist before the change was laid out. It drives no net of the base anew: 19 pins of `err_count`'s own D cone move, to `rst` or the clear on every bit but bit 0, to a count enable that takes `tile_error` only below 0xFFFF on the hold term, and to bit 0's clear terms. eco/errcount_spares.txt lists the 12 spares that it takes and the net on each of their pins: a NAND2, two inverters, the AND4 and the AXI spare flop of cluster `spare_37` by the register port, and the core spare flop, the AOI22, two NAND2, an inverter, the OAI22 and a NOR2 of cluster `spare_55` by the counter. *Spares of the ERR_COUNT change* gives each one's distance and cost at SS on the base's layout.
- `make eco2-errcount` runs the ECO stage, eco/errcount.tcl, on the spare base's final database: it moves the listed pins, removes the wires of the 27 nets whose pins changed, routes those nets alone in a scratch session where every other net is held as fixed metal, and splices their routes back. The change's wiring lies on M1 to M6 and V1 to V5, so it needs those 11 masks, and M7 to M9 and the vias from V6 up are the spare base's.
- The new paths hold at least +66.2 ps of setup at SS and +7.4 ps of hold at FF on sign-off's parasitics. The core's sample of the AXI clear holds by +10.1 ps at FF, so no spare buffer was taken for hold. The block's worst paths are the spare base's.
- Own checks on the ECO layout (26): the spare check against the committed list (each listed spare wired as listed, each moved pin on its new net, each new net holding exactly its listed pins, every other spare to the base's rules, with 16 planted faults), scan shift through every chain with the two spare flops in theirs, reset to known outputs, the SRAM read paths, the SLVT share, the strict equivalence of the final netlist with the patched RTL (given the pairing of the two spare flops with the RTL's registers, eco/errcount_registers.txt), the hand-off checks, the abstract's pins against release 1.0's, the hold classes and the buffer table, and `ERR_COUNT` saturation at the ports on the RTL and the final netlist (`make eco2-check-err-count`), which fails on release 1.3's RTL as its bad case.
- The bench has no new run: the clear cases are in the `registers` run and the resets around the clear in the `resets` run. Saturation takes about 70,000 cycles of stray tiles, more than the bench's time allows on the netlists, so it is the own check above, and the sign-off's mutants that only saturation shows are not killed by the bench (*ramus-fru testbench*, "Release 1.4").
- After the change the free spares reach every cell within 21 um of each kind but for eight cells by the west edge, up to 22.22 um from a free OAI22 and two of them up to 21.68 um from a free AOI22, because the AOI22 and OAI22 of `spare_55` are taken. The spare check keeps the base's 21 um and names those cells, each with its distance, as exceptions (eco/errcount_spare_exceptions.txt), so any further loss fails.

Releases 1.0 to 1.3 are rebuilt first by `make signoff`, with the same final files as before (DEF and netlist byte for byte, GDS with the header write times zeroed). `make signoff` requires `SIGNOFF PASS` as the verdict of every release, release 1.4's included, and tb/pending lists nothing.

Release 1.4's release run (release-1.4) took 162 minutes for the five releases on 8 threads and its `--release` run 33 minutes.

## Release 1.3

Release 1.3 is the grade of release 1.2, the same RTL, locked limits, constraints, outline, pins and pin order, built again from synthesis with spare cells in its base (*ramus-fru block specification*, "Release 1.3 spare base"). It is signed off on its own at 800 and 1,600 ps by signoff/ramus_fru_1g25_spares.toml, which includes the grade's locked limits and keeps release 1.0's pins, pin order and outline in its `[frozen]` table. The first metal-only change on this base is release 1.4.

- 80 clusters stand on a staggered grid over the band under the macro row (55), the west end by the register port (7) and the six pair channels (3 each). Each holds two `INVx2`, a `BUFx2`, two `NAND2x2`, two `NOR2x2`, an `AOI22x1`, an `OAI22x1`, an `AND4x1`, an `XOR2x2` and a `BUFx4` in LVT, an RVT `SDFHx1` on `clk` and an RVT `TIELOx1` that holds every input. The ten clusters west of the first macro also hold an `SDFHx1` on `axi_aclk`. That is 1,130 cells and 150.6 um2, 1.7% of the instances and 1.3% of the standard-cell area. doc/spare_table.rst lists every cluster with its place and cells, generated by `make spares-spare-table` from the final DEF.
- The spares are created after global placement, gates and ties dont_touch, and set FIRM once placement has legalized them. The clock-tree, routing and ECO stages each stop if a spare moved, changed or went. The spare flops have D tied low and SE on `scan_en`, join the existing chains (the 15 core chains stay balanced, the AXI spares join chain 15) and hang on ungated leaves of their own clock.
- `make spares-TARGET` runs any target on the spare base, from the grade's patched sources in build/grade/src, with its settings (flow/settings_1g25_spares.tcl), the grade's constraints and the build folder build/spares. Only these settings switch the spares on, and releases 1.0 and 1.2 rebuild to the same DEF, netlist and GDS digest as before (*Release 1.3 spare base: the first builds and the correlation with sign-off*).
- `make check-spares` holds every planned spare to its cell, the gates' inputs to their cluster's tie net with no output net, the flops to D tied, SE on `scan_en`, one chain and an ungated leaf of their domain, and every cell of the design within 21 um of a spare of each kind (the grid's 17.5 um and 3.2 um of legalization drift), and the register port's cells within 21 um of an AXI spare flop. `make check-spares-bad` plants one fault for each rule. A spare wired in at that distance costs 24 to 57 ps at SS, against the grade's 19.8 ps of margin, which the specification tabulates by kind.
- The flow's extraction and sign-off's were compared by class on one spare layout: the tile inputs came out 21.0 ps better in the flow's, and every other class under 40 ps 3 to 9 ps worse. The spare base's settings give the tile input registers 25 ps more setup margin in repair, and sign-off's parasitics feed no build stage. Without the margin the spare base missed setup at SS by 0.6 ps on a tile input (run spares-1).
- The integration notes say how a later change takes the spares, in M1 to M7 signal wiring only, and that a `[frozen]` table that keeps `base_layers` judges it (*ramus-fru integration notes*, "Spare base").

Releases 1.0, 1.1 and 1.2 were rebuilt by `make signoff` in release-1.3 with the same final files as before (DEF and netlist byte for byte, GDS with the header write times zeroed). Release 1.3 is commit da74ea3, and `make signoff` still builds and signs it off with the same final files (release-1.4).

## Release 1.2

Release 1.2 is release 1.1's function, `POSITION` included, with `core_clk` at 800 ps and `axi_clk` at 1,600 ps, and is a drop-in for release 1.0 in the same channel. Its limits are signoff/ramus_fru_1g25.limits.toml, release 1.0's with the two periods and 3.98 mW for a read SRAM (*ramus-fru block specification*, "Release 1.2 grade").

- `make grade-src` copies rtl/, tb/ and design.json into build/grade/src, applies release 1.1's two patches (the grade needed no patch of its own, so there is no grade/ folder), and gives the copy's design.json the clocks of 0.800 and 1.600 ns, the grade's settings and its constraints.
- No grade patch was written. Timed at 800 ps, release 1.1's layout missed on 329 endpoints, the worst by 95.4 ps (run survey-1), its worst paths on ripple adders and a chain of weak buffers that synthesis and repair had chosen for 909 ps. Synthesis for 800 ps and the flow's repair closed every class, with SLVT on 3.2% of the instances (*Release 1.2 grade: the survey at 800 ps and the first build*).
- `make grade-TARGET` runs any target on the grade: its settings (flow/settings_1g25.tcl), constraints (constraints/ramus_fru_1g25.func.sdc and release 1.0's shift constraints), sign-off configuration (signoff/ramus_fru_1g25.toml) and build folder (build/grade). The scripts that the grade shares with release 1.0 take these from make variables whose defaults are release 1.0's.
- The floorplan copies every pin from release 1.0's final DEF, through flow/pins_release_1_0.def, which `make check-release-pins` holds equal to that DEF. The macro row, power grid and chains are built by release 1.0's scripts and come out the same, so the grade's buffer table (doc/buffer_table_1g25.rst) equals release 1.0's. The grade's worst setup path at sign-off is a tile input at +19.8 ps.
- signoff/ramus_fru_1g25.toml signs it off with the locked limits and a `[frozen]` table that keeps release 1.0's pins, pin order and outline. The grade's own checks add the SLVT share on the final DEF, the strict equivalence of the final netlist, the pin file and the abstract's pins against release 1.0's, and the grade's buffer table, each with a bad case.
- `make grade-handoff` writes the grade's views into build/grade/handoff (*ramus-fru integration notes*, "1.25 GHz grade").

Release 1.0 and the ECO of release 1.1 are rebuilt first by `make signoff`, with the same final files as before: release 1.0's DEF and netlist are equal byte for byte, and its GDS equal once the write times in its headers are zeroed (`flow/gds_digest.py`). `make signoff` now requires `SIGNOFF PASS` as the verdict of both, so that the locked pending row `*` cannot turn a miss of theirs into a pass.

Release 1.2 is commit ec30675, signed off in run release-1.2, whose grade release run took 24 minutes. `make signoff` still builds and signs off the grade with the same final files and figures (release-1.3).

## Release 1.1

Release 1.1 adds one read-only register, `POSITION` at 0x01C: bits 12:0 count the strip's `pix_sync` pulses (rows started) and bits 28:16 its input rows whose last beat has been taken at `tile_ready` (*ramus-fru interface*, "Strip position"). Both fields come from state that the design already holds, so the change adds only combinational terms and no register (*ramus-fru block specification*, "Release 1.1 change").

- The RTL and testbench changes are the patches in eco/. `make eco-src` applies them to a copy of the sources in build/eco/src, whose synthesis is the reference netlist of the change.
- `make eco-position` runs the ECO stage, eco/position.tcl, on release 1.0's final database: the added terms, synthesized as their own small netlist, go in front of the changed response flops, with a buffer beside each register they read, into sites that fill left free. No cell of release 1.0 is moved or removed, the 245 nets whose pins changed are routed again, and fill goes back.
- signoff/ramus_fru_eco1.toml signs it off with the same locked limits, a `[frozen]` table whose start is release 1.0's final DEF, and bounds on the ECO from its trial. Setup at SS is 10.1 ps lower than release 1.0's, on the same path from ingest's row count to the sequencer's state, because that register now also drives its splice buffer.
- `make eco-handoff` writes release 1.1's views from the ECO layout into build/eco/handoff, and `make eco-checks` runs the own checks on the ECO layout, with the strict equivalence of its final netlist against the patched RTL and a check that the buffer table is unchanged.

Release 1.0 (commit b521e51) is still built exactly: its RTL and bench are unchanged, the scripts that it now shares with the grade give the same final files, and `make signoff` rebuilds it first, into build/flow. The release also closes the review findings of release 1.0 (*ramus-fru design review*, F1 to F4): rows that wait for ingest in mid-strip are tested, the write-back queues are bounded over every producible map, the TT models are compared with the block, and `rst_n` reaches the parent as a maximum delay in a constraint file of each corner.

Release 1.1 is commit ecc057f, signed off in run release-1.1, and `make signoff` still builds and signs it off with unchanged figures (release-1.2).

## Status

Closed:

- specification, interface, integration notes and design review, with every review finding fixed and covered (R1 to R9, M1 to M8, S1 to S4, T1 to T6, V1 to V14, F1 to F4, E1 to E5, G1 to G7, H1 to H5, J1 to J5, K1 to K4, K4's landing-check time below, L1 to L4);
- the RTL at full size, frozen at commit 418b911 and changed since then only for review findings, a timing report and a failing test, each named in its commit; the changes of releases 1.1 and 1.4 and release 1.5's repair as patches in eco/;
- a self-checking testbench of twelve runs against a reference model, passing in both simulators and on the netlists of all six releases, with release 1.4's clear cases in its own patch and `ERR_COUNT` saturation as an own check at the ports;
- constraints for `func` and `scan` at both speeds, synthesis, the fixed floorplan, power grid, scan insertion, placement, clock trees, routing, an ECO stage, GDS and the hand-off views with their checks;
- release 1.1 as a functional ECO on release 1.0's routed layout, release 1.2 as a 1.25 GHz grade on release 1.0's outline and pins, release 1.3 as the grade with spare cells in its base, and release 1.4 as a metal-only change on that base, each with its own sign-off configuration; and release 1.5 as a compact derivative built anew on its own outline and pins, with its own sign-off configuration;
- sign-off: SIGNOFF PASS on all six configurations and every own check passing on the six layouts (release-1.5), and SIGNOFF PASS, `--release` with nothing open and all 26 own checks on release 1.5's repaired layout (release-1.5b);
- the findings of the review of release 1.5 as delivered: the two register reads, `scan_en` timed in the shift mode with the scan models' arcs, and the skew between the clock pins that each release tolerates, with a 40 ps budget from release 1.5 (*ramus-fru integration notes*, "Clocks" and "Scan");
- the findings of release 1.4's review: the spare check of release 1.4 at the base's 21 um with its eight named exceptions, scripts without header lines, the run records' tables, the equivalence targets' present names, and the masks of a metal-only change with the trial on M2 to M4 (*ramus-fru integration notes*, "Metal-only changes").

Open: Nothing is pending, and tb/pending lists nothing. Known weaknesses, each written down where it belongs:

- `test_mode` is held by case analysis in both modes of every release, and `scan_en` in releases 1.0 to 1.4, so the specification's 900 ps in the shift mode binds no path from them: they are static controls, and the integration notes give the settle time that a test program must leave them (*ramus-fru integration notes*, "Scan");
- releases 1.0 to 1.4 have no skew budget between their clock pins and tolerate as little as 10.1 ps (release 1.4) of `axi_aclk` arriving early, and 28.5 ps (release 1.2) late (*ramus-fru integration notes*, "Clocks");
- release-1.5b signed off release 1.5 alone: releases 1.0 to 1.4 were rebuilt there to the same files, and their last sign-off is release-1.5's on commit 07ba0eb;
- the skew budget costs release 1.5 340 hold buffers on the paths between the clocks (771 in all, against 429 in the first delivery), and its setup margin at SS is +17.3 ps, on ingest's `pass_map`, where the first delivery had +58.7 ps;
- setup at SS has 19.8 ps of margin in the grade, on a tile input to `u_ingest.port_beat`; the flow's own extraction puts `pass_need` to `pass_map` first instead (+13.1 ps), and the row start from ingest's row count to the sequencer's state, still a ripple of full adders, at +25.1 ps (*Release 1.2: the 1.25 GHz grade and the sign-off of three releases*);
- the spare base has 19.2 ps of setup margin at SS, on ingest's `mark_count`, and 4.5 ps of hold at FF; its flow extraction is optimistic on the tile inputs (21.0 ps on one layout, 13.0 ps on the grade's), which a fixed 25 ps margin in repair covers, so a layout whose tile wiring parts further from sign-off would show only at sign-off (*Release 1.3 spare base: the first builds and the correlation with sign-off*);
- a spare wired in at the grid's worst distance costs 24 to 57 ps at SS, more than the setup margin of the tightest classes, so a change there needs a nearer spare, the cluster's `BUFx4` or a path with slack; the spare check covers connectivity and distance, not the timing of any particular change;
- release 1.4 takes the AOI22 and OAI22 of the cluster by the counter, so the free spares of those kinds now reach eight cells by the west edge (the `axi_rdata` output buffers, the `axi_aclk` root buffer and two register-port cells) only at up to 22.22 um, past the base's 21 um, and the spare check lists them as exceptions; the change's own paths hold +7.4 ps of hold at FF at the least (the AXI clear's D), and the review had expected 2 to 3 hold buffers on the core sample, which needed none (*Release 1.4 ERR_COUNT change: the first ECO runs*);
- release 1.4's equivalence proof pairs the two spare flops with the RTL's registers by name in its copy of the netlist; the sign-off command's equivalence check pairs them on its own;
- hold at FF has 5.5 ps of margin in the grade; of its 366 hold buffers, 190 sit on the SRAM inputs and 102 behind the input ports, because the SRAM clock pins lead the flops by only 20.0 to 27.0 ps at FF;
- one mutant of ingest's fill logic survives in all six releases, since no port can show it; in releases 1.4 and 1.5 the mutants that only `ERR_COUNT` saturation shows (the limit compare held true, an inverted bit of the limit) are not killed by the bench, only by the own saturation check, which the sign-off command does not run on mutants; the `POSITION` counts have been read only up to 80, so their upper bits have only been read as 0; the late decode of a strip's last input row, which the ports do not show, never happened in a run (*ramus-fru testbench*);
- the write-back queue bound assumes rows back to back with `pix_ready` high, and stalls of the output are not part of it (*ramus-fru block specification*);
- the SRAM figures are estimates, DRC covers the windows that the sign-off command samples, LVS takes the SRAMs as their LEF pins, and the scan check shifts without capture;
- rows are 346 cycles apart, not 342, because overlapping the prologue would need two read steps a cycle (*ramus-fru block specification*, "Read schedule");
- the derivative's flow puts each port's reference register at the mean clock arrival of all its loaded corners, while sign-off takes it for each corner alone, so port budgets can differ by several ps between the two; the derivative carries 8 ps more hold margin on the tile inputs for that, from one correlation (*Release 1.5 derivative: the first layouts*), and a class that parts further would show only at sign-off;
- the derivative's static IR drop (1.81%) came out lower than release 1.1's, where the plan expected a rise to about 2.4%, and the cause was not traced;
- a metal-only change routed on M2 to M4 alone still changes the masks on which the touched base nets had wiring (release 1.4's trial: 11 masks), since the ECO stage removes those nets' wiring whole;
- the GDS stream writes the time of day into the GDS headers, so a rebuilt GDS equals an earlier one only after `flow/gds_digest.py` zeroes those times.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command on the derivative's sources (lock, design, bench, coverage and mutants) on eight threads, since they are copied from rtl/ and every patch of releases 1.1, 1.4 and 1.5, and the lock and design groups of releases 1.0 to 1.4 in two lanes of one thread each, side by side with the derivative's flow on four threads: the flow through placement, the strict equivalence check of the placed netlist, the early sign-off run on the placed layout and the floorplan, pin and scan check with its bad case. That is 14 threads of the machine's 15. It closes with a line of passed and failed steps. In a fresh clone of commit 51bc4f2 with HOME empty and the machine otherwise idle it passed all eight steps in 11 min 42 s, within the 20-minute aim, the derivative's function group being the longest part.

| command | what it does |
|---|---|
| `make sim` | the testbench runs of design.json in the simulator (`TEST=name` for one) |
| `make synth`, `make floorplan`, `make place` | synthesis and the layout stages into build/flow |
| `make equivalence` | the placed netlist against the RTL, strict |
| `make early` | sign-off of constraints and taps on the placed layout |
| `make check-floorplan` | the frozen outline, starting utilization, macros, pins and scan targets |
| `make counts` | cell counts at `LANES = 3` and 2 |
| `make cts`, `make route`, `make eco`, `make final` | clock trees, routing, the ECO on the routed database and the final set in build/flow/final |
| `make handoff`, `make handoff-check` | the hand-off views, and their checks against the routed block |
| `make buffer-table` | doc/buffer_table.rst from the final DEF |
| `make hold-classes` | hold ends and hold buffers by class on the final layout |
| `make check-slvt` | the SLVT share of the final DEF against 28% |
| `make slack-classes` | setup endpoints (or hold endpoints, `SLACK_DELAY=min SLACK_CORNER=FF`) under a margin by register family, and chosen worst paths |
| `make eco-src`, `make eco-position`, `make eco-handoff` | release 1.1: the patched copy of the sources, the ECO on release 1.0's final layout into build/eco, and its views |
| `make eco-checks`, `make equivalence-final` | the own checks on the ECO layout, and the strict equivalence of a final netlist |
| `make grade-src`, `make grade-TARGET` | release 1.2: the grade's patched copy of the sources, and any target above on the grade in build/grade |
| `make check-release-pins`, `make check-handoff-pins` | the grade's pin file against release 1.0's final DEF, and an abstract's pins against release 1.0's |
| `make spares-TARGET` | release 1.3: any target above on the spare base in build/spares, from the grade's sources |
| `make spares-check-spares`, `make spares-spare-table`, `make spares-report-spare-power` | the spare check on the final layout (`-bad` too), doc/spare_table.rst, and the spares' leakage, clock power and hold buffers |
| `make eco2-src`, `make eco2-errcount`, `make eco2-TARGET` | release 1.4: the patched copy of the grade's sources in build/eco2/src, the ECO on the spare base's final layout into build/eco2, and any target above on it (`eco2-handoff-files`, `eco2-signoff-checks`, `eco2-picture` and so on) |
| `make eco2-check-err-count`, `make eco2-report-new-paths`, `make errcount-table` | `ERR_COUNT` saturation at the ports on the RTL and a netlist (`-bad` too), every path through the change's nets at SS, TT and FF, and doc/errcount_spares.rst from the committed list and the spare base's final DEF |
| `make eco2-errcount-layers-trial` | release 1.4's nets routed again on `TRIAL_LAYERS` (M2-M4) from the same edit DEF, with the masks that changed |
| `make compact-src`, `make compact-TARGET` | release 1.5: the copy of release 1.4's patched sources at 909 ps in build/compact/src, and any target above on the derivative in build/compact (`compact-place`, `compact-signoff-checks`, `compact-picture` and so on) |
| `make compact-check-pin-order`, `make compact-spare-table`, `make compact-buffer-table` | the derivative's pin names, edges and order against release 1.0's (`-bad` too), doc/spare_table_compact.rst and doc/buffer_table_compact.rst |
| `make signoff` | every stage of the six releases from a clean checkout, the whole sign-off command on each and the project's own checks |
| `make check-scan`, `make check-reset-x`, `make check-read-paths` | scan shift through every chain, no unknown control output after reset, the SRAM read paths; each has a `-bad` target that shows it rejecting a planted fault |
| `make report-clock-skew` | how far `axi_aclk` may arrive early or late against `clk` at the pins, from the worst paths between the clocks on a final layout at SS and FF with a sign-off run's parasitics (`SKEW_SPEF_DIR`) |
| `make picture`, `make grade-picture`, `make spares-picture`, `make eco2-picture`, `make compact-picture` | runs/layout.png, runs/layout_1g25.png, runs/layout_1g25_spares.png, runs/layout_1g25_eco2.png and runs/layout_compact.png from the final layouts |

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
| eco/ | releases 1.1 and 1.4: the patches of the sources, release 1.1's splice, release 1.4's list of spares and pin moves and its spare check's exceptions, and both ECO stages (release 1.5 needed no patch of its own) |
| runs/ | run table, run records and the recorded sign-off figures |
| tests/cases/ | inputs the project writes for its own checks |
