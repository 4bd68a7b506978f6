Sign-off runs
=============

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
