First placement
===============

The RTL of commit 398820a was taken through synthesis, floorplan and
placement with scan chains by ``make ci-flow THREADS=6``, at 4x2 transpose
size. The figures below are from ``build/hydrus_rpf/reports`` of that run,
with ideal clocks and the placement's estimated parasitics. Setup is worst
at the slow corner.

Synthesis first stalled for an hour in Yosys's memory passes. The
scoreboard's slot array was inferred as a memory with 1536 write ports,
so ``read_slang`` now keeps register arrays as registers
(``--no-implicit-memories``), and synthesis takes about 5 minutes.

Global placement stopped with RSZ-2008 ("wire step options empty") on a
readout register when the placer's timing-driven repair ran at its default
overflow points, virtual or kept. With one re-weighting at 30% overflow
it completes. That repair is also most of the stage's time: the stage took
about 15 minutes, where plain global placement of the same netlist took
2.3 minutes.

Legalization with the region guides still in the database took over ten
minutes, because repair buffers belong to no guide. The guides are now
removed after global placement, and repair and legalization take about
7 minutes.

=========================  ==========================================
item                       result
=========================  ==========================================
synthesized cells          56,064 (50,335 without buffers and ties)
registers                  6,571, all on 16 scan chains of 157 to 551
die                        239.76 x 150.12 um, 54% of it cells and
                           macros at synthesis
placed cells               62,580 (7,454 um2), 56.5% of the die
synthesis                  316 s
floorplan                  119 s
global placement           739 s
scan                       15 s
repair and legalization    611 s
early sign-off, checks     about 3 minutes, every check passed
=========================  ==========================================

::

    check  clock          wns_ps       tns_ps  failing endpoints
    setup  clk_core       -372.9    -144498.4     2229     13913
    setup  clk_pix         816.0          0.0        0       506
    setup  clk_cfg         293.0          0.0        0       433
    hold   clk_core        -11.5       -429.9       97     13903

    unit                wns_ps  failing  worst path
    u_readout           -372.9       99  u_readout.tile_slot[0] -> u_readout.count_this[1]
    u_scoreboard        -338.7     2120  u_clk_ctrl.en_wt -> u_scoreboard.beat_count[1073]
    u_rob_banks         -245.2        8  u_rpath.beat_slot[0] -> u_rob_banks.g_bank[2].u_bank.write
    u_rpath             -115.5        2  u_rpath.beat_slot[0] -> u_rpath.land_beat[1]

The target for placed ``clk_core`` setup is -56 ps, so the placement
misses it by 317 ps.

On the RTL of commit 4282129, before the last three commits,
``repair_timing`` on the placed database, an experiment outside the flow
that took 10 minutes, showed how much of the miss sizing and buffering can
recover:

========  ===========================  ===========================
clock     after repair_design (ps)     after repair_timing (ps)
========  ===========================  ===========================
clk_core  WNS -373.7, TNS -305,407     WNS -69.0, TNS -14,804
clk_cfg   WNS -561.1, TNS -1,581       WNS -247.9, TNS -689
clk_pix   WNS 893.8                    WNS 877.2
========  ===========================  ===========================

The AXI4-Lite ready outputs have since been masked with a ``clk_cfg``
copy of the core reset, and ``clk_cfg`` now meets. The worst paths that
remain are in the RTL:

* The readout's ``tile_slot`` selects a beat count out of the scoreboard's
  512 entries, 22 cells deep with the select's buffer tree, into
  ``count_this`` in one cycle.
* A regional enable (``en_wt``, ``en_ss``) and the scheduler's issue
  decision reach the update of every scoreboard slot in one cycle.
* The R port registers (``u_rpath.beat_slot``) reach the write enables of
  the distribution registers at the banks, which are spread over 180 um.

Not checked yet: hold (the clocks are ideal), shift-mode timing in the
flow (OpenSTA passes no clock through an ICG whose test enable is held
high), a flush of the scan chains in simulation, IR drop, routability and
pin access of the macros.
