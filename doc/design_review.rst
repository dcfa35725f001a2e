ramus-fru design review
=======================

The plan was reviewed against the requirements before design work, once for ordinary operation, once for limits, errors and mode changes, and once for budgets. A second reading of the plan and requirements later added cases S1 to S4. Each row gives the failing case, its severity, the fix now in *ramus-fru block specification*, and the test or run that covers it. Bench runs are named by their ``+test`` argument (see the testbench plan).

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
     - A row's prologue starts only with the output buffer empty, and the 13-cycle offset is stated for rows with ``pix_ready`` high. The first word is flagged in the tag.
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
     - A 16-word write-back buffer.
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
