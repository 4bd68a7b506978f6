Runs
====

Every run below was made on this repository's scripts, at the slow corner
for setup, with the commit of its RTL. Placement figures use the placer's
estimated parasitics and ideal clocks. Stages that a run did not reach are
marked with a dash.

====  ==========  =========  ===========  ==========  ============  ==========  ========  =====  ============  ===========================
run   RTL         size       stage        WNS (ps)    TNS (ps)      hold (ps)   overflow  DRC    cell area     record
====  ==========  =========  ===========  ==========  ============  ==========  ========  =====  ============  ===========================
1     6f1c9b7     4x4        placement    -491.9      -368,121      -13.1       \-        \-     8,171 um2     placement (first timing)
2     4282129     4x2        placement    -373.7      -305,407      -10.7       \-        \-     \-            placement
3     4282129     4x2        repair       -69.0       -14,804       \-          \-        \-     \-            placement (repair_timing
                             experiment                                                                          outside the flow)
4     398820a     4x2        placement    -372.9      -144,498      -11.5       \-        \-     7,454 um2     placement
5     27b05c3     4x2        placement    -415.7      -7,978        -11.6       \-        \-     7,511 um2     placement (CI of ee2076e)
====  ==========  =========  ===========  ==========  ============  ==========  ========  =====  ============  ===========================

WNS and TNS are for ``clk_core``; ``clk_cfg`` and ``clk_pix`` met their
setup in runs 4 and 5 (+365 ps and +845 ps in run 5). Hold is the placed, ideal-clock
figure and is repaired after the clock tree. Trial syntheses of the
transpose block sizes are in transpose_size.rst. The clock trunk and
tree runs, which started from the database of run 2, are in
clock_tree.rst.

Records
-------

==================  ==========================================================
record              what it decided
==================  ==========================================================
transpose_size.rst  the transpose block size, from four trial syntheses
placement.rst       the first placed timing and the RTL paths that set it
clock_tree.rst      the clock trunk and the regional trees
==================  ==========================================================
