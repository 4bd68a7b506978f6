ARQOS after the blanking fall
=============================

A testbench probe on the RTL of 88b413e (rtl/ of release 1.0, which the
1.1 patch leaves unchanged in the scheduler, the readout and the
scoreboard's frontier) found ``m_axi_arqos`` urgent for a few cycles
just after ``pix_vblank`` fell, while at least 370 pixels were buffered
by the specification's rule and DEADLINE was 256. The probe is a copy of
the testbench with a monitor on internal signals, built with Verilator;
it is not part of the repository.

Cause
-----

The scheduler adds VBLANK_CREDIT to ``ro_buffered_pixels`` while
``vblank_core`` is high (rtl/hydrus_sched.sv, line 159). A step of the
scoreboard's ``landed_ahead`` passes six registers in the readout before
it reaches that sum (``frontier``, ``tracked``, the two buffered-pixel
stages, ``tiles_ahead`` and ``ro_buffered_pixels``, rtl/hydrus_readout.sv
lines 631 to 694), while the credit takes one. A band is counted only up
to its first tile that has not landed, so the count jumps by three band
lines when that tile lands (168 pixels on 11x14 tiles, 144 on 9x12). When
that tile lands less than six cycles before ``vblank_core`` falls, the
sum loses the credit before it gains the jump, and for one or two cycles
it reads about 200 pixels. ``m_axi_arqos`` then carries QOS.urgent for
the 4 cycles until the next burst. The specification allows a delay of a
few cycles and an understatement by part of a tile, so this is a design
error. The earlier suspicion, a restart of the frontier count at a band
change, was not confirmed: in every run that restart fired only while the
old band had not landed.

Trace at 90 degrees on 11x14 tiles, memory latency 20 cycles, clean
memory, ``pix_vblank`` high for 200 ns:

=====  ===========  ============  ==================  ===============  ======
cycle  vblank_core  landed_ahead  ro_buffered_pixels  buffered_pixels  urgent
=====  ===========  ============  ==================  ===============  ======
360    1            28            198                 712              0
365    0            29            196                 712              0
366    0            29            370                 196              0
367    0            29            370                 370              1
368    0            30            368                 370              0
=====  ===========  ============  ==================  ===============  ======

Reach
-----

A sweep of 12,040 probe runs (90 and 270 degrees, 9x12 and 11x14 tiles,
mirror on and off, memory latency 10 to 150 cycles, ``pix_vblank`` high
for 100 to 700 ns in 2 ns steps) met 43 blanking falls with the false
urgent window, and the testbench's qos check failed in 13 of those runs.
The twelve testbench runs of sign-off do not meet it.

Candidate fix
-------------

Holding the credit for six ``clk_core`` edges after ``vblank_core`` falls
(a 6-bit shift register of ``vblank_core`` and an OR in
rtl/hydrus_sched.sv) removed every window in the same sweep, and the
testbench's twelve runs passed with identical qos judgements (255 urgent,
229 normal). It is not in either release: rtl/ stays at release 1.0, and
the fix would change the scheduler's cells in the layout. Coverage,
mutants, gate-level simulation, the four-state check and synthesis were
not run with it. The shift register would run on the gated ``ss`` clock,
and a credit held across an ``ss`` closure was not tested.

Fix in release 1.2
------------------

Release 1.2 holds the credit for eight edges after ``vblank_core`` falls,
on ungated ``clk_core`` (runs/rtl_changes.rst, change 11). Six edges, the
candidate above, cleared the bench from zeros but not from gatesim's random
starts, because a beat that lands at the fall also passes the R port and
landing registers. test=qos now has blanking-fall trials (the band's last
tile released 6 cycles before to 5 cycles after the fall) that failed on
d5a1900 and pass on the release.
