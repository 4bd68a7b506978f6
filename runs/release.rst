Release 1.1
===========

Release 1.1 is commit 88b413e. It adds FAULT_TILE as an ECO on release
1.0's final database (runs/eco.rst), with rtl/, tb/, the constraints and
the flow of release 1.0. Its record rows in runs/signoff.csv come from
run 42, the same ECO on run 41's build. Later commits change only
documents and records, and add the ``eco-image`` target for the picture
of run 44's ECO database.

Run 44 took a clean clone of 88b413e with ``build`` linked to an empty
folder, and ran ``make signoff THREADS=12`` (178 minutes). It rebuilt
release 1.0, whose closure rounds gave run 41's figures (met after two
rounds, +15.7, +10.1 and +10.1 ps), signed it off, built the ECO on it
with run 42's figures, and signed that off. Then ``signoff run
signoff/hydrus_rpf_eco.toml --release -j 12`` ran on the same build (16
minutes). The 1.0 verdict was ``SIGNOFF PASS hydrus_rpf: 30 passed; not
applicable: frozen, antenna, levels, faults``. The ECO's verdict, every
step and the release verdict, as printed:

``make signoff``, the ECO's sign-off::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  bench        17 of 17 items passed, 163 s
    PASS  placement    4 of 4 items passed, 168 s
    PASS  grid         7 of 7 items passed, 189 s
    PASS  crossings    7 of 7 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 205 s
    PASS  slack        36 of 36 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  corners      11 of 11 items passed, 223 s
    PASS  frozen       4 of 4 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  clocks       16 of 16 items passed, 447 s
    PASS  constrained  19 of 19 items passed, 447 s
    PASS  exceptions   3 of 3 items passed, 447 s
    PASS  sdc          22 of 22 items passed, 448 s
    PASS  routing      5 of 5 items passed, 520 s
    PASS  power        4 of 4 items passed, 601 s
    PASS  macros       19 of 19 items passed, 703 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1023 s
    PASS  mutants      2 of 2 items passed, 1031 s
    PASS  rtl          7 of 7 items passed, 1200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydrus_rpf_eco: 31 passed; not applicable: antenna, levels, faults

``make signoff``, the steps::

    signoff step views: PASS
    signoff step signoff: PASS
    signoff step trunk-report: PASS
    signoff step check-floorplan: PASS
    signoff step fourstate: PASS
    signoff step scan-sim: PASS
    signoff step clock-report: PASS
    signoff step eco-layout: PASS
    eco step views: PASS
    eco step signoff: PASS
    eco step trunk-report: PASS
    eco step check-layout: PASS
    eco step fourstate: PASS
    eco step scan-sim: PASS
    eco step clock-report: PASS
    eco steps: all passed
    signoff step eco: PASS
    signoff steps: all passed

``signoff run signoff/hydrus_rpf_eco.toml --release``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  bench        17 of 17 items passed, 124 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  crossings    7 of 7 items passed, 233 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  parasitics   3 of 3 items passed, 297 s
    PASS  electrical   13 of 13 items passed, 297 s
    PASS  frozen       4 of 4 items passed, 302 s
    PASS  slack        36 of 36 items passed, 302 s
    PASS  corners      11 of 11 items passed, 303 s
    PASS  macros       19 of 19 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 430 s
    PASS  power        4 of 4 items passed, 469 s
    PASS  constrained  19 of 19 items passed, 623 s
    PASS  clocks       16 of 16 items passed, 623 s
    PASS  exceptions   3 of 3 items passed, 623 s
    PASS  sdc          22 of 22 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  routing      5 of 5 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 811 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  rtl          7 of 7 items passed, 1081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydrus_rpf_eco: 31 passed; not applicable: antenna, levels, faults

In both configurations the rtl check notes that it is not a full proof:
3 of its compare points (``m_axi_araddr[0]`` to ``[2]``) rest on 20,000
random cycles (25,483 points in release 1.0, 25,681 in the ECO). The drc
check ran the deck on 72 of the die's 360 windows.

Run 43 was the same ``make signoff`` on an earlier machine (143
minutes). Every figure and verdict equalled run 44's (SIGNOFF PASS, 30
and 31 passed, every step passed), but that machine stopped during the
``--release`` run and the build was lost, so run 44 repeated the whole
run.

Release 1.0
===========

Release 1.0 is commit a79fc68. Its flow is that of ce1e1c6; a79fc68 adds
run 40's record (runs/signoff.csv), run 40's text views under
``[[rebuilt]]`` in the sign-off configuration, and removes the last two
pending rows. Later commits change only documents and records.

Run 41 took a clean clone of a79fc68 with
``build`` linked to an empty folder, and ran ``make signoff THREADS=12``
(101 minutes). Every figure equalled run 40's. Then ``signoff run
signoff/hydrus_rpf.toml --release`` ran on the same build. Both verdicts,
as printed:

``make signoff``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  bench        17 of 17 items passed, 104 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  corners      11 of 11 items passed, 163 s
    PASS  crossings    7 of 7 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  clocks       16 of 16 items passed, 320 s
    PASS  constrained  19 of 19 items passed, 320 s
    PASS  exceptions   3 of 3 items passed, 320 s
    PASS  sdc          22 of 22 items passed, 320 s
    PASS  power        4 of 4 items passed, 358 s
    PASS  routing      5 of 5 items passed, 453 s
    PASS  ir           2 of 2 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 507 s
    PASS  macros       19 of 19 items passed, 508 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 655 s
    PASS  rtl          7 of 7 items passed, 830 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydrus_rpf: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff step views: PASS
    signoff step signoff: PASS
    signoff step trunk-report: PASS
    signoff step check-floorplan: PASS
    signoff step fourstate: PASS
    signoff step scan-sim: PASS
    signoff step clock-report: PASS
    signoff steps: all passed

``signoff run signoff/hydrus_rpf.toml --release``::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  bench        17 of 17 items passed, 55 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  crossings    7 of 7 items passed, 71 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  corners      11 of 11 items passed, 182 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 224 s
    PASS  macros       19 of 19 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 249 s
    PASS  power        4 of 4 items passed, 260 s
    PASS  exceptions   3 of 3 items passed, 350 s
    PASS  constrained  19 of 19 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 350 s
    PASS  sdc          22 of 22 items passed, 351 s
    PASS  routing      5 of 5 items passed, 369 s
    PASS  ir           2 of 2 items passed, 400 s
    PASS  mutants      2 of 2 items passed, 409 s
    PASS  drc          3 of 3 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 598 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_egress_pixels_per_clock=2 bench_issue_cycles_per_burst=4 synth_cells=44788 
        die_area_um2=34423 core_area_um2=33604 cell_area_um2=7493.3 wire_length_um=6.9268e+05 
        power_mw=103.74 period_ns=1.1111 setup_slack_ns=0.012511 hold_slack_ns=0.010066 
        timed_endpoints=31318 exceptions=19 excepted_endpoints=39 max_delays_ns=8.4414 
        die_aspect_ratio=1.5956
    SIGNOFF PASS hydrus_rpf: 30 passed; not applicable: frozen, antenna, levels, faults

The release run printed the same notes as the plain run; among them:
sign-off's drc deck ran on 72 of the die's 360 windows and did not judge
34,314 markers in 15 rules that stock blocks break too; the rtl
comparison was made with ``scan_en`` = 0 and rests on 20,000 random
cycles for 3 of 25,483 compare points; power and IR drop are estimates
for the four example macros, whose power is only what their Liberty and
the configuration state; and nets with a non-default rule were held to
the LEF's spacing, not to that rule's.
