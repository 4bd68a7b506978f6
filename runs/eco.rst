Release 1.1: the FAULT_TILE ECO
===============================

Release 1.1 adds FAULT_TILE as an ECO on release 1.0's final database
(run 41's build of a79fc68). The RTL change is ``eco/fault_tile.patch``,
applied by ``make eco-src`` to a copy of rtl/ and tb/, and the copy is
synthesized with the released synthesis script (``make eco-synth``). The
ECO stage, ``eco/fault_tile.tcl``, then works on the 1.0 final database.

Patch
-----

The resynthesized copy has 45,291 cells and 7,048 registers, against
44,788 and 6,982 for release 1.0. Synthesis runs unit by unit, and the
units that the patch leaves alone map to the same cells. The ECO stage
takes from it only what is new.

=========================================  ======  ===========================================
part                                       cells   source
=========================================  ======  ===========================================
registers, named as in the RTL             66      the copy's new registers, as scan flops
their input logic, with its buffers        ~290    copied from the copy's netlist
                                                   (``eco/cones.py``), leaves mapped by
                                                   register, macro pin, port and net name
capture request and read registers' logic  14      written in the ECO script, on the macros'
                                                   old enable nets
macro enable and address, en_ss, read      ~140    written in the ECO script; the old input
data, RRESP and BRESP                              logic of each changed pin is kept and ORed
=========================================  ======  ===========================================

The ECO session reported 66 registers and 447 gates. Sign-off's ``equiv``
check proved the database's netlist equal to the copy's, register by
register (6 of 6 items), on the ECO's first placement and on run 42's
final database, and ``rtl`` passed against the copy's RTL.

Placement, clocks and scan
--------------------------

Each new cell starts at the mean of the cells on its nets. Every filler
is lifted, the new cells are legalized with every start cell locked, and
each filler that no new cell overlaps is put back under its own name:
2,227 fillers left, the largest legalization move was 17.6 um. Ten loads
of the reset and phase nets were moved to the copy in their buffer tree
nearest to them.

The new registers hang on the earliest leaves of their tree (ss for the
scoreboard's, ``clk_cfg`` for FAULT_TILE's, the ungated tree for
``capture_seen``), at most three to a leaf: 34 leaves took 1 to 3 each
(``eco_clocks.txt``). Each new flop went into the chain of its clock ahead
of the nearest flop there, and the chain order file was written again.

The trunk report right after the ECO placement (estimated parasitics,
``make trunk-report TRUNK_STAGE=eco_placed``) left the ``clk_core``
insertion and skew as they were on the same estimate of the start
database (329.0 ps and 53.1 ps at SS). The ss group's earliest arrival
rose from 297.3 to 300.1 ps, and ``clk_cfg`` went from 387.2 to 389.7 ps
(run 42).

Routing and closure
-------------------

The flow's routing session (``close_route.tcl``) routed the 737 changed
nets along the ECO session's guides with every other wire kept, in 557 s
at 12 threads, with 0 markers. Judged on its own extraction:

========  ========  =======  ========  ====  =======
stage     setup SS  hold FF  shift FF  slew  markers
========  ========  =======  ========  ====  =======
route     +18.1     +5.5     -10.6     4     0
close1    +52.7     +10.0    +9.2      0     0
========  ========  =======  ========  ====  =======

The shift-mode miss was on the chain paths out of the new flops, which
hang on the earliest leaves, and the slew on four pins. One closure round
of the flow met every limit. It inserted 9 slew buffers and 21 shift-mode
hold buffers, and swapped the threshold of one start cell on the return
path's binding register, whose setup slack rose from +12.5 to +52.7 ps.
No start cell moved.

Run 42
------

Run 42 is ``make eco-final THREADS=12`` and ``make eco-signoff`` on
commit 7406a5e, with run 41's 1.0 build as the start. Stage times:
ECO session 68 s, routing 557 s, closure round 11 minutes with its
extraction and judging, final stage 88 s, about 28 minutes from the
copy's synthesis to the final database.

==========================  ===============  ===============
sign-off figure             run 41 (1.0)     run 42 (1.1)
==========================  ===============  ===============
setup SS / TT / FF (ps)     +12.5 / +142.2   +52.8 / +165.2
                            / +212.6         / +218.3
hold func SS / TT / FF      +33.0 / +17.7    +33.0 / +17.7
(ps)                        / +10.1          / +10.0
hold shift SS / TT / FF     +18.7 / +17.7    +18.7 / +17.7
(ps)                        / +10.1          / +9.2
clk_core insertion, skew    341.9, 74.8      341.9, 74.8
SS (ps)
clk_core insertion, skew    235.3, 53.4      235.3, 53.4
FF (ps)
clk_cfg insertion SS (ps)   381.5            384.8
gated clk_core flops        95.0%            95.0%
placed cells                53,045           53,596
cell area (um2)             7,493.3          7,556.5
wire length (um)            692,676          705,444
router markers              0                0
==========================  ===============  ===============

Sign-off's frozen check against release 1.0's final database: pins,
pin order, outline and placement unchanged, with 551 cells added, 0
removed, 1 resized (the threshold swap above), 0 moved and 1,215 nets
rerouted. The LEF and the pin order came out equal to release 1.0's
committed views. The SDC views differ in one respect: the register that
the ``clk_cfg`` port budgets refer to is chosen by clock arrival, and the
new flops made another ``clk_cfg`` register the one chosen, so the ECO
keeps its SDC views beside its Liberty and trunk views in views/eco/.

Run 42's first sign-off ran with the 1.0 testbench in the patch, so the
bench, gatesim, coverage, mutants, power and IR checks failed on the ID
and 0x03C expectations, and the ECO's own four-state check failed on
the ID. Every layout check passed (placement, routing, DRC, LVS, slack,
clocks, SDC, crossings, equiv, rtl, frozen).

Runs 43 and 44: the release runs
--------------------------------

Runs 43 and 44 are ``make signoff THREADS=12`` on a clean clone of
88b413e with an empty build folder (run 43 took 143 minutes, run 44 on a
new machine 178 minutes). Release 1.0 came out with run 41's
figures, and the ECO on it with run 42's: the same 66 registers and 447
gates, 2,227 fillers lifted, the same routing (+18.1, +5.5, -10.6 ps, 4
slew pins), one closure round to +52.7, +10.0 and +9.2 ps, and sign-off
figures equal to the table above (frozen: 551 added, 0 removed, 1
resized, 0 moved, 1,215 rerouted). Both sign-offs passed, and every own
step of both passed, in both runs. The machine of run 43 stopped during
its ``--release`` run and its build was lost, so run 44 repeated the
whole run, and its ``--release`` run followed on its build. The
verdicts are in runs/release.rst.
