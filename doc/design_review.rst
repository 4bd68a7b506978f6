Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it, and a second reading of the plan added
cases R1 to R6. Each row gives a failing case, its severity, the fix now
in the specification and what covers it. Coverage is a testbench test
(``test=NAME``), a sign-off check, a model or a numbered run, and a row
says so where the coverage is partial or missing.

======  ========  ====================================================  ====================================================  ================================================
id      severity  failing case                                          fix                                                   covered by
======  ========  ====================================================  ====================================================  ================================================
DR1     serious   At power-up the configuration reset cleared the       Every regional enable resets to open and is held      ``test=powerup``. Sign-off's gatesim check runs
                  enable, so the wt, ss and ro gates closed before      open while the core reset is asserted inside the      every test on the synthesized and the final
                  their flops saw an edge. Their synchronous resets     block.                                                netlist from seeds 1 to 3 and from all ones (run
                  never acted, and ``m_axi_arvalid`` could rise.                                                              35, 24 of 24).
DR2     serious   The configuration reset held the divider, so          The divider is held by the core reset alone. The      ``test=resets`` (the core and the
                  ``clk_cfg`` stopped while the registers needed edges  configuration reset lasts at least two ``clk_cfg``    configuration reset alone, each with a write
                  for their synchronous reset.                          edges. AXI4-Lite ready outputs are masked during      across its release), ``test=powerup`` (all three
                                                                        either reset.                                         resets at once).
DR3     serious   A disable while ``m_axi_arvalid`` was high and        A region closes only when idle. A stop completes the  ``test=disable`` (a disable while a request is
                  ``m_axi_arready`` low closed ss with the request      AR handshake and drains every outstanding read        stalled), message model.
                  held, and the NoC took it once per cycle.             first.
DR4     serious   A pixel reset mid-frame restarted the readout but     A pixel reset stops the whole plane as a disable      ``test=resets`` (a pixel reset mid-frame, then a
                  not the ring, so old tiles were sent or the readout   does and restarts walk, scoreboard and readout        whole frame), message model. The pipeline model
                  deadlocked.                                           together at the next frame.                           has no frame control or reset.
DR5     serious   A core reset alone cleared the FIFO's write pointer   A reset of either FIFO side flushes both, through     ``test=resets`` (a core reset mid-frame),
                  but not its read pointer, and 34 stale entries were   synchronizers, and ``pix_valid`` stays low until      ``test=powerup``.
                  sent.                                                 both sides are out of reset.
DR6     serious   The readout region stayed open through the whole      The readout region also closes while ``pix_vblank``   Partial. ``test=backpressure`` checks the pins
                  blanking interval.                                    is high and the egress FIFO is full.                  through a blanking interval with the egress
                                                                                                                              stalled. No test observes the gate closing,
                                                                                                                              since a bench may not reach inside the design.
DR7     serious   ARQOS counted every landed pixel, so it stayed        Buffered pixels are counted in output order up to     ``test=qos``, with the exact bound limited to
                  normal until underrun, and went urgent on every       the first tile that has not landed, plus the FIFO,    states with no tile landed whole.
                  plane at frame start.                                 plus a blanking credit from the rise to eight
                                                                        cycles after the fall.
DR8     serious   The five-cycle R-to-readout budget left out the       The distribution registers are the banks' write       ``test=latency`` (beat-to-pair time at the pins
                  banks' own registers, and a per-slot landed flag      inputs, and the per-slot beat count is the landed     on every slot), pipeline model.
                  made beat 0 wait for beat 3.                          state, per beat.
DR9     serious   Enable registers clocked from the trunk taps made     No ``clk_core`` sink is clocked from a tap. The       Run 35's trunk report on the final database,
                  the domain's skew exceed 80 ps.                       divider's clock pin is a clock-generation point.      ``clk_core`` skew 71.5 ps at SS and 49.5 ps at
                                                                                                                              FF. Sign-off's clocks check (run 35).
DR10    minor     The first outline gave 51.7% utilization, not 54%.    The die is (macro area + cell area) / 0.54 at 1.6:1,  ``make check-floorplan`` in CI, which holds the
                                                                        from the synthesized area.                            utilization to 0.54 within 0.01, and on run 35's
                                                                                                                              placed database.
R1      serious   At 90 degrees on a 4096-pixel-wide surface the        The set index is the page's position along the        ``test=issue`` (a 4096-pixel surface at 90
                  walk's pages fell into one cache set, so              output line, so one band's pages never share a set.   degrees, every page-table entry read once per
                  translations were evicted before use.                                                                       frame).
R2      serious   Pixels left in the egress FIFO by an underrun or a    Every frame start stops any unfinished frame, and     ``test=underrun``, also with a pair held at the
                  stop were sent at the start of the next frame and     entries carry a frame count that only the pixel side  port, and with rises 7, 28 and 91 pixel cycles
                  shifted every later frame.                            steps, so it discards those of earlier frames.        apart.
R3      serious   Cached translations survived a change of page table,  Every frame start invalidates the whole cache after   ``test=commit`` (new entries at the same base
                  so a new frame read released memory.                  the drain. Software keeps the table unchanged while   between frames).
                                                                        a frame uses it.
R4      serious   An asynchronous core reset cut a ``clk_cfg`` pulse    Both edges of every reset are synchronized in their   ``test=resets``, ``test=powerup``. ``make
                  short, and an asynchronous configuration reset was    domain, and the divider stops ``clk_cfg`` low after   fourstate`` on the synthesized netlist in CI.
                  sampled unsynchronized by core logic.                 a full high phase.
R5      serious   The copy at ``pix_vblank`` could take a half-written  A commit bit, written last, requests the copy. The    ``test=commit`` (shadow writes without commit
                  40-bit base or a mix of old and new settings.         copy happens only when it is set, and clears it.      before and across the rise).
R6      serious   An invalid page-table entry had no defined outcome,   The slot is allocated without a read and marked       ``test=errors``.
                  and the readout could wait forever for its tile.      landed with a fault flag. The tile is sent as
                                                                        transparent black and ``irq`` reports it. A
                                                                        page-table read error is treated alike.
======  ========  ====================================================  ====================================================  ================================================

Checked and found consistent in the plan: band sizes and lead at every
rotation and format, the issue rate against the R channel, bank read
bandwidth against two pixels per pixel clock, the data widths, the port
budgets, the one-cycle issue decision, the pin counts, the macro rows
within the outline, and the gated-flop share. The insertion-delay estimate
of 280 to 325 ps for ``clk_core`` holds only with low-threshold clock
cells, so SLVT clock cells are allowed.

Release 1.1
-----------

The FAULT_TILE register of release 1.1 was reviewed in the same way,
against the requirements, the plan and the release 1.0 specification,
interface and layout. Each finding is fixed in the specification of
release 1.1 and covered as the last column says.

======  ========  ====================================================  ====================================================  ================================================
id      severity  failing case                                          fix                                                   covered by
======  ========  ====================================================  ====================================================  ================================================
DR11    serious   A read error lands on the last outstanding slot with  The capture is an event into ss from its claim until  ``test=capture``: a read error on slot 511's
                  the ring full in blanking. The capture's macro read   ``clk_cfg`` has taken the result, through             last beat with the ring full in blanking, and
                  was its only event into ss, so ss closed before       ``capture_seen`` in the clock control.                with CTRL.enable cleared 0 to 8 edges after the
                  ``clk_cfg`` took the result and valid was late by                                                           claim. The bound is checked on every capture.
                  the whole blanking interval.
DR12    serious   A read error lands at edge n and an allocation with   The first fault claims the capture in its own cycle   ``test=capture``: a read error swept over 12
                  an invalid entry at n+1 wins the macro, so the later  and disarms it. A fault while disarmed changes        cycles around a faulted allocation at both
                  tile displaced the earlier one.                       nothing.                                              ``clk_cfg`` parities (24 trials), one switch of
                                                                                                                              the winner, same-cycle claims keep the read
                                                                                                                              error.
DR13    serious   A core reset while the capture waits for its macro    A clear valid means the tile is unknown. The          ``test=resets``: a core reset at 10 offsets and
                  read or hand-off leaves IRQ_STATUS.read_error set     interface gives each reset's outcome, and the         a configuration reset at 8 offsets after a read
                  and valid clear for ever, and the bound on valid      testbench disarms the bound across a core reset.      error, with FAULT_TILE read across each release.
                  breaks in the core reset test.
DR14    serious   The capture reads a macro while the readout's result  Each coordinate read is tagged with its requester,    ``test=capture``: the error beat stepped over 12
                  for another slot is held until its next read. A       and each result register loads only on its own        consecutive core cycles on band-end tiles of
                  result register loaded on every read gives the        requester's read.                                     both slot parities, frames checked pixel by
                  readout the capture's end-of-band bits.                                                                     pixel.
DR15    serious   Changing rtl/ in place makes ``make`` rebuild the     Release 1.1 kept rtl/, tb/ and the flow at release    ``make signoff`` at 88b413e signed off both
                  1.0 database and check it against 1.1's RTL and       1.0, with its change as a patch in eco/ applied to a  configurations from one clean checkout. Since
                  testbench, so equiv and the new tests fail on 1.0.    copy and its own sign-off configuration. Release 1.2  release 1.2, one configuration from rtl/
                                                                        holds the change in rtl/ and tb/ and is laid out      (runs/release.rst).
                                                                        anew, and eco/ keeps the ECO, which runs at 88b413e.
DR16    minor     About 33 new ss flops on the leaf nearest the         The new flops hang on the earliest leaves of their    The trunk report of the ECO's placement and of
                  coordinate macros add some 10 ps to that leaf,        tree, at most three to a leaf, and the trunk is       its final database at SS and FF (run 42:
                  against 8.1 ps of insertion and 5.2 ps of skew        reported at both corners right after the ECO's        ``clk_core`` insertion 341.9 ps and skew 74.8 ps
                  headroom at SS.                                       placement.                                            at SS, as in release 1.0).
DR17    minor     With fillers in every free site, new cells cannot be  Fillers are taken out only under the new cells'       The ECO's frozen figures in its sign-off (run
                  legalized beside fixed start cells, and removing all  legal places and the rest put back under their own    42: 2,227 fillers lifted, placement unchanged,
                  fillers counts thousands of cells against the         names. The closure flow fills the gaps again.         551 cells added, none moved or removed).
                  placement aim.
======  ========  ====================================================  ====================================================  ================================================
