RTL changes after the freeze
============================

The RTL was frozen at commit 0e64094 (README, RTL freeze). Each later change
is listed here with the report that called for it and what it did to the
synthesized netlist.

1. ``hydrus_regs``: the function ``write_hits`` assigns its result to its
   own name instead of using ``return``.

   Reason: sign-off's rtl check reads the RTL a second time with Yosys's
   read_verilog, which stops at this line (``rtl/hydrus_regs.sv:170: ERROR:
   syntax error, unexpected TOK_ID``, in the rtl check of run 20's sign-off
   and again with sign-off 1.6d on run 20's final database).

   Effect: none on the design. The flow's synthesis of the changed RTL
   wrote a netlist byte for byte equal to the frozen one's (cmp of the two
   hydrus_rpf.v files), so the placement and every later stage stand.
   The read_verilog reader, run by hand on the changed RTL with sign-off's
   script, then stops at the first concurrent assertion
   (``rtl/hydrus_rob_banks.sv:65``), which it does not parse; the check's
   other reader, read_slang, still runs out of memory on the scoreboard's
   512-entry arrays (signoff/pending, rtl).

2. ``hydrus_readout`` and ``hydrus_scoreboard``: the readout keeps the group
   of its slot and of its next slot one-hot in registers of their own,
   beside the slots, and gives them to the scoreboard active low
   (``tile_select_n``, ``next_tile_select_n``); the scoreboard's group lookup
   selects with them instead of decoding ``tile_slot[8:4]``. The registers
   are written in the same branches as the slots, so every cycle's lookup is
   the one before; an assertion in the readout holds them to the slots from
   the first frame start on.

   Reason: run 25's sign-off (slack, func at SS): -109.3 ps from
   ``u_readout.tile_slot[7]`` to ``u_scoreboard.tile_faults[30]`` on 64
   endpoints and -29.5 ps into ``tile_counts`` on 29, the only misses below
   -7 ps. The path spends 0.29 ns from the slot's clock pin to the decoded
   group (a hold buffer, an inverter, an AND2 and a NAND2) before the
   select's fan-out buffers, the 32-way and-or and the capture.

   Effect: synthesized, the active-high version gave 48,577 cells, with an
   inverter on each of the array's flops (3,842 inverters in the
   scoreboard, against 1,104): ABC took the select's polarity from the
   register and inverted the array's side. Active low it gave 45,156 cells
   against the frozen RTL's 45,375.

3. ``hydrus_scoreboard`` and ``hydrus_readout``: ``beat_count``,
   ``fault_flag`` and the transpose ``block`` are packed arrays.

   Reason: sign-off's rtl check maps unpacked register arrays as memories
   (signoff/pending, rtl): its yosys was killed (-9) in the sign-off of runs
   22 and 25. With packed arrays, ``signoff run --only rtl`` on a copy of
   the checkout (against run 25's layout) read the RTL with both readers
   within four minutes.

   Effect: with change 2, 45,731 cells (575 more, mostly buffers and
   inverters). Changes 2 and 3 make a new netlist, and so a new placement,
   tree and route (run 28).

4. ``hydrus_scoreboard``: the landed frontier keeps its group and entry
   one-hot in registers of their own (``frontier_group``, 32 bits, and
   ``frontier_entry``, 16 bits) beside the binary ``frontier``. The entry
   rotates by one on each step of the frontier and the group rotates when
   the entry wraps. Both are reset and cleared with the frontier. The
   frontier's count is now tested by an and-or of a count-of-4 term per slot
   with the two selects, where it was read through a 512-way multiplexer on
   ``frontier``. The binary frontier is kept for the compare with the
   array's write slot, and an assertion holds the one-hot registers to it
   from the first reset on.

   Reason: run 29's sign-off (slack, func at SS): -233.5 ps on 154
   endpoints, from ``u_scoreboard.frontier[2]`` to
   ``u_scoreboard.sb_landed_ahead[8]`` and the other bits of
   ``sb_landed_ahead``. Each frontier bit drove a buffer tree to about 1,500
   multiplexer inputs spread over the scoreboard's region, and one select
   wire alone took 0.33 ns.

   Effect: synthesized, 44,788 cells against 45,731, with 48 more registers.
   The scoreboard has 23,838 cells against 24,881 and 1,018 inverters
   against 1,144, so ABC put no inverter on the array's flops. The outline
   loses one row (234.36 x 146.88 um, aspect 1.596, 54.0%) and the
   floorplan check passes. The figures below were measured in a placement
   of the changed RTL at commit 9d526ff, against a placement of a0b36e9 by
   the same flow, whose -106.1 ps repeats run 29's placed figure (placer's
   parasitics, ideal clocks, SS):

   ==================================  =================  =================
   figure                              a0b36e9            9d526ff
   ==================================  =================  =================
   placed cells                        51,655             50,930
   setup, ``clk_core``                 -106.1 ps on 43    +63.2 ps, none
   worst into ``sb_landed_ahead``      +20.1 ps           +147.1 ps
   worst into the frontier registers   +31.5 ps           +79.2 ps
   hold, ``clk_core``                  -13.3 ps on 121    -14.4 ps on 180
   ==================================  =================  =================

   On a0b36e9 the worst path into ``sb_landed_ahead`` starts at
   ``frontier[5]`` and arrives at 1,035.3 ps. On 9d526ff it starts at
   ``frontier_group[9]`` and arrives at 908.0 ps. The scoreboard's worst
   path now runs from the same lookup into ``frontier_group[6]``. The
   readout's worst path (from ``sideways``) went from -106.1 to +63.2 ps
   with no change to its logic. That gain came from the placement, not from
   this change, and may not repeat.

   Sign-off's lock, design, bench (17 of 17), coverage and mutants checks
   pass. The new registers enter the control draw as mutant 106
   (``frontier_entry[4]`` stuck at 0, caught), which moves the next four
   mutants up by one and leaves the translator's ``tile_x`` mutant, survivor
   110 before, out of the draw. No test was changed. The survivors are 8,
   11 and 14, and 20 of 20 control mutants are caught.

   Runs 31 and 32 then took this RTL to a final layout (runs.rst). The
   placed figures above repeated at 14 threads, global route began at
   -11.9 ps (run 29: -187.3 ps), and sign-off read -7.4 ps at SS after
   the ECO's second round and -10.3 ps after a third, now into the
   enables of ``frontier_group`` from the lookup itself.

5. ``hydrus_scoreboard``: the landed flags of the frontier's group are kept
   in a register of 16 bits (``front_landed``), so that the frontier's step
   selects from 16 registers with ``frontier_entry``. The 512-slot lookup
   moves to that register's input, where it reads the group after the
   frontier's, for the step that changes group. The cycle's allocation and
   landing beat are added to the row as the array adds them. Whether the
   beat lands its slot (a count of three before the increment) is
   registered beside ``land_beat`` as ``land_three``, from the low bits of
   the count. The row is cleared with the array, in a cycle in which no
   step can be taken. Assertions hold the row to the direct lookup in every
   other cycle, hold ``landed_ahead`` to ``allocated`` in the clear's
   cycle, and check that no beat arrives at a slot that has counted four.

   Reason: run 32's sign-off (slack, func at SS): -10.3 ps on 19 endpoints
   (run 31: -7.4 ps on 8), from ``u_scoreboard.frontier_group[28]`` into
   the enables of the ``frontier_group`` registers. The path is the
   frontier's own loop: the group register, its fan-out to 16 slots (0.24
   ns of buffers), the 512-slot and-or, ``frontier_step`` and the buffers
   to the enables of 67 registers.

   Effect: with the count's full three bits the beat term cost 1,046
   synthesized cells and widened the outline by a row (45,958 cells, 234.36
   x 147.96 um), so the low bits are used. Synthesized, 45,094 cells
   against 44,788. The outline is 235.44 x 146.88 um (the freeze's), 1.08
   um wider than on 9d526ff. Sign-off's lock, design, bench (17 of 17),
   coverage (99.9% of lines, 99.4% of branches) and mutants checks pass.
   Each new assertion was seen to fail in the bench on a changed copy of
   the RTL: the row's with a count of two for the beat term, the clear's
   with ``landed_ahead`` cleared to one, and the beat check with a limit of
   three. The mutants check's draw changed with the design and
   drew a new survivor, mutant 7 (the egress FIFO's core-side pair count
   with its read pointer's low bit stuck at 0), beside 8, 11 and 14: 26 of
   30 caught, every control mutant among them. The bench's qos test then
   gained exact ARQOS checks at the deadline (README, Targets), which
   catch mutant 7: 27 of 30.

   Withdrawn at 217f3e3, which restores 9d526ff's scoreboard. Run 33
   placed this change at 594.5k um of wire (HPWL) against run 31's 576.3k
   and failed global route with an overflow of 85 in the scoreboard's
   array after 57 minutes; routability-driven placement (run 33a) and a
   density of 0.38 (run 33b) did not remove it, and the same change in
   9d526ff's die width (run 33d) placed at 594.5k um again. Run 34, the
   RTL of 217f3e3 with the same flow, placed at +31.1 ps, routed with no
   overflow and read no setup miss in sign-off (runs.rst).

6. ``hydrus_clk_ctrl``: ``cfg_phase`` is a register on the core tree,
   loaded with the divider's next state, where it was a gate on the
   divider's output. Its waveform is unchanged.

   Reason: run 32's sign-off (clocks, func at SS): the port registers'
   clock pins reach 141.2 ps from their mean arrival, against 55.6 ps, at
   the divider. The divider is clocked ahead of the regional trees, so
   that ``clk_cfg`` meets its insertion limit, and through the gate it
   counted as the register of the ``cfg_phase`` port.

   Effect: one register more, on a regional tree.

   Listed miss: ``cfg_phase``'s register has no reset. Run 34's sign-off
   failed gatesim on it: from all ones (and from one random start on the
   final netlist) every test reports an AXI4-Lite response valid during
   a configuration reset at 13,900 ns. The RTL bench fails the same way
   when started from all ones (``+verilator+rand+reset+1``, test
   workload), and passes from all ones with the gate of 9d526ff put
   back, so the change is the cause. (The time is 13,900 ps, 13.9 ns:
   the bench prints simulation time in picoseconds.)

   Withdrawn at 7fba973, which puts the gate back. A register beside the
   divider starts from its own power-up value, so in the first cycle it
   can be high where no ``clk_cfg`` edge follows (from all ones: high,
   with the divider high). The bench then counts one configuration edge
   more than the configuration registers have seen, and finds a response
   valid at what it takes for the fourth. A reset does not help, since
   the core reset reaches the register only through its synchronizer.
   With the gate, ``cfg_phase`` and ``clk_cfg`` come from the same
   register and agree from any state: the RTL bench's workload test
   passes from zeros, from all ones and from random state
   (``+verilator+rand+reset+0``, ``1`` and ``2``, seeds 1 to 3). The
   divider stays on its tap ahead of the regional trees, and sign-off's
   configuration lists it under ``[[timing.offset]]`` with that reason,
   so that the port registers' spread is judged without it; the
   ``cfg_phase`` output is still timed from the divider's own clock
   arrival. On 7fba973, sign-off's lock, design, bench (17 of 17), coverage
   (99.9% of lines, 99.4% of branches), mutants (27 of 30, control 20 of
   20, survivors 8, 11 and 14 as before) and gatesim on the synthesized
   netlist (all twelve tests from seeds 1 to 3 and from all ones) pass.

Release 1.2
-----------

Release 1.2 takes the FAULT_TILE change of release 1.1 into rtl/ and tb/
(commit d5a1900, which equals eco/fault_tile.patch applied) and mends the
faults below, found by simulations at the ports of release 1.1 at the 4x2
and 8x4 transpose sizes. Each has a test in the project's testbench that
failed on d5a1900 and passes on the mended RTL. The block is laid out anew
from rtl/ (run 45, runs/release.rst). Synthesized cell area went from
5,764.7 um2 (d5a1900) to 5,840.3 um2 (45,748 cells, 7,131 registers).

7. ``hydrus_readout``: the readout stops when the frame controller leaves
   RUNNING, and its position, read, capture, emission, pair and room state
   are cleared in DRAINING and STARTING.

   Reason: during a drain the readout went on reading landed tiles and
   writing their pairs with the stopped frame's one-bit parity. After a
   disable up to 263 pairs left, and after a second rise or a pixel reset
   a stopped frame's pairs left as the next frame's first ones. Tests:
   test=disable (disable after 50 pairs with reads outstanding, and two
   rises with A's beats held; on d5a1900 ``frame 5 sent more than 46 pairs
   after it was stopped with 53 sent`` and ``pixel mismatch in frame 13
   pair 0``), test=resets (pixel reset after one frame start; ``pixel
   mismatch in frame 43 pair 0``). A bound of 34 pairs plus the stop's
   window is now held on every disable and configuration reset of the
   bench, and it also failed three earlier cases on d5a1900 (test=disable,
   test=resets and test=errors, 301 to 514 pairs after the stop).

8. ``hydrus_egress_fifo``, ``hydrus_clk_ctrl``: one frame count, kept by
   the pixel side (five bits, Gray code), replaces the two frame parities.
   The core starts a frame at each change of the count that it sees and
   writes the count into every entry, and the pixel side accepts only
   entries of its own count.

   Reason: each side toggled its own parity from its own release, so a
   rise seen by one side alone put them out of step for good (a core reset
   released in blanking gave five reads with no rise and then no pair of
   any later frame; a rise at the pixel reset's release did the same), and
   a second rise within the 32 pixel cycles that the drop of old entries
   takes made them current again. Tests: test=resets (core reset of 6 to
   40 edges inside a 3,000-cycle blanking: ``request with no frame started:
   id 200`` and four frames timed out; rise 1 to 4 pixel cycles after a
   pixel reset: offset 2 failed), test=underrun (rises 7, 28 and 91 pixel
   cycles apart: the 7 and 28 cases sent a pair of the earlier frame).

9. ``hydrus_clk_ctrl``: each reset across the egress FIFO is a request
   held until its copy has come back from the other side, and each side
   stays flushed until the copy has dropped.

   Reason: the cross-reset synchronizers sampled the other side's
   synchronized reset with no stretch, so a core reset shorter than a
   ``clk_pix`` period (clk_pix at 8 ns, 4 core edges) flushed only the
   core side, and stale pairs left with no frame. Tests: test=resets (clk_pix
   at 8 ns and 20 ns with 4- and 10-edge core resets, clk_core at 20 ns
   with a 4-edge pixel reset; on d5a1900 ``pix_valid with no pair due``
   and ``request of frame 95 after the plane was stopped``).

10. ``hydrus_egress_fifo``, ``hydrus_sched``: at each counted rise the pixel
    side latches whether it still held a pair, and underrun takes that
    level beside ``ro_active`` and the FIFO count.

    Reason: the last one or two pairs of a frame, in the output and skid
    registers, did not count as unsent. Test: test=underrun (a 1 x 3 tile
    frame with 1, 2, 2 and 7 pairs left; on d5a1900 ``IRQ_STATUS 0001 after
    a frame start with 1 of 24 pairs unsent, expected underrun``).

11. ``hydrus_scoreboard``, ``hydrus_clk_ctrl``: ss parks on a full ring
    only once the landed frontier has reached the head (``sb_settled``).
    ``hydrus_sched``: the buffered-pixel sum and its credit run on
    ungated ``clk_core``, and the credit is held eight edges after the
    blanking falls.

    Reason: ss parked with the frontier two slots short of the last landed
    one, and the sum froze with it, so the first bursts after a band's
    release read urgent with about 6,200 pixels buffered (test=qos, parked
    ring: ``ARQOS 8, expected normal 6 with at least 8126 pixels
    buffered``). The credit dropped before the last landed tile reached
    the count (runs/arqos_probe.rst), and test=qos's blanking-fall trials
    failed on d5a1900. A hold of six edges, which counts the frontier's
    registers alone, passed the bench from zeros but failed gatesim's
    random starts on the synthesized netlist at one trial (tile released
    one cycle after the fall: ``ARQOS 8, expected normal 6 with at least
    168 pixels buffered for 24 cycles``), and the RTL bench failed the same
    way with ``+verilator+rand+reset+2`` at seeds 1 and 2. A beat also takes
    the R port and landing registers, so the hold is eight edges, which
    passes seeds 1 to 3 and zeros.

12. ``hydrus_readout``: an access reads in each cycle those of its banks
    that no beat writes, and the rest later.

    Reason: at 8x4, 90 degrees, an access covers all sixteen banks, and
    any landing beat held the whole access (a read waited 1,358 core
    cycles). Test: ``make bench-8x4`` (the testbench at TRANSPOSE_W 8 and
    TRANSPOSE_H 4, outside sign-off, which cannot override parameters):
    on d5a1900 ``1280 empty pixel cycles in frame 0 with the data landed
    over 100 ns before, the first at pair 2952``; after the change none.
    The second case reported (12 x 199 tiles) showed no gap on d5a1900 in
    the bench and is not reproduced.

13. ``hydrus_rpf``, ``hydrus_regs``: ``m_axi_arvalid`` is masked by a
    register on ungated ``clk_core`` that the core reset clears, and the
    AXI4-Lite valids, readies and ``irq`` by one that changes only at
    ``clk_cfg`` edges or where the divider stops ``clk_cfg``, from a
    ``clk_core`` copy of ``rst_cfg_n``.

    Reason: those outputs were cleared only at ``clk_cfg`` edges, and
    ``clk_cfg`` is held through a core reset, so a power-on core reset
    left them at their power-up values. Test: ``make fourstate`` (all three
    resets from power-up; ``m_axi_arvalid`` must be low from the third core
    edge and the AXI4-Lite outputs and ``irq`` from the fifth; on d5a1900
    all six AXI4-Lite outputs were unknown at all 38 edges judged). The SDC
    gives the mask's paths to the AXI4-Lite outputs two ``clk_core``
    periods, and an assertion in ``hydrus_rpf`` holds the register to
    ``clk_cfg`` edges.

14. ``hydrus_rpf``, ``hydrus_regs``: the register file takes every
    handshake and every response clear with ``axil_shown``, a ``clk_core``
    copy of ``axil_open`` made at every edge, which holds the mask as the
    port showed it before the ``clk_cfg`` edge. The port's readies and
    valids are still masked by ``axil_open``.

    Reason: ``s_axil_bvalid`` and ``s_axil_rvalid`` were cleared at any
    ``clk_cfg`` edge at which the ready was high, also at the first edge
    after a core reset, where the port still masked them, so a master
    that held BREADY or RREADY high from the handshake never saw the
    response of a transfer taken on the last ``clk_cfg`` edge before the
    stop. ``axil_open`` itself cannot gate the clear: in simulation a
    ``clk_cfg`` register sees the value that the same ``clk_core`` edge has
    just written, and in gates the value from before it. The copy reads the
    same in both. Test: test=resets (a write of QOS and a read of ID
    presented 0 to 8 core cycles before core resets of 4 to 12 edges, 324
    transfers; on b30cb2f the 18 taken on the last ``clk_cfg`` edge with
    the ready held high got no response: ``AXI4-Lite: one response for
    each accepted transfer, none for the write taken on the last clk_cfg
    edge before the stop``). The testbench's monitor expected the readies
    low from the third core reset edge and a response in the first
    ``clk_cfg`` cycle after the restart; it now follows the interface
    (low from the fifth edge, responses masked up to the first ``clk_cfg``
    edge after the restart). Synthesis of the mended RTL gave 45,182 cells
    and 5,792.1 um2 (run 49), so the floorplan rule now gives 234.36 x
    146.88 um (34,422.8 um2, aspect 1.596).

The floorplan rule changed with the area. A trial placement of the mended
RTL gave 234.36 x 147.96 um (34,675.9 um2), over the outline goal of
34,600 um2, because the height was rounded up on the row grid and then the
width on the site grid. The height is now the grid step nearest 1.6:1 and
the width is rounded down, so the utilization is 54.1% at the floorplan and
the die 235.44 x 146.88 um (34,581.4 um2), the outline of the RTL freeze.
