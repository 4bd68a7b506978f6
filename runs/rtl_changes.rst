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

Considered and not made
-----------------------

Packed arrays for the scoreboard's ``beat_count`` and ``fault_flag`` (and the
readout's transpose ``block``) would keep the rtl check's first reader from
mapping them as memories with over a thousand read ports. Synthesized, the
scoreboard change alone gave 45,563 cells against 45,375 (188 more, mostly
buffers), and with the readout's block as well 45,683: a new netlist, and so
a new placement, tree and route. It waits for the next full rebuild.
