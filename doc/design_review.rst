Design review
=============

The plan was reviewed before design work against the requirements alone.
The review worked concrete cases through it and reported the faults that
it could show. A second reading of the plan
added cases R1 to R6. The table keeps each failing case, its severity, the
fix now in the specification, and the test or run that covers it. A
"covered by" entry names a testbench run (``test=NAME``), a model, or a
flow report, and says so where the coverage is partial.

======  ========  ====================================================  ====================================================  ============================================
id      severity  failing case                                          fix                                                   covered by
======  ========  ====================================================  ====================================================  ============================================
DR1     serious   At power-up the configuration reset cleared the       Every regional enable resets to open and is held      ``test=powerup``; gate-level runs of every
                  enable, so the wt, ss and ro gates closed before      open while the core reset is asserted inside the      bench run from random and all-ones states
                  their flops saw an edge; their synchronous resets     block.                                                (synthesized netlist)
                  never acted and ``m_axi_arvalid`` could rise.
DR2     serious   The configuration reset held the divider, so          The divider is held by the core reset alone. The      ``test=resets``
                  ``clk_cfg`` stopped while the registers needed edges  configuration reset lasts at least two ``clk_cfg``
                  for their synchronous reset.                          edges. AXI4-Lite ready outputs are masked during
                                                                        either reset.
DR3     serious   A disable while ``m_axi_arvalid`` was high and        A region closes only when idle. A stop completes the  ``test=disable``; message model
                  ``m_axi_arready`` low closed ss with the request      AR handshake and drains every outstanding read
                  held, and the NoC took it once per cycle.             first.
DR4     serious   A pixel reset mid-frame restarted the readout but     A pixel reset stops the whole plane as a disable      ``test=resets``; pipeline model
                  not the ring, so old tiles were sent or the readout   does and restarts walk, scoreboard and readout
                  deadlocked.                                           together at the next frame.
DR5     serious   A core reset alone cleared the FIFO's write pointer   A reset of either FIFO side flushes both, through     ``test=resets``
                  but not its read pointer, and 34 stale entries were   synchronizers, and ``pix_valid`` stays low until
                  sent.                                                 both sides are out of reset.
DR6     serious   The readout region stayed open through the whole      The readout region also closes while ``pix_vblank``   ``test=backpressure``, at the pins only; the
                  blanking interval.                                    is high and the egress FIFO is full.                  gate itself is not observed
DR7     serious   ARQOS counted every landed pixel, so it stayed        Buffered pixels are counted in output order up to     ``test=qos``
                  normal until underrun, and went urgent on every       the first tile that has not landed, plus the FIFO,
                  plane at frame start.                                 plus a blanking credit while ``pix_vblank`` is high.
DR8     serious   The five-cycle R-to-readout budget left out the       The distribution registers are the banks' write       ``test=latency``: beat-to-pair time at
                  banks' own registers, and a per-slot landed flag      inputs, and the per-slot beat count is the landed     the pins on every slot; pipeline model
                  made beat 0 wait for beat 3.                          state, per beat.
DR9     serious   Enable registers clocked from the trunk taps made     No ``clk_core`` sink is clocked from a tap. The       trunk report after the tree (run 13):
                  the domain's skew exceed 80 ps.                       divider's clock pin is a clock-generation point.      ``clk_core`` skew 42.4 ps SS, 40.6 ps FF
DR10    minor     The first outline gave 51.7% utilization, not 54%.    The die is (macro area + cell area) / 0.54 at 1.6:1,  floorplan target check in CI
                                                                        from the synthesized area.
R1      serious   At 90 degrees on a 4096-pixel-wide surface the        The set index is the page's position along the        ``test=issue``
                  walk's pages fell into one cache set, so              output line, so one band's pages never share a set.
                  translations were evicted before use.
R2      serious   Pixels left in the egress FIFO by an underrun or a    Every frame start stops any unfinished frame, and     ``test=underrun``
                  stop were sent at the start of the next frame and     entries carry a frame parity, so the pixel side
                  shifted every later frame.                            discards those of earlier frames.
R3      serious   Cached translations survived a change of page table,  Every frame start invalidates the whole cache after   ``test=commit``
                  so a new frame read released memory.                  the drain. Software keeps the table unchanged while
                                                                        a frame uses it.
R4      serious   An asynchronous core reset cut a ``clk_cfg`` pulse    Both edges of every reset are synchronized in their   ``test=resets``, ``test=powerup``;
                  short, and an asynchronous configuration reset was    domain, and the divider stops ``clk_cfg`` low after   ``make fourstate`` on the netlist
                  sampled unsynchronized by core logic.                 a full high phase.
R5      serious   The copy at ``pix_vblank`` could take a half-written  A commit bit, written last, requests the copy. The    ``test=commit``
                  40-bit base or a mix of old and new settings.         copy happens only when it is set, and clears it.
R6      serious   An invalid page-table entry had no defined outcome,   The slot is allocated without a read and marked       ``test=errors``
                  and the readout could wait forever for its tile.      landed with a fault flag. The tile is sent as
                                                                        transparent black and ``irq`` reports it. A page-
                                                                        table read error is treated alike.
======  ========  ====================================================  ====================================================  ============================================

Checked and found consistent in the plan: band sizes and lead at every
rotation and format, the issue rate against the R channel, bank read
bandwidth against two pixels per pixel clock, the data widths, the port
budgets, the one-cycle issue decision, the pin counts, the macro rows
within the outline, and the gated-flop share. The insertion-delay estimate
of 280 to 325 ps for ``clk_core`` holds only with low-threshold clock
cells, so SLVT clock cells are allowed.
