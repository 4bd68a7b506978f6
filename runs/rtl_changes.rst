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
