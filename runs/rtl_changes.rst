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
