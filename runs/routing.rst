Routing
=======

Two runs went on from the clock tree to routing with
``flow/hydrus_rpf/route.tcl``: run 14 on the RTL of commit f2b6279 with
eight threads, and run 13 on the RTL of commit 0e64094 with six, side by
side and beside other work.

Overflow check
--------------

The first global route of run 14 stopped the flow with an overflow of -1.
The router prints its final congestion table only when it is verbose, so
the script found no table. The route now runs with ``-verbose``, and a
table that cannot be read still stops the flow. The next attempt routed
with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              843377        277100           32.86%             0 /  0 /  0
    M3             1072290        315673           29.44%             0 /  0 /  0
    M4              824975        211083           25.59%             0 /  0 /  0
    M5              968840         82840            8.55%             0 /  0 /  0
    M6              926028        144469           15.60%             0 /  0 /  0
    M7              878006          4587            0.52%             0 /  0 /  0
    Total          5513516       1035752           18.79%             0 /  0 /  0

Hold repair on clk_cfg
----------------------

Repair at global route then took ``clk_core`` setup from -11.7 ps to
-297.4 ps (4,010 endpoints) and ``clk_cfg`` to -181.5 ps, so detailed
routing was skipped. Hold repair had strung up to 30 ``BUFx2`` cells on
paths from ``clk_core`` registers to ``clk_cfg`` registers, such as
``u_regs.start_seen`` to ``u_regs.frame_count[14]``. Those hold misses
exist only in a session that loads both corners, where the divided clock
takes the slow corner's latency up to its divider at the fast corner too.
With the fast corner alone the same database had ``clk_cfg`` hold at
+10.0 ps. Hold repair in ``cts_repair.tcl`` and ``route.tcl`` now leaves
the ``clk_cfg`` endpoints out.

The trunk report of the rebuilt tree then gave ``clk_cfg`` 639.6 ps of
insertion at SS, against 413.4 ps before the tree's repair. Hold repair
had put eight buffers on the divider's output, whose net also feeds the
divider's input and the next flop of its scan chain. The divider's clock
nets are now kept from repair, and in run 13 its data loads hang on a
buffer of their own. Run 14 has only the first part of that fix, so the
scan flop after the divider keeps a hold miss of -161.3 ps at FF.

Results
-------

=====================  ===============  ===============
after repair at        run 13           run 14
global route
=====================  ===============  ===============
RTL                    0e64094          f2b6279
overflow               0                0
setup ``clk_core``     +17.4 ps         +11.5 ps
setup ``clk_cfg``      +531.6 ps        +467.2 ps
setup ``clk_pix``      +726.3 ps        +762.0 ps
hold ``clk_core``      +7.8 ps          -161.3 ps (1)
=====================  ===============  ===============

Hold is the flow's two-corner figure. ``clk_cfg`` hold, which that figure
misreads, is not given.

Detailed routing of run 14 left these violations after its first four
passes, which took 44, 32, 23 and 22 minutes with eight threads beside
other runs:

====  ==========
pass  violations
====  ==========
1     58,766
2     25,867
3     24,371
4     11,986
====  ==========

Most are on M2, where the rails and the cells' pins crowd the tracks::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    933      0    406      0
    EOL                  0   3855      0   1372      0    682      0     52
    Metal Spacing        8   1812      0   2199      0    982      0    108
    Short                0   9445    444   2995     59   2085     27    218
    eolKeepOut           0  16290      0   4441      0   3831      0    328

(first pass; the M6 and M7 columns hold under 250 together). The run was
still in its fifth pass when this record was written. Run 13 was stopped in its first pass to free the cores for
run 14 and for CI. The GDS, the extracted timing, the views and the whole
sign-off run have not been reached on either.
