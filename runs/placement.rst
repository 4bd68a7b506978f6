First placement
===============

The RTL of commit 27b05c3 was taken through synthesis, floorplan and
placement with scan chains by ``make ci-flow THREADS=8``, at 4x2 transpose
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
it completes. That repair is also most of the stage's time. The stage
took about 13 minutes, where plain global placement of the same netlist
took 2.3 minutes.

Legalization with the region guides still in the database did not finish
in ten minutes, because repair buffers belong to no guide. The guides are
now removed after global placement. Legalization still takes 7 to 9
minutes. It moves cells by 3.7 um on average and adds 28% to the wire
length. Swapping the scan flops ahead of global placement, in one
experiment, changed little (6.5 minutes, 26%), so the cause is still
open.

=========================  ==========================================
item                       result
=========================  ==========================================
synthesized cells          56,655 (50,778 without buffers and ties)
registers                  6,583, all on 16 scan chains of 157 to 551
die                        240.84 x 150.12 um, 53.8% of it cells and
                           macros at synthesis
placed cells               63,151 (7,511 um2), 56.4% of the die
synthesis                  281 s
floorplan                  133 s
global placement           758 s
scan                       12 s
repair_design              41 s
legalization and checks    521 s
early sign-off, checks     about 4 minutes, every check passed
whole ``ci-flow``          32 minutes
=========================  ==========================================

::

    check  clock          wns_ps       tns_ps  failing endpoints
    setup  clk_core       -415.7      -7977.8      121     13937
    setup  clk_pix         844.5          0.0        0       506
    setup  clk_cfg         365.4          0.0        0       433
    hold   clk_core        -11.6       -421.5      100     13927

    unit                wns_ps  failing  worst path
    u_readout           -415.7       89  u_readout.tile_slot[0] -> u_readout.count_this[1]
    u_rob_banks         -210.0        8  u_rpath.beat_slot[1] -> u_rob_banks.g_bank[0].u_bank.write
    u_clk_ctrl          -185.1        2  u_readout.coord_slot[6] -> u_clk_ctrl.en_ro
    u_scoreboard        -143.9       21  u_readout.coord_slot[6] -> u_scoreboard.u_coord_even.u_macro/ce_in
    u_rpath              -93.2        1  u_rpath.beat_slot[1] -> u_rpath.land_beat[1]

The target for placed ``clk_core`` setup is -56 ps, so the placement
misses it by 360 ps, at 121 endpoints. The run before the last RTL commit
(398820a) had 2,229 failing endpoints and a TNS of -144,498 ps, most of
them slot-array updates from the regional enables.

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
* The R port registers (``u_rpath.beat_slot``) reach the write enables of
  the distribution registers at the banks, which are spread over 180 um.
* The readout's ``coord_slot`` drives the address and enable of the
  coordinate macros in the west column and the readout's regional enable
  in the clock control, both far from the readout in the south-east.

Not checked yet: hold (the clocks are ideal), shift-mode timing in the
flow (OpenSTA passes no clock through an ICG whose test enable is held
high), a flush of the scan chains in simulation, IR drop, routability and
pin access of the macros.

After the slot arrays' writes
-----------------------------

Commit 27b05c3 writes allocations and the ring clear into the slot arrays
one cycle late and drops the ss enable from the paths that stay in ss. A
clean checkout of commit ee2076e, which has that RTL, was taken through
``make ci`` (run 5 in the run table). The paths into the slot arrays are
gone, and the failing endpoints fell from 2,229 to 121::

    check  clock          wns_ps       tns_ps  failing endpoints
    setup  clk_core       -415.7      -7977.8      121     13937
    setup  clk_pix         844.5          0.0        0       506
    setup  clk_cfg         365.4          0.0        0       433
    hold   clk_core        -11.6       -421.5      100     13927

    unit                wns_ps  failing  worst path
    u_readout           -415.7       89  u_readout.tile_slot[0] -> u_readout.count_this[1]
    u_rob_banks         -210.0        8  u_rpath.beat_slot[1] -> u_rob_banks.g_bank[0].u_bank.write
    u_clk_ctrl          -185.1        2  u_readout.coord_slot[6] -> u_clk_ctrl.en_ro
    u_scoreboard        -143.9       21  u_readout.coord_slot[6] -> u_scoreboard.u_coord_even.u_macro/ce_in
    u_rpath              -93.2        1  u_rpath.beat_slot[1] -> u_rpath.land_beat[1]

What is left is the 512-way selection by a register (the readout's slot
and the R port's ID) into one cycle, and the coordinate read's enable. The
next changes are a two-level lookup with the landing beat added at each
level, so that the five-edge path keeps its length, and ``repair_timing``
in the placement stage, which recovered 305 ps of the older miss in the
experiment above. The placed ``clk_core`` target of -56 ps is still missed.

Placement without region guides
-------------------------------

Run 6 repeated run 5 on the same RTL and gave the same figures. Its
legalization again took 528 s and added 28% to the wire length, with an
average move of 3.7 um. A count on its globally placed database found
9,148 of 56,655 cells lying over macros, 6,310 of them in the
scoreboard, 1,277 in translation, 1,149 in the banks and 343 in the
egress FIFO. Each of those modules had a region guide that contained its
own macros, and the placer spread the region's cells over the whole
guide, macros included. Legalization then moved them off the macros.

Cutting the guides around the macros and their halos (run 8) moved
translation's cells off its macros, since its guide became one box, but
the scoreboard's five boxes and the banks' twelve still drew cells over
the macros (7,791 cells), and the legalizer still moved cells by 3.3 um
on average. The guides were then left out (run 9), together with the
placer's timing mode, which had cost 13 minutes a run and had not paid
for itself once ``repair_timing`` ran after legalization (run 7).

==========================  ============  ============  ============  ============
figure                      run 6         run 7         run 8         run 9
==========================  ============  ============  ============  ============
guides                      yes           yes           cut           none
timing-driven placement     yes           no            no            no
global placement            947 s         121 s         127 s         79 s
legalization                528 s         456 s         \-            128 s
average move                3.7 um        \-            3.3 um        0.3 um
wire length, legalized      750,525 um    \-            726,711 um    516,608 um
placed clk_core WNS         -415.7 ps     -555.7 ps     \-            -117.9 ps
after ``resize``, WNS       -87.8 ps      -102.6 ps     \-            +18.8 ps
after ``resize``, TNS       -267.6 ps     -292.1 ps     \-            0.0 ps
==========================  ============  ============  ============  ============

The ``resize`` stage (``flow/hydrus_rpf/resize.tcl``) runs
``repair_design`` with the scan enable's case analysis lifted and
``repair_timing`` with a 20 ps setup margin, and took about 5 minutes.
In runs 6 and 7 its worst paths were all the readout's 512-way slot
lookup into ``count_this``. Run 9 meets ``clk_core`` at placement with
the RTL of commit f2b6279 unchanged::

    check  clock          wns_ps       tns_ps  failing endpoints
    setup  clk_core         18.8          0.0        0     13937
    setup  clk_pix         763.2          0.0        0       506
    setup  clk_cfg         627.6          0.0        0       433
    hold   clk_cfg          13.7          0.0        0       432
    hold   clk_core        -10.4       -671.0      195     13927
    hold   clk_pix          13.9          0.0        0       498

Hold is the placement's ideal-clock figure and is repaired after the
clock tree. Runs 7, 8 and 9 were started from run 6's floorplan with
four threads, beside other runs, so their times are only comparable with
each other.

Two-level slot lookup
---------------------

The worst paths of run 5 were all in the RTL: a 512-way lookup of the
readout's slot, the R port registers fanning out to the banks, and the
coordinate request crossing the block. The RTL of commit 0e64094 splits
the lookup in two levels with the landing beat added at each, gives the
scoreboard its own copy of the R port and landing registers with the
landing slot decoded, loads the banks from the landing stage and
registers the coordinate and free requests. The five-edge latency from
the R port to the readout's read is unchanged. A readout move into
another group of 16 slots now costs two cycles, and the coordinate scan
takes one coordinate every four cycles. Both rates stay above what the
egress needs, and the bench still gives 2.000 pixels per clock and 4.000
cycles per burst.

The steps were judged by placed runs on the flow of commit f2b6279, with
region guides and timing-driven placement, in a build folder of their
own:

=========================================  ==================  ========  ==========  ===========
RTL                                        clk_core WNS / TNS  failing   synthesis   placed
=========================================  ==================  ========  ==========  ===========
f2b6279 (run 5)                            -415.7 / -7,978     121       56,655      63,151
two-level lookup, R port copy, landing     -221.4 / -3,918     128       57,066      63,364
stage ahead of the banks, registered
requests
and one-hot group select, decoded landing  -21.3 / -176        9         45,793      52,057
slot, one array clear, bank-write copy
final (0e64094 less the next-tile          -39.8 / -117        11        45,386      51,606
generate)
=========================================  ==================  ========  ==========  ===========

The one-hot select and the decoded landing slot took most of the
multiplexers out of the scoreboard, which is why the cell count fell by
11,000. With the flow of this commit (no guides, plain placement), the
final RTL places at +63.7 ps before the ``resize`` stage (run 13).
