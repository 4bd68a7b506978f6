Sign-off runs
=============

Sign-off checks on run 23
-------------------------

``signoff run signoff/hydrus_rpf.toml --only slack,parasitics,electrical
-j 10`` on run 23's final database in its own folder
(``-D stage=../../run23/hydrus_rpf/final``, ``build/signoff_r23``, 5
minutes): SIGNOFF FAIL for the partial run. parasitics: every loaded net
now has parasitics (run 22's open net is gone), and the check fails only
because the pending row for run 22's open net has nothing left under it
on this database. slack: setup func SS -182.3 ps on 40 endpoints (the
readout-to-scoreboard lookup); hold func SS -11.4 ps on 3, TT -32.6 ps on
15, FF -44.5 ps on 67 (scan paths between fault flags); hold shift SS
-11.4 ps on 5, TT -56.2 ps on 27, FF -91.5 ps on 123 (``clk_cfg``
registers into the scheduler region's). electrical: no capacitance miss;
slew over 320 ps on 502 pins at SS (59 at TT, 27 at FF), worst 0.658 ns
on scan inputs in the scoreboard. The other checks were not run on run
23.

Sign-off of run 22
------------------

Run 22's final database (the ECO on run 20, third attempt: see
routing.rst), its GDS and the synthesized netlist were judged by one
whole ``signoff run signoff/hydrus_rpf.toml -j 10 --record`` on 14 cores
(``build/signoff_r22``, 23 minutes, sign-off 1.6d), which wrote
runs/signoff.csv. Verdict: SIGNOFF FAIL, 20 passed; parasitics failed,
which is not on the pending list: the ECO's routing left one open net.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock, design,  pass        bench 17 of 17; coverage 99.9% of lines, 99.4% of
bench,                     branches; mutants 86.7% (26 of 30), 95.0% in
coverage,                  control logic (the survivors' equivalence proof was
mutants                    killed, -9, while memory was short)
size           pass        45,375 synthesized cells, 41,433 of them logic
structure,     pass
equiv,
crossings,
gatesim,
placement,
macros, grid
power          pass        103.7 mW
ir             pass        2.63% (18.4 mV)
corners, sdc,  pass
constrained,
exceptions,
goals
parasitics     fail        ``clk_trunk_ss_1_net`` has no or partial parasitics
                           at every corner: it is open (below)
slack          open        setup func SS -607.1 ps on 387 endpoints (TT
                           -248.0 ps on 45, FF -80.6 ps on 6), through the
                           scoreboard's rerouted fan-out nets; hold func SS
                           +4.0 ps, TT -7.7 ps on 6, FF -16.5 ps on 16 (scan
                           paths between fault flags); hold shift SS -15.2 ps
                           on 2, TT -20.2 ps on 14, FF -59.1 ps on 94
                           (``clk_cfg`` registers into the scheduler region's)
clocks         open        port registers up to 139.7 ps from the mean at SS,
                           13 of 234, the divider earliest; clock pin slew at
                           TT 60.7 ps against 60 ps on 3 of 6,902 pins (29 pins
                           up to 103.4 ps in run 20)
electrical     open        slew over 320 ps on 724 pins at SS, worst 1.376 ns
                           on the rerouted scoreboard nets (``test_mode``'s net
                           is no longer among them); capacitance on 5 pins,
                           worst 55.2 fF on a fault flag's QN
routing        open        one open (``clk_trunk_ss_1_net``), 18 shorts, and
                           rule markers: 195 M4 and 118 M5 spacing, 102
                           rect-only on the trunk's double-width wires, the
                           rest a few dozen, most around x 80 to 95 um, y 11
                           to 39 um in the scoreboard
drc            open        89 violations (256 in run 20), most on the trunk's
                           double-width wires (even width, bends on M4, M5,
                           M7), beside 44,076 markers counted as the stock
                           cells'
lvs            open        15 shorts (257 in run 20) and the one open
rtl            open        its read_slang reader's yosys was killed (-9)
                           again; read_verilog now stops at the first
                           concurrent assertion (hydrus_rob_banks.sv:65)
antenna,       N/A         the kit has no antenna rules; nothing is frozen,
frozen,                    rebuilt, hardened or listed
rebuilt,
levels,
faults
record         N/A         15 figures written to runs/signoff.csv
=============  ==========  =====================================================

The shift-mode hold that the ECO's second session left (-59.1 ps at FF
against +10.0 ps in its own two-corner session) is not yet explained;
the ECO read the routed database's SPEF there, while the rerouted nets
and the split clock nets changed after it.


Sign-off of run 20
------------------

Run 20's final database, GDS and synthesized netlist were judged by one
whole ``signoff run signoff/hydrus_rpf.toml -j 7`` on cores of their own
(``build/signoff_r20``, 40 minutes), beside run 21's ECO. The first
attempt was stopped when its equivalence check found 171 loops in the
final netlist: the port buffers had left each buffered port on a new net
and the old net, with the port's name, inside, so that the written
netlist shorted each buffer. ``final.tcl`` now names each port's net
after its port, and the final database was written again before this
run. Verdict: SIGNOFF FAIL, 21 passed; record failed because the run was
made without ``--record``; the rest below. The same run again with
``--record`` (``build/signoff_r20rec``, 37 minutes) gave the same
results for every check, wrote runs/signoff.csv, and ended SIGNOFF OPEN:
every failure is on the pending list. Its rtl check's yosys was again
killed for memory (18.2 GB), while the ECO beside it was kept.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock           pass
design         pass
bench          pass        17 of 17 items
coverage       pass
mutants        pass        86.7% (26 of 30), 95.0% in control logic; the
                           survivors' equivalence proofs did not finish
size           pass        41,433 logic cells
structure      pass
equiv          pass        compared with scan_en = 0
crossings      pass
gatesim        pass        24 of 24 items
placement      pass
macros         pass
grid           pass
power          pass        103.6 mW, 90.3 mW of it the macros' stated power
ir             pass        2.24% (15.7 mV), fed over the M7 pins
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
goals          pass
antenna        N/A         the kit has no antenna rules
frozen,        N/A         nothing is frozen, rebuilt, hardened or listed
rebuilt,
levels,
faults
slack          open        setup func SS -206.9 ps on 109 endpoints (TT +116.4,
                           FF +176.1); hold func -21.9/-22.3/-35.5 ps at
                           SS/TT/FF; hold shift -19.4/-21.8/-51.7 ps
clocks         open        port registers up to 141.3 ps from the mean at SS
                           (limit 55.6 ps), 12 of 234, the earliest the
                           clk_cfg divider; clock pin slew 103.4 ps at TT
                           (limit 60 ps) on 29 of 6,902 pins
electrical     open        slew over 320 ps on 1,099 pins at SS, worst 0.879 ns
                           on test_mode's net (held by case analysis, so
                           repair leaves it); one pin at 51.1 fF against
                           46.08 fF; every port has a buffer
routing        open        2,649 router markers
drc            open        256 violations, among them the clock trunk's
                           double-width wires (M4 to M7 widths may not be an
                           even multiple of the minimum)
lvs            open        257 shorts where routing stopped
rtl            open        its yosys grew to 17.8 GB and was killed for
                           memory; see signoff/pending
record         fail        the run was made without ``--record``; N/A in the
                           recording run, which wrote the figures
=============  ==========  =====================================================

On the same final database ``make scan-sim
SCAN_ODB=build/hydrus_rpf/final.odb`` passes (16 chains, 1,168 shift
cycles), ``scripts/clock_report.tcl`` gives 95.0% gated ``clk_core``
flops and 22.1% SLVT cells, and ``make views`` wrote the Liberty views at
SS and FF (one session a corner), the abstract LEF, the netlist, the
SPEF and the SDC of both modes.

The first attempt at run 21's ECO, which ran beside this sign-off, was
killed for memory (14.2 GB) a few minutes before the rtl check's yosys,
and was started again.

Sign-off of run 19
------------------

Run 19's final database (``build/hydrus_rpf/final.odb``, its GDS and the
synthesized netlist) was judged by ``signoff run signoff/hydrus_rpf.toml``
in parts, each with ``--only`` and an output folder of its own, so that
the parts could run beside detailed routing and beside each other:

* function: ``lock,design,bench,coverage,mutants`` (with ``--record``),
  run while detailed routing went on;
* netlist: ``size,structure,crossings,equiv,gatesim``;
* timing: ``corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``;
* layout: ``placement,macros,grid,routing,antenna,frozen,rebuilt,levels,goals,faults``;
* power: ``power,ir``;
* decks: ``drc,lvs``;
* rtl: ``rtl``.

A check that fails only on its own pending row ("nothing fails under the
pending row") passed, and its row has been removed.

==========  ==========  =====================================================
check       result      figure or cause
==========  ==========  =====================================================
lock        pass
design      pass
bench       pass        17 of 17 items
coverage    pass
mutants     pass        26 of 30; survivors 8, 10, 11, 14, 90; their
                        equivalence proofs did not finish within the limit
record      pass        runs/signoff.csv holds the two bench figures
size        pass        41,433 cells without buffers and ties
structure   pass
equiv       pass        compared with scan_en = 0
crossings   pass        shift mode is not searched
placement   pass
grid        pass
antenna     pass        the kit has no antenna rules
frozen      N/A         nothing is frozen
rebuilt     N/A         no view is listed
lvs         open        256 shorts, where detailed routing stopped with
                        2,298 markers
power       pass        activity from the workload run on the final netlist
gatesim     pass        every run on the synthesized and the final netlist
corners     pass        one set of RC rules serves both corners
parasitics  pass
slack       open        setup func SS -165.1 ps on 144 endpoints; hold func
                        FF -11.2 ps on 19; hold shift SS -107.1 ps on 11,
                        FF -77.4 ps on 152 (``scan_in[13]`` into a chain
                        head); output hold shift FF -3.9 ps on 3
electrical  open        slew over the limit on 1,174 pins at SS, worst
                        8.98 ns on the pixel reset's path; 47 ports meet
                        logic without a buffer
macros,     running     still running when this record was written, with
                        constrained and exceptions
routing,
clocks,
sdc,
levels,
goals,
faults
ir          pass        2.42% (17.0 mV) static drop, fed over the M7 pins;
                        103.7 mW, 90.3 mW of it the macros' stated power
drc         running     still running
rtl         open        its reader maps the register arrays as memories;
                        run alone, the read took 32 minutes (4.6 GB netlist)
==========  ==========  =====================================================

The flow's own extracted report of the same database (``final.tcl``,
both corners in one session) gives ``clk_core`` setup -165.1 ps on 82
endpoints and hold -25.4 ps on 30, ``clk_cfg`` setup +117.6 ps and
``clk_pix`` +822.7 ps. The worst setup paths run from
``u_readout.tile_slot`` into the scoreboard's ``tile_faults`` through
``BUFx2`` fan-out chains at 174 to 359 ps of slew. ``make scan-sim`` on
the final database passes (16 chains), and ``scripts/clock_report.tcl``
gives 95.0% gated ``clk_core`` flops and 21.9% SLVT cells.
