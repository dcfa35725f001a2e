ramus-fru interface
===================

This document gives what is seen at the ports and registers of ``ramus_fru``. The function behind them (stream order, reconstruction, pipeline) is in *ramus-fru block specification*. All transfers are on the rising edge of their clock. Release 1.5, the compact derivative, has release 1.4's ports, registers and cycle behaviour at 1.1 GHz, so everything said here of release 1.4 holds for it, except two reads that release 1.5 repairs: ``pending`` at the copy (`Strip sequence`_) and ``POSITION`` during a core reset (`Strip position`_). Its pins keep release 1.0's names, edges and order at positions of its own (*ramus-fru integration notes*, "Release 1.5").

Ports
-----

=====================  ======  =====  ============  ==========================================================
port                   dir     bits   clock         meaning
=====================  ======  =====  ============  ==========================================================
``clk``                in      1                    core clock, 1.1 GHz (1.25 GHz in the grade of release 1.2)
``rst_n``              in      1      async         core reset, low active
``axi_aclk``           in      1                    AXI clock, 550 MHz (625 MHz in the grade), rising with every other ``clk`` edge
``axi_aresetn``        in      1      axi_aclk      AXI reset, low active
``tile_valid``         in      1      clk           a tile beat is offered
``tile_ready``         out     1      clk           the beat is taken when both are high
``tile_data``          in      128    clk           samples in 119:0, tag in 127:120
``pix_valid``          out     1      clk           an output word is offered
``pix_ready``          in      1      clk           the word is taken when both are high
``pix_data``           out     128    clk           four pixels in 119:0, tag in 127:120
``pix_sync``           out     1      clk           one cycle, in the reference read cycle of every row
``axi_aw*``            in/out         axi_aclk      ``awvalid``, ``awready``, ``awaddr[11:0]``
``axi_w*``             in/out         axi_aclk      ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``axi_b*``             in/out         axi_aclk      ``bvalid``, ``bready``, ``bresp[1:0]``
``axi_ar*``            in/out         axi_aclk      ``arvalid``, ``arready``, ``araddr[11:0]``
``axi_r*``             in/out         axi_aclk      ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``irq``                out     1      axi_aclk      high while an enabled status bit is set
``scan_en``            in      1                    scan shift enable, low in functional mode
``test_mode``          in      1                    scan test mode, low in functional mode
``scan_in``            in      16                   scan chain inputs
``scan_out``           out     16                   scan chain outputs
=====================  ======  =====  ============  ==========================================================

Tile input
----------

``tile_valid`` and ``tile_ready`` follow the usual valid/ready rules: the source holds ``tile_data`` while ``tile_valid`` is high and ``tile_ready`` low, and ``tile_ready`` may depend on nothing that the source drives in the same cycle. Beat format, stream order, the tag and the outcome of a beat that disagrees with the density map are given in *ramus-fru block specification*, sections "Tile input stream" and "Tile checks and dropped tiles".

``tile_ready`` is low:

- during the core reset, and from reset until a committed configuration set has been copied at strip start;
- for 129 ``clk`` cycles after the copy, while the maps of tile rows 0 and 1 are built, so the first beat can be taken at the 130th edge after it;
- while the slot of the input row being written is still read by the output (ingest two rows ahead);
- while ingest's write buffer is full because reads of the same pair take priority;
- between the last beat of a strip and the start of the next strip.

A beat offered while ``tile_ready`` is low waits. No beat is ever lost or reordered.

At ``rst_n`` the tile source must drop the beat that it offers and start again with the first beat of a strip, because a beat held through the reset would be taken as the first beat of the next strip. A strip whose committed set ``axi_aresetn`` clears before the copy does not start until software has set ``CTRL.enable`` again and committed a set, and its beats wait at ``tile_ready`` until then.

Pixel output
------------

``pix_valid``, ``pix_ready`` and ``pix_data`` follow the same valid/ready rules; ``pix_data`` holds while ``pix_valid`` is high and ``pix_ready`` low. ``pix_sync`` is a one-cycle pulse that does not wait for ``pix_ready``. Every row's first word carries tag bit 0 and is presented exactly 13 cycles after its ``pix_sync`` when ``pix_ready`` has been high from the ``pix_sync`` cycle on. A row whose ``pix_ready`` drops in that window presents its first word later. Rows follow each other without a gap, so a row's ``pix_sync`` comes while the last words of the row before are still to be presented: with ``pix_ready`` high, up to 6 of them, and after backpressure up to 12. The row's reference read waits until no more than 11 are in flight or in the output buffer, so the offset is met again on the next row whose ``pix_ready`` stays high from its ``pix_sync`` to its first word. Word format and tag bits are in *ramus-fru block specification*, section "Output pixels, tags and flags".

AXI4-Lite register port
-----------------------

A 32-bit AXI4-Lite slave with 12-bit byte addresses. Only bits 11:2 of an address are decoded. Write address and write data are accepted together: ``axi_awready`` and ``axi_wready`` rise in the same cycle, one AXI cycle after both ``axi_awvalid`` and ``axi_wvalid`` were seen high, and only when no write response is waiting. ``axi_arready`` is high whenever no read response is waiting. Every AXI output is driven from a flop. One write and one read can be outstanding. Byte strobes select the bytes written. An address that holds no register reads as zero and returns SLVERR (``resp`` = 2), and a write to it changes nothing and returns SLVERR. Every other access returns OKAY.

A read and a write in the same cycle are independent; a read of the register being written in that cycle returns the old value.

Registers
~~~~~~~~~

=======  =================  =====  ==============================================================
offset   name               type   fields
=======  =================  =====  ==============================================================
0x000    ``ID``             RO     31:8 = 0x524655 ("RFU"), 7:0 = ``LANES``
0x004    ``CTRL``           RW     0 ``enable``: strips may start
0x008    ``STATUS``         RO     0 ``active`` (a strip is in flight), 1 ``pending`` (a committed
                                   set waits), 2 ``ingest_done`` (every pass of the strip in flight
                                   has arrived). ``ingest_done`` falls one ``clk`` edge after
                                   ``active`` and is 0 from then until every pass of the next strip
                                   has arrived
0x00C    ``IRQ_STATUS``     W1C    0 ``tile_error``, 1 ``strip_done``; sticky, in the core domain
0x010    ``IRQ_ENABLE``     RW     0 ``tile_error``, 1 ``strip_done``
0x014    ``ERR_COUNT``      RO     15:0 tiles dropped or with discarded beats, wraps; from release
                            (WC)   1.4 it holds at 0xFFFF and any write clears it, see
                                   `Error count`_
0x018    ``STRIP_COUNT``    RO     15:0 strips completed, wraps
0x01C    ``POSITION``       RO     12:0 ``out_rows`` (``pix_sync`` pulses of the strip so far, that is rows
                                   started), 28:16 ``in_rows`` (input rows of the strip whose last beat
                                   has been taken at ``tile_ready``); from release 1.1, see
                                   `Strip position`_
0x020    ``GAZE``           RW     7:0 ``gaze_x``, 15:8 ``gaze_y`` (panel tile coordinates)
0x024    ``RADII``          RW     7:0 ``r_full``, 15:8 ``r_half`` (tiles, Chebyshev distance)
0x028    ``STRIP``          RW     7:0 ``offset`` (panel tile column of the strip's column 0),
                                   15:8 ``tile_rows_m1`` (tile rows in the strip minus one), 16 ``eye``
0x02C    ``FLAT``           RW     11:0 ``flat_threshold``
0x030    ``COMMIT``         RW1    0 ``pending``: writing 1 copies ``GAZE`` to ``FLAT`` into the committed
                                   set for the next strip; reads 1 until the core takes that set
=======  =================  =====  ==============================================================

Every RW register resets to zero with ``axi_aresetn``. ``IRQ_STATUS``, ``ERR_COUNT``, ``STRIP_COUNT``, ``POSITION`` and the ``STATUS`` bits ``active`` and ``ingest_done`` reset with ``rst_n``. ``irq`` is registered on ``axi_aclk`` and is ``|(IRQ_STATUS & IRQ_ENABLE)`` one AXI cycle later. Unused bits read as zero.

Error count
~~~~~~~~~~~

From release 1.4, ``ERR_COUNT`` counts up to 0xFFFF and holds there, so that software can tell
many errors from few, and any write to 0x014 clears it, whatever its data and strobes, so that
software can start a new count. The write returns OKAY, as it does in every release. The clear
reaches the core like the ``IRQ_STATUS`` clear: the AXI write raises it for one ``axi_aclk`` cycle,
and only its first ``clk`` cycle acts. A tile error in that cycle counts after the clear, so
``ERR_COUNT`` then reads 1. ``IRQ_STATUS.tile_error`` is set by every error, at 0xFFFF too.
``rst_n`` clears the count, and ``axi_aresetn`` alone leaves it. ``STRIP_COUNT`` keeps wrapping,
because software takes differences of it.

====================  ==========================================  ==================================
release               at 0xFFFF and one more error                write to 0x014
====================  ==========================================  ==================================
1.0 to 1.3            wraps to 0                                  OKAY, no effect
1.4                   stays at 0xFFFF                             OKAY, clears the count
====================  ==========================================  ==================================

Strip sequence
~~~~~~~~~~~~~~

1. Software writes ``GAZE``, ``RADII``, ``STRIP`` and ``FLAT``, then writes 1 to ``COMMIT``.
2. When ``CTRL.enable`` is 1, ``COMMIT.pending`` is 1 and no strip is in flight, the core copies the committed set at once, ``COMMIT.pending`` falls, ``STATUS.active`` rises, and ``tile_ready`` may rise.
3. While the strip runs, software may write the next strip's registers and commit them. Writes after a commit change only the registers, never the committed set, so a set that is half written when a strip starts is never used.
4. When the strip's last word has been taken at ``pix_ready``, ``STATUS.active`` falls, ``STRIP_COUNT`` counts and ``IRQ_STATUS.strip_done`` is set.

From release 1.5 ``STATUS.pending`` and ``COMMIT.pending`` read 0 from the ``clk`` edge of the copy, the edge at which ``STATUS.active`` rises, unless a newer set was committed. In releases 1.0 to 1.4 they fall only at the first ``axi_aclk`` edge after the copy. When the copy falls between two ``axi_aclk`` edges, a read whose address is taken at the next one then sees the strip active and its own set still pending.

===========  ====================================================================
release      read taken at the first ``axi_aclk`` edge after a copy between edges
===========  ====================================================================
1.0 to 1.4   ``STATUS`` = 0x3 (``active`` and ``pending``), ``COMMIT`` = 1
1.5          ``STATUS`` = 0x1, ``COMMIT`` = 0
===========  ====================================================================

Event timing
~~~~~~~~~~~~

Each event that a register read or ``irq`` shows acts at a ``clk`` edge. A read sees the event if its address is taken at a later edge, and ``irq`` follows a change of ``IRQ_STATUS`` from the first ``axi_aclk`` edge after it.

============  ================================================  ========================================================================
event         seen as                                           acts at
============  ================================================  ========================================================================
copy          ``STATUS.active`` rises, and from release 1.5     the first ``clk`` edge after the AXI edge that accepts the ``COMMIT`` or
              ``pending`` reads 0                               ``CTRL`` write completing the condition of step 2, the second edge after
                                                                the edge that takes the last word of the strip before, or the fourth
                                                                edge after ``rst_n`` rises. A ``CTRL.enable`` clear accepted before that
                                                                edge stops the copy, and one accepted at it or later does not.
strip end     ``STATUS.active`` falls, ``STRIP_COUNT`` counts,  the first edge after the edge that takes the strip's last word
              ``IRQ_STATUS.strip_done`` is set
status clear  ``IRQ_STATUS`` bits or, from release 1.4,         the first ``clk`` edge after the AXI edge that accepts the write
              ``ERR_COUNT`` cleared
tile error    ``ERR_COUNT`` counts, ``IRQ_STATUS.tile_error``   D+2 for a tile with discarded beats or beyond the 64th, with D the edge
              is set                                            before ingest decodes its first such beat, and D+3 for a dropped tile,
                                                                with D the edge before ingest decodes the beat that ends it. A further
                                                                tile that a start-of-pass beat drops counts as many edges after the tile
                                                                before it as that tile has zero words (one for an empty tile), and the
                                                                zero fill waits while ingest's write buffer is full.
responses     ``axi_bvalid`` or ``axi_rvalid`` rises            the AXI edge that accepts the write, or the read address
============  ================================================  ========================================================================

Ingest decodes a beat in the cycle after the edge that takes it, so D is normally that edge. A beat that waits in ingest, behind a zero fill, for room in ingest's write buffer or for its pass to start, is decoded later. A start-of-pass beat that ends a pass short is one of these, so an error in the first tile of its own pass counts only once that pass may start.

Strip position
~~~~~~~~~~~~~~

``POSITION`` tells software where a strip that has stopped stands. Output row y starts only when input rows up to y+1 have arrived (the whole strip for the last row), so a strip that stops with ``in_rows`` below ``out_rows`` + 2 and below the strip's height waits for the tile source, and one that stops with more input rows waits for the warp to take words. Release 1.0 has no ``POSITION`` and answers 0x01C with SLVERR. Both fields are 13 bits, so a strip of 4,096 rows reads 4,096 at its end.

Both fields count events at the ports from the copy of a committed set, that is from the ``clk`` edge at which ``STATUS.active`` rises. From that edge they read 0 until their first event, and after the strip ends they keep their values until the next copy. ``rst_n`` clears them, and ``axi_aresetn`` leaves them unchanged. From release 1.5 a read whose address is taken while the core is in reset, from the second ``clk`` edge after ``rst_n`` falls (the edge from which the ports transfer nothing), returns 0 in both fields. In releases 1.1 to 1.4 a read taken at the second or third edge can still count, in ``out_rows``, a row whose ``pix_sync`` pulse the reset kept from the port. A write to 0x01C changes nothing and returns OKAY, like a write to the other read-only registers.

Input row y is the main pass of row y. For y = 16t+14 with a tile row t+1 in the strip, it also takes the early pass that follows that main pass, so its last beat is the last beat of the early pass. The early pass of tile row 0 comes before the main pass of row 0 and counts with row 0.

A read returns the counts as they stand at the ``axi_aclk`` edge that takes its address (``axi_arvalid`` and ``axi_arready`` both high), and every ``axi_aclk`` edge is also a ``clk`` edge:

- ``out_rows`` includes every ``pix_sync`` pulse sampled high at a ``clk`` edge up to and including that edge.
- ``in_rows`` includes a row once ingest has decoded its last beat. A beat taken at ``clk`` edge T is decoded in the cycle after T, so the row is seen by a read whose address is taken at edge T+2 or later. While ingest's write buffer is full the decode waits, and ``tile_ready`` is low until it is done: the row is then seen from the edge after the first edge after T at which ``tile_ready`` is sampled high. Only for the strip's last row does ``tile_ready`` stay low after its last beat, so a late decode of that row is not seen at the ports.
- A pass ends with a zero fill (see *ramus-fru block specification*, "Tile checks and dropped tiles") when a start-of-pass beat ends it short or when its last tile is dropped, and it counts when the fill has written its last zero word. The fill starts after the decode of the beat that ends the pass and takes one cycle for each zero word or empty tile, and longer while ingest's write buffer is full, so a read in those cycles may return either count.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================================  ======================================================================
case                                               outcome
=================================================  ======================================================================
tile beat against a full ingest buffer             ``tile_ready`` is low; the beat waits
ingest write and output read on one pair           the read goes first; the write waits in ingest's buffer
write-back and output read on the CENTER pair      the read goes first; the write-back waits in its row parity's 16-word queue
write-back and ingest on one pair                  never happens: they write different slots
AXI write to the set registers during a strip      the strip keeps its copy; the write is for the next strip
``COMMIT`` written while ``pending`` is 1          the later commit replaces the committed set
set registers written after ``COMMIT``             the committed set is unchanged until the next ``COMMIT``
``COMMIT`` written in the cycle of the copy        the core takes the older set; ``pending`` stays 1 for the new one
``IRQ_STATUS`` clear and a new event together      the new event wins: the bit stays set
``ERR_COUNT`` clear and a tile error together       from release 1.4 the error counts after the clear: ``ERR_COUNT`` reads 1
``CTRL.enable`` cleared during a strip             the strip runs to its end; no new strip starts
``pix_ready`` low at a row start                   the reference read waits for room for 11 words
``rst_n`` during a strip                           the strip is abandoned; ``tile_ready`` and ``pix_valid`` low from the
                                                   second ``clk`` edge. ``rst_n`` leaves ``COMMIT.pending`` as it is. A
                                                   set not yet copied starts once the core leaves reset with
                                                   ``CTRL.enable`` 1, and the set of the abandoned strip does not run
                                                   again. A copy at the first ``clk`` edge after ``rst_n`` falls may be
                                                   undone, and ``COMMIT.pending`` read from the third edge until the core
                                                   leaves reset shows which (*ramus-fru integration notes*, "Resets")
``axi_aresetn`` during a strip                     the strip runs on; channels, register file and ``pending`` reset
``axi_aresetn`` during an AXI transfer             the transfer is abandoned with no response; the first access after
                                                   the reset ends is served normally
``POSITION`` read in the cycle of a row event      the edge that takes the read address decides, as in `Strip position`_
``POSITION`` read in the cycle of the copy         a read whose address is taken at the copy edge returns the last strip's
                                                   counts, and any later read returns 0 until the first event
=================================================  ======================================================================
