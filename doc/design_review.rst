ramus-fru design review
=======================

The plan was reviewed against the requirements before design work, once for ordinary operation, once for limits, errors and mode changes, and once for budgets. A second reading of the plan and requirements later added cases S1 to S4. A review of the first signed-off release (README, documents, run records, constraints, flow and layout picture) added T1 to T6, and the change that T1 brought to the architecture was reviewed like the plan, from the requirements and the changed specification alone, which added V1 to V14. A review of release 1.0 added F1 to F4, and the plan of release 1.1's change (the ``POSITION`` register as an ECO) was reviewed once before work, from the requirements, the plan and the released documents and RTL, which added E1 to E5. The plan of release 1.2, a 1.25 GHz grade of release 1.1 built anew on release 1.0's outline and pins, was reviewed once in the same way, by two independent readings, which added G1 to G7. The plan of release 1.3, the grade rebuilt with spare cells in its base, was reviewed once in the same way, which added H1 to H5. The plan of release 1.4, ``ERR_COUNT`` saturating and cleared by a write as a metal-only change on that base, was reviewed once in the same way, from the requirements, the plan, the released project and a built copy of release 1.0, which added J1 to J5. The plan of release 1.5, a compact derivative with release 1.4's function at 1.1 GHz in a die 10% smaller, was reviewed once in the same way, which added K1 to K4, and a review of release 1.5 as delivered added L1 to L4. Each row gives the failing case, its severity, the fix now in *ramus-fru block specification*, and the test or run that covers it. Bench runs are named by their ``+test`` argument (see the testbench plan).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One density map for the current tile row. Ingest runs two rows ahead, so at a tile-row boundary where the fovea changes width the new row's beats are placed by the old map.
     - serious
     - Two maps, for the output's tile row and the next. Ingest picks the map of its pass's tile row, the window takes levels only from the maps.
     - ``test=r1``
   * - R2
     - A tag that disagrees with the map shifts every later beat, since beat counts depend on the level, and nothing resynchronises.
     - serious
     - The tag carries level, row, start of tile and start of pass. A disagreeing tile is dropped whole, written as zeros with the dropped flag, counted, and raises ``irq`` if enabled.
     - ``test=r2``
   * - R3
     - Clock-gated groups with synchronous reset get no edge during reset and keep random values.
     - serious
     - Every clock-gate enable includes its domain's reset.
     - ``test=resets`` from random starts in the simulator, the four-state reset simulation, gate-level runs from random starts and all ones
   * - R4
     - ``pix_ready`` low for one cycle at 3 lanes leaves a word in the output buffer that never drains, so every later row's first word is late.
     - serious
     - The 13-cycle offset is stated for rows with ``pix_ready`` high from ``pix_sync`` to the first word, and a row's reference step waits for room for the words still ahead of its first word (the prologue first waited for an empty buffer, which T1 replaced). The first word is flagged in the tag.
     - ``test=r4``
   * - R5
     - Windows and gradient neighbours at a level boundary read words that ingest never wrote, so the RTL passes while gate-level runs from random memory fail.
     - serious
     - Neighbours in another level's tile, or beyond the strip, are clamped to the pixel's own tile, in the RTL and the model alike. Row 2 is checked per column.
     - ``test=r5``, gate-level runs from random starts
   * - R6
     - The first stage table gives 14 cycles, because the first word at 3 lanes holds a pixel of the second lane batch.
     - serious
     - Fixed prologue, reference read of full-rate word 1, packer folded into the output register. The table gives 13 at 2 and 3 lanes.
     - ``test=workload``, ``test=r6``
   * - R7
     - At 4 lanes the full-rate pairs need one access a cycle and the quarter pair more, yet the nearest 50,000 cells could choose 4.
     - serious
     - ``LANES`` is 2 or 3.
     - first-synthesis cell count at both values, in runs/
   * - R8
     - Quarter rate has no fill slot in strict pixel-row order, and vertical filters need coarse rows that no slot holds.
     - serious
     - Row order within a level, quarter rows two rows early with an early pass for the first quarter row of a tile row, and a tap table using only held rows.
     - ``test=r8``
   * - R9
     - Low-rate prefetch at other offsets gives 14 or 15 cycles for rows starting in a low-rate tile.
     - serious
     - The same prologue for every row, whatever its levels.
     - ``test=r6``
   * - M1
     - At a low-rate to full-rate tile edge about 9 write-back words arrive while 3 cycles are free.
     - minor
     - A 16-word write-back buffer, since T1 one for each row parity.
     - ``test=m1``
   * - M2
     - ``rst_n`` reaches the ports two edges late, so beats can be taken after it falls.
     - minor
     - The specification states the edge: a transfer can complete at the first edge, none from the second.
     - ``test=resets``
   * - M3
     - A one-cycle core event can fall between AXI edges and be lost in an AXI-domain counter.
     - minor
     - Counters and sticky bits in the core domain, AXI strobes turned into one-cycle core pulses.
     - ``test=registers``, ``test=r2``
   * - M4
     - The first strip after reset could start on default configuration.
     - minor
     - ``tile_ready`` low until a committed set has been copied.
     - ``test=resets``, ``test=registers``
   * - M5
     - ``pixels_per_cycle`` cannot read 3.00 at 3 lanes.
     - minor
     - The expected figure is derived in the testbench plan and measured by the workload run.
     - ``test=workload``
   * - M6
     - The first quarter-pair budget counted a half-row fill and a quarter fill with no slot.
     - minor
     - Recomputed port budget.
     - ``test=r8``
   * - M7
     - A 10 um channel less halos leaves rows too short for the channel logic and hold buffers.
     - minor
     - Channels of about 18 um, a row of six pairs of about 309 um.
     - floorplan check (``make check-floorplan``) and the placement picture
   * - M8
     - The written flag cannot tell a stale word from a fresh one.
     - minor
     - Levels come from the maps. The side bits carry only the dropped flag.
     - as R5
   * - S1
     - At 3 lanes with every tile at half rate, reading coarse row y0 while writing y0+2 in one pair needs 512 accesses in 342 cycles, which costs about 7% of the rate.
     - serious
     - Each four-sample beat is one pair word across lo and hi, so the worst row of the half pair needs 256 accesses. Every refill is in the port budget.
     - ``test=r8``
   * - S2
     - One register set written once a frame cannot describe the six strips of a frame, and a set half-written at strip start mixes two strips.
     - serious
     - A per-strip set with a commit bit, copied whole at strip start. ``tile_ready`` stays low until a committed set is present.
     - ``test=registers``
   * - S3
     - The tag has no column, so one tile missing from a pass shifts every later tile without an error.
     - serious
     - Every tile sends at least one beat in every pass (empty code 3), and ingest counts tiles by the start-of-tile flag. The worst input row has 320 beats.
     - ``test=r2``
   * - S4
     - An early quarter row belongs to the next tile row but was checked against the current map.
     - serious
     - The early pass is checked against the map of the tile row it serves, the other beats of rows 14 and 15 against the current one.
     - ``test=r2``
   * - T1
     - The workload sustains 2.793 pixels a cycle at 3 lanes (signoff-2), because a row's prologue waited for all 16 credits, so rows started 363 cycles apart where 346 steps are needed.
     - serious
     - Rows back to back: each step carries its own row, the maps are handed over two cycles after a tile row's last step, the reference step needs 5 credits, and the write-back buffer has a queue for each row parity. Rows are 346 cycles apart, 2.960 pixels a cycle sustained.
     - ``test=workload`` (sustained rate at least 2.95, rows exactly 346 cycles apart), ``test=r8``, ``test=r4``, ``test=m1``, ``test=r1``
   * - T2
     - The floorplan sized the core from the netlist's area, so every RTL change moved the outline.
     - minor
     - Core and die fixed at the freeze, 331 rows by 6,620 sites. The floorplan check rejects another outline and reports starting utilization and aspect.
     - ``make check-floorplan`` and ``make check-floorplan-bad`` (a die one site wider)
   * - T3
     - The packer's word assembly and the window's neighbour selects read past their arrays, so the equivalence proof let the RTL's x take any value.
     - minor
     - Explicit selects with a defined default. The proof is strict and refuses an RTL with open values before it starts.
     - ``make equivalence`` in CI, seen to refuse the RTL of commit 418b911
   * - T4
     - The pending row on the locked cell count listed a bar that fails nothing.
     - minor
     - Row removed. The sign-off reads the count as the planned size, and the README reports the synthesized count against the estimate.
     - ``signoff run --release``
   * - T5
     - 1,737 hold buffers in 62,628 instances, nine in ten on the scan chains.
     - minor
     - Chains stitched again after the tree, leaf net by leaf net, so a shift path rarely crosses between branches. Classes of hold ends by script.
     - run hold-1 (220 buffers on the same netlist), ``make hold-classes``
   * - T6
     - The layout picture showed routing over everything.
     - minor
     - Cells coloured by unit, macros named, pins by group, no routing, from the final layout.
     - ``make picture``
   * - V1
     - The write-back latency that sizes the queues was not stated, and the bound rested on a search alone.
     - minor
     - The write reaches its pair 13 cycles after the read cycle of its completing step. The schedule model is committed with the specification, and the RTL asserts that no queue overflows.
     - ``python3 doc/writeback_model.py 13``, the RTL assertion (seen to fail at a depth of 4), ``test=m1`` with the model's worst map
   * - V2
     - "The reference step needs 4 credits" could be read as taking 4, which would leak 3 a row.
     - minor
     - It issues only when 5 are free and takes one.
     - ``test=workload`` (64 rows, each 346 cycles after the one before)
   * - V3
     - A row's ``pix_sync`` now comes before the last words of the row before, which no document said.
     - minor
     - Stated in the interface and the specification: up to 6 words with ``pix_ready`` high, up to 12 after backpressure.
     - every run (the monitor counts the untaken words at each ``pix_sync``), ``test=r4``
   * - V4
     - "No read feeds an output more than 13 cycles later" is false for the prologue's coarse reads.
     - minor
     - Restated: a word is presented 13 cycles after the read that completes it.
     - ``test=workload``, ``test=r6``, ``test=r8`` (every word against its completing read)
   * - V5
     - The stated reason against overlapping the prologue (a port conflict) was wrong.
     - minor
     - Corrected: it would need two steps a cycle and coarse windows that hold two rows.
     - review of the read schedule
   * - V6
     - The list of what travels with a step left out the batch's column, the next tile row's levels and the word-assembly restart.
     - minor
     - Completed in the specification's pipeline section.
     - ``test=r1``, ``test=r5``
   * - V7
     - The map hand-over and the next map build were not timed.
     - minor
     - Timed in the specification. The RTL asserts that only the next row's first two steps issue during the hand-over.
     - ``test=r1``, ``test=r5``, ``test=r6``, the RTL assertion
   * - V8
     - Flow control across a strip boundary, and the eye bit and threshold of rows still in flight, were not defined.
     - minor
     - A strip starts only after the last word of the one before has been taken, so strip settings never change under a row in flight.
     - ``test=r1`` (two strips back to back with other gaze and eye), strip-end check in every run
   * - V9
     - A fixed outline against 53% has no tolerance.
     - minor
     - The starting utilization is a reported figure after the freeze. The routed layout's utilization and timing are what sign-off judges.
     - ``make check-floorplan``
   * - V10
     - ``strip_pixels_per_cycle`` was ill-defined and had no expected value.
     - minor
     - Redefined from the first tile beat, reported without a bound.
     - ``test=workload``
   * - V11
     - The requirements speak of 3 pixels a cycle, which rows 346 cycles apart cannot reach.
     - note
     - The specification gives 2.960 sustained against the geometric limit of 2.994 and the reason for not overlapping the prologue.
     - ``test=workload``
   * - V12
     - The count of outstanding words at a reference step was wrong.
     - note
     - Restated as the last few words of the row before.
     - ``test=r4``
   * - V13
     - The ABOVE budget leaves out the last write-backs of the row before, and nothing orders ingest's FILL writes after a queue's last write to the same pair.
     - note
     - A queue drains within about 30 cycles of the next row's start, and ingest writes that pair about 300 cycles later.
     - ``python3 doc/writeback_model.py``, ``test=m1``
   * - V14
     - "Finished" was undefined in both flow-control rules.
     - note
     - Reads end when step B-2 issues, a pass when its last beat is written.
     - ``test=r1``, ``test=r8``
   * - F1
     - No run makes a row wait for ingest in mid-strip, though a tile cache that falls behind does that in ordinary operation.
     - moderate
     - Existing runs get idle stretches in the tile stream that make rows wait for ingest many times in mid-strip, in every level. The 346-cycle spacing check applies to rows that did not wait for input.
     - ``test=m1`` (72 rows wait for input, 21 after idles in full, 22 in half and 29 in quarter tiles, with every word checked and every clean row at 13 cycles)
   * - F2
     - The 16-word write-back queues rest on a search that found at most 8 words. An overflow would corrupt pixels silently.
     - serious
     - An exhaustive run of the queue model over every map that a configuration set can produce bounds both queues at 8 words, and the exact maximum over all patterns of a row is also 8. The write-back latency is 14 cycles in the RTL, not 13 as the specification said, and the bound holds at both.
     - ``python3 doc/writeback_bound.py 13 14``; ``test=m1``, whose strip reaches the bound's 8 words
   * - F3
     - The TT Liberty models are delivered but not compared with the block.
     - moderate
     - The model check times the TT models as it does SS and FF.
     - ``make handoff-check``
   * - F4
     - The models give ``rst_n`` a setup arc in place of its maximum delay, so a parent would time it against a clock that it does not have.
     - moderate
     - The models carry no arc on ``rst_n``. Each corner has a parent constraint with the block's bound less its own delay from the pin, and the integration notes say how to apply it.
     - ``make handoff-check`` (the ``rst_n`` bound, with a bad case)
   * - E1
     - A field counting input rows that ingest has completed trails the last beat by the write queue's wait, which no port shows, and keeps the last strip's count for about 130 cycles after the next copy, so no exact bench check can be written.
     - serious
     - Both fields count port events (``pix_sync`` pulses, input rows whose last beat was taken) and read 0 from the copy of the set. The interface gives the AXI edge at which a read first sees each event.
     - ``POSITION`` reads in every run with strips, each checked at the edge that took its address; ``test=r2`` and ``test=m1`` (source stops), ``test=r4`` (warp stop), ``test=r1`` (back-to-back strips), ``test=resets``, ``test=commit`` (a read at the copy edge)
   * - E2
     - The bench already has twelve runs, the most that sign-off takes, so a thirteenth fails the design check, and a worst map from arbitrary patterns may be one that no configuration produces.
     - moderate
     - The new checks fold into existing runs, and the queue bound runs over producible maps, with arbitrary patterns as margin.
     - the design check of both configurations; ``python3 doc/writeback_bound.py 13 14``; ``test=m1``
   * - E3
     - Sweeping the old decode gates removes start cells, which the frozen placement check fails, and the router also moves neighbouring nets, so a reroute bound guessed from the cone is exceeded.
     - serious
     - The ECO splices only the added terms in front of the response flops and removes no cell. The bounds on cells and nets come from a trial of the ECO.
     - the frozen check and goals of the ECO configuration (146 cells added, none removed or moved, 254 nets rerouted in the trial)
   * - E4
     - A register copied from the netlist stays a plain flop, which breaks full scan and the floorplan check, and stitching it changes the chain list that the scan check reads.
     - serious
     - Both fields are derived from existing flops, so the ECO adds no register and the chains, clock tree and floorplan stay release 1.0's.
     - the ECO configuration's equivalence and frozen clock-tree checks; ``check-scan`` on the ECO netlist with release 1.0's chains
   * - E5
     - A 12-bit input-row field wraps to 0 at the end of a 4,096-row strip.
     - moderate
     - Both fields are 13 bits, at 12:0 and 28:16.
     - *ramus-fru interface*; ``test=registers`` (field positions and widths)
   * - G1
     - ``tile_data[117]`` to ``u_ingest.port_beat[117]`` has +47.8 ps at 909 ps in release 1.0, from the pin's buffer past the macro row to ingest, so about -61 ps at 800 ps. The floorplan derives the tile pins from the macro row, so any change to the row moves every pin and fails the frozen pin check.
     - serious
     - The grade's floorplan copies every pin from release 1.0's final DEF (through the committed ``flow/pins_release_1_0.def``, which a check holds equal to that DEF), and the first tile registers and their wires are placed and buffered for the 363 ps budget. The floorplan check compares the grade's pins with release 1.0's, and the abstract's pins are compared with release 1.0's abstract.
     - the grade configuration's frozen check (pins, pin order, outline); ``make grade-check-floorplan``, ``check-release-pins`` and ``check-handoff-pins``, each with a bad case; the tile input paths at SS in the grade's run record
   * - G2
     - The slack survey came from release 1.0, which has no ``POSITION``. Release 1.1's read paths from ``u_ingest.retired`` (+45.6 ps) and ``u_ingest.in_rows_done`` (+59.0 ps) become about -63 and -50 ps at 800 ps, and the row-start compare lost 10.1 ps to the ``POSITION`` load.
     - serious
     - The baseline is release 1.1's final layout timed at 800 ps with its SS parasitics (survey-1), its classes counted below 0 ps with ``POSITION`` as a class of its own, and any fix kept exact at every read.
     - the locked testbench's ``POSITION`` reads on the grade's sources; the grade's setup at SS
   * - G3
     - The SLVT share is checked only on the placed DEF, while the tree, routing and ECO repair change it afterwards (3.4% to 2.1% seen), so a final layout over 28% would pass.
     - moderate
     - ``make check-slvt`` counts the SLVT share on the final DEF of every configuration, with a bad case, and the stage reports give it at each stage.
     - ``check-slvt`` and ``check-slvt-bad`` in ``make signoff`` on the final layouts of releases 1.0 and 1.1 and of the grade
   * - G4
     - Stage scripts source the settings file by a fixed path and derive the SDC and the early run's configuration from the top's name, so ``make early`` on the grade would time it at 909 ps and pass, and the floorplan check would read release 1.0's settings.
     - serious
     - The settings file, the SDC files and the sign-off configuration come from make variables whose defaults are release 1.0's, and the grade's targets set them. Release 1.0's final DEF, netlist and GDS are shown unchanged by checksum after the change.
     - the checksums in the grade's run record; ``make grade-early`` and ``make grade-check-floorplan`` reading the grade's configuration and settings
   * - G5
     - ``make buffer-table`` rewrites release 1.0's table, which release 1.1's own check compares with its layout, so a grade whose pair order differs fails release 1.1's check inside ``make signoff``.
     - moderate
     - The grade has its own table, ``doc/buffer_table_1g25.rst``, written by ``make grade-buffer-table``. Release 1.0's table stays.
     - release 1.1's ``check-buffer-table`` and the grade's, each with its bad case, in ``make signoff``
   * - G6
     - The grade's copy of design.json keeps the 0.909 and 1.818 ns clocks, which the bench runs and the power check take as the period, so power and IR drop are measured at 1.1 GHz and the power check's period item fails.
     - moderate
     - ``make grade-src`` writes the copy's clocks as 0.800 and 1.600 ns.
     - the grade's power check; the workload's period in its log
   * - G7
     - The locked pending row ``*`` also matches items of releases 1.0 and 1.1, whose runs would then end SIGNOFF OPEN with exit 0, which ``make signoff`` counted as passing.
     - moderate
     - ``make signoff`` requires ``SIGNOFF PASS`` as the last line for releases 1.0 and 1.1, and the project lists no item of theirs.
     - ``make signoff``'s verdict lines
   * - H1
     - On a 20 x 15 um grid a cell at the centre of a grid rectangle is 17.5 um (Manhattan) from every cluster, so a check at 15 um fails on a correct layout. The band, the six pair channels and the west end need about 78 clusters, not 60 to 70, and a 35 um ECO wire on an x1 spare costs about 40 ps at SS against +19.8 ps of margin.
     - serious
     - Alternate cluster rows stand half a pitch apart, clusters are counted per region (80, 1,130 cells, 1.7% of the instances and 1.3% of the standard-cell area), and the check's distance is the grid's worst case plus the legalization drift measured on the build (17.5 + 3.2 um, so 21 um). NAND2, NOR2, the inverters and the buffer are x2, every cluster has a ``BUFx4``, and the cost of a spare connection at SS is stated in the specification.
     - ``check-spares`` on the final layout (distance rules); *ramus-fru block specification*, "Release 1.3 spare base"
   * - H2
     - The spare check as first planned (each input on a tie net, each output unloaded, each flop on the ungated core tree) fails on every stitched spare flop (SI from the chain, SE on ``scan_en``, QN to the next SI) and on the ``axi_clk`` spares, so ``make signoff`` would fail on a correct base.
     - serious
     - Rules by kind: gates and ties with inputs on the cluster's tie net and outputs with no net, flops with D tied, SE on ``scan_en``, SI and QN in exactly one chain and CLK on an ungated leaf of their own domain. Distance is measured for the core functions over the design's cells, and for the AXI spare flops against the register port's cells.
     - ``check-spares`` and ``check-spares-bad`` (one planted fault for each rule) in ``make signoff``
   * - H3
     - Spares legalized as PLACED move at every later legalization (the tree stage adds about 1,200 cells and legalizes twice, routing's hold repair again), so a check that none moved fails at the tree stage. The placement, scan and tree scripts do not read the settings file, so a settings switch is invisible there.
     - serious
     - The spares are set FIRM after placement's legalization, their positions are recorded at the placement stage and compared after the tree, routing and ECO stages, and the stages that act on spares read the settings file.
     - the spare comparison that stops each later stage on a moved, changed or missing spare (``spares: all 1130 in place`` in each stage's log)
   * - H4
     - Sign-off's parasitics fed to the ECO stage do not exist on a clean ``make signoff`` and, once reused, change the stage's inputs at every run. Per-layer RC changes in the shared estimate script or the platform's RC set would alter releases 1.0 and 1.2, and release 1.2's record gives checksums only for release 1.0's files.
     - serious
     - Sign-off's parasitics never feed a build stage. A correction is derived once and committed in the spare base's own settings, applied only where those settings set it. The grade's final DEF, netlist and GDS digest were recorded before any script change and compared after it, beside release 1.0's.
     - the checksums of releases 1.0 and 1.2 in the spare base's run record and in the release run
   * - H5
     - The flow's per-class table on the grade puts ``pass_need`` to ``pass_map`` at +13.7 ps (126 endpoints under 40 ps), ``distance_x`` at +17.4, the row start at +25.1 and the tile inputs at +34.6, while release 1.2's record and README called the +13.1 ps worst path the row start. A correction fitted to two classes would push the 126 ``pass_map`` endpoints negative in the flow and spend SLVT and hold buffers on paths that sign-off passes.
     - moderate
     - Correlation is measured on every class with endpoints under 40 ps, on one layout timed once with the flow's parasitics and once with sign-off's, and the gap by class is given before and after any correction. The +13.1 ps path was identified (``pass_need[9]`` to ``pass_map[65]``) and release 1.2's record and README were corrected.
     - the correlation table in the spare base's run record
   * - J1
     - The bench already lists twelve runs, the sign-off command takes twelve at most, reaches nothing inside the design and keeps all runs to about 40 s together, each repeated on two netlists from four starts. Saturation needs 65,536 tile errors, about three times the cycles of the workload strip, and a preload from the bench reaches inside the design and cannot act on a flat netlist.
     - serious
     - No new run and no preload. The clear cases go into the existing register and strip runs and the resets around the clear into the reset run. Saturation is tested by an own simulation at the ports on the patched RTL and the final netlist, which fails on release 1.3's RTL as its bad case, because it does not fit the bench's time.
     - the bench on the patched RTL and both netlists; ``check-err-count`` and ``check-err-count-bad`` in ``make signoff``; the testbench plan
   * - J2
     - In release 1.0's layout the ``~rst`` leaf into the 16 ``err_count`` D gates also feeds ``strip_count`` and ``r_half`` (28 loads), and the ``rst`` leaf into the counter's enable the sequencer's state and ``irq_status`` (12 loads). A clear joined to either leaf zeroes other registers or resets the strip.
     - serious
     - Pin moves on ``err_count``'s own D cone only, taken from the spare base's netlist, and no net of the base driven anew: 19 pins move, to ``rst`` or the clear (16), to the gated count enable (1) and to bit 0's clear terms (2).
     - strict equivalence of the final netlist with the patched RTL (``eco2-equivalence-final``); sign-off's equiv and rtl checks; the bench's ``STRIP_COUNT`` and strip checks
   * - J3
     - If the clear wins over a tile error in its cycle, an interrupt routine that writes 0x014 reads 0 for an error that came after its own clear, while ``IRQ_STATUS.tile_error`` and ``irq`` are set for it.
     - moderate
     - A tile error in the clear's cycle counts after it, so ``ERR_COUNT`` reads 1, as ``IRQ_STATUS`` keeps a new event over a clear. The interface's table of requests that meet has the row.
     - the bench's clear case with an error in the clear's ``clk`` cycle
   * - J4
     - Spares chosen on release 1.0's placement would be 24 to 26 um from the counter, past the 21 um of the wire-cost table. The AXI-to-core sample needed two hold buffers in release 1.0, and the spare base's AXI tree leads the core tree by about 18 ps at FF. The tie is low only, so a partly used AND-type spare sticks at 0.
     - serious
     - Spares chosen per kind from the spare base's own layout, with their distances as built and their cost at SS (*Spares of the ERR_COUNT change*). Every used spare has all its inputs on signals of the change. The sample path was timed without a buffer before any was taken for hold.
     - the ECO stage's timing of the new paths at SS, TT and FF and sign-off's hold, in the run record of release 1.4
   * - J5
     - A used-spare list generated from the ECO layout exempts whatever the ECO touched, so the spare check cannot fail.
     - serious
     - The list of spares and pin moves (``eco/errcount_spares.txt``) was committed before the change was laid out, and the ECO stage and the spare check both read it. The check holds each listed spare to its listed nets, the listed pins to their new nets, the new nets to exactly their listed pins, and the free spares to the base's rules. The distance rule keeps the base's 21 um and names the cells that the change left beyond it as exceptions of their kind, each with its distance to the nearest free spare of that kind (two cells for AOI22, up to 21.68 um, and eight for OAI22, up to 22.22 um, in ``eco/errcount_spare_exceptions.txt``). Any further loss fails.
     - ``check-spares`` on the ECO layout and ``check-spares-used-bad``, with a planted fault for each rule and a further OAI22 moved away from the listed cells
   * - K1
     - At 29,600 um2 the core is at most 338.69 um wide and release 1.0's macro row is 331.0 um, so about 7.7 um of rows would be left beside it. Rows under 14 um beside a macro get no taps, so a west strip of rows, or a narrower pair channel that keeps a west end, holds no cell and fails the floorplan script's and the check's limits.
     - serious
     - The macro row runs from the west to the east edge of the core and the pair channels take the slack (19.62 um between pin edges, 15.62 um of rows). The register port and the sequencer move into the band under the row's west end. The derivative's floorplan check has its own channel window (19 to 20 um) and holds the row to within one halo of both core edges.
     - ``compact-check-floorplan`` and ``compact-check-floorplan-bad`` (a die over 29,600 um2 and the westmost SRAM moved 5 um east among the planted faults); sign-off's placement and grid checks
   * - K2
     - The plan sized the area from an early synthesis and put the starting utilization at 59%. The netlists start at 55.7% of release 1.0's core with about 170 um2 more in release 1.4, so a check held to 59% would be several points off, and the specification's 53% would stand unexplained.
     - moderate
     - The starting utilization is taken from the derivative's own first synthesis, 62.2% of the 338.69 x 84.51 um core, and the specification says that the derivative leaves the 53% of releases 1.0 to 1.4 to recover area.
     - the floorplan check's reported starting utilization against the specification's 62.2%
   * - K3
     - The spare base puts AXI spare flops only in clusters west of the first macro's halo. With the register port in the band under the row's west end, a register-port cell would be about 30 um from the nearest AXI spare flop, and a west strip of 7.7 um cannot hold the clusters. The plan also miscounted the cluster.
     - serious
     - The cluster nearest each placed register-port cell takes an AXI spare flop, wherever the port is placed, and there is no west-end region. The cluster is the base's 12 gates of nine kinds, a tie-low cell and an ``SDFHx1``.
     - ``compact-check-spares`` on the derivative's layout (every cell within 21 um of each kind, every register-port cell within 21 um of an AXI spare flop) and ``compact-check-spares-bad``
   * - K4
     - The derivative runs release 1.4's RTL and bench, whose function group took 21 minutes of the landing check on three threads. With the derivative at lock and design only, either the landing check stays over 20 minutes or no group runs the bench, coverage or mutants, and a broken bench patch lands unseen.
     - moderate
     - The derivative's own function group (lock, design, bench, coverage and mutants) replaces release 1.4's, on eight threads, while releases 1.0 to 1.4 run lock and design only. The derivative's sources are copied from ``rtl/`` and every patch, so its bench runs all of them.
     - the landing check's time in the README
   * - L1
     - With one set committed and the core idle, a write of 1 to ``CTRL`` accepted at AXI edge A makes the core copy the set at the ``clk`` edge A+1, where ``STATUS.active`` rises, while ``cfg_pending`` falls only at A+2, when it samples the sequencer's ``set_taken``. A ``STATUS`` read taken at A+2 returns 0x3 and a ``COMMIT`` read 1, a set shown both running and waiting. The same happens at every copy that falls between AXI edges, in every release.
     - moderate
     - From release 1.5 both reads mask ``cfg_pending`` with ``set_taken`` of the same generation, so the set shows as taken from the copy edge and a commit in the copy's cycle still leaves the newer set pending (*ramus-fru block specification*, "Release 1.5 derivative"). The interface gives what releases 1.0 to 1.4 show.
     - the ``commit`` run of release 1.5's bench patch, which fails on release 1.4's RTL in both simulators, and its trials that commit a newer set around the copy after a core reset
   * - L2
     - ``rst_n`` falls in the cycle before the edge E at which the next row's ``pix_sync`` register rises. The port's ``pix_sync`` is masked by the distributed reset from E, but the sequencer sees the reset only at E+1, so a ``POSITION`` read taken at E+1 returns ``out_rows`` one above the pulses that the port showed.
     - minor
     - From release 1.5 both ``POSITION`` fields read 0 from the edge at which the distributed reset rises.
     - the ``resets`` run of release 1.5's bench patch, which fails on release 1.4's RTL with ``out_rows`` 5
   * - L3
     - The shift constraints hold ``scan_en`` and ``test_mode`` at 1 by case analysis, so neither starts a timed path. The 900 ps that they are given binds nothing, the ``scan_en`` tree into every SE pin is checked for neither setup nor hold, the scan models have no arc on either pin, and the integration notes called both timed.
     - serious
     - From release 1.5 the shift constraints hold only ``test_mode``, so ``scan_en`` is timed in both its values at 900 ps against both shift clocks and its hold repaired, and the scan models carry its arcs, ``scan_en`` to ``scan_out`` through the scan output gates included. ``test_mode`` stays a static control, and in releases 1.0 to 1.4 ``scan_en`` too, with the settle time that the integration notes give. The model check compares combinational arcs.
     - sign-off's slack, port and constrained checks on release 1.5's layout in the shift mode, and ``compact-check-handoff-model`` over the shift models at SS, TT and FF
   * - L4
     - Every path between ``core_clk`` and ``axi_clk`` lies inside the block and the models give the two clock pins no arc between them, so chip-level timing cannot see them, and no document gave the skew between the pins that the block tolerates. Release 1.4's final layout holds only 10.1 ps of ``axi_aclk`` arriving early at FF.
     - serious
     - The integration notes give the skew that each release's final layout tolerates, early and late, from ``make report-clock-skew`` on sign-off's parasitics at SS and FF. From release 1.5 the functional constraints give the paths between the clocks 40 ps more setup and hold uncertainty, so the layout is built and signed off to tolerate 40 ps either way.
     - sign-off's slack check on release 1.5's layout with the budget in its constraints, and ``make report-clock-skew`` on every release's final layout (runs skew-16 and compact-3)
