tcc_bank: clock nets across the tag column
==========================================

With 0.312 um M5 straps the routed bank's registers spread over 105 ps of clock arrival at SS
(276.6 to 381.6 ps), against 23 ps after the tree was built (255 to 279 ps on placement
estimates). The spread came in at global routing, where the router's estimate read 128.9 ps of
skew with 22 clock pins over a limit, and the balance step left 124.9 ps (the log lines stand in
tools/logs/tcc_bank_clock_channels.txt).

=====================================  ==============  ==============  ==============
register arrivals, SS                  after the tree  global route    routed
=====================================  ==============  ==============  ==============
all registers                          255 to 279 ps   304 to 426 ps   277 to 382 ps
behind u_rmw.u_write_gate (333)        --              322 to 426 ps   293 to 382 ps
=====================================  ==============  ==============  ==============

The bank in this state (commit 25f75d8) passed its whole sign-off, build/so/tcc_bank-signoff before
this change: SIGNOFF PASS, setup +12.5 ps at SS, hold +7.7 ps at FF, clock skew 97.7 ps, port skew
38.9 ps. The spread mattered at the top, where it put the registers on the two sides of the banks'
data pins up to 74 ps apart in flat timing (tcc_top_boundary_balance).

Cause
-----

M1 to M4 are closed over the tag column and M5 runs north and south only, so a clock net with
sinks in both channels beside the column cannot cross it. The tree builder balanced such nets on
their straight length, and the router took them round the column's foot or top through the
crowded channel mouths. ``clknet_0__08415_`` (the write gate's first net, six pins) was about
116 um on the Steiner estimate and 237 um after global routing, and ``clknet_2_0__f__08415_``,
whose ends lie 24 um apart across the column, was routed down the west channel, under the column
and up the east channel (135 um). The wire delays that grew most all belong to nets that cross the
column (8.6 to 73.0 ps, 18.7 to 78.2 ps, 7.7 to 52.9 ps). The balance step at global routing
cannot undo a structural error of this size (128.9 to 124.9 ps in its rounds).

Trials at global route
----------------------

Spread is that of all register arrivals after the balance step, before repair. The base layout
read 117.0 ps.

==================================================  ===============  ========  ==================================
variant                                             skew (ps)        spread    result
==================================================  ===============  ========  ==================================
balance step judged by skew, 6 rounds               128.9 to 124.9   117.0     no change
balance step without timing, 4 rounds               128.9 to 124.5   116.5     no change
tree buffers at most 20 um apart                    87.6 to 62.4     93.8      insertion 460 to 471 ps
non-default rule on half the tree's levels          134.1 to 115.5   107.1     SS -188.1 ps
clock wires on M2 to M5                             85.2             73.6      10 edges of overflow
largest span of a sink cluster 10 um                128.4            118.8     no change
BUFx8 at the channel mouths                         63.6 to 61.3     49.0      32 edges of overflow
buffers at the far sinks' centroid                  95.2 to 65.5     57.5      SS -149.3 ps
BUFx4f at the channel mouths, dont_touch            53.5 to 47.6     38.0      overflow 0, hold +27.4 ps
==================================================  ===============  ========  ==================================

Without dont_touch on the mouth buffers, the tree builder copied 36 gates of the clock network.

Fix (flow/bank/cts.tcl)
-----------------------

Before the tree is built, every clock net (the root and each clock gate's output) that has sinks in
both channels hands the sinks of the channel where its driver does not stand to a BUFx4f at that
channel's south or north mouth, whichever is nearer, 1.5 um beyond the column's end and 4 um out
from its side. The buffers are dont_touch. Each net of the tree then runs up one channel, where its
estimate holds. The bank has 16 such buffers on 8 nets: the root, the four export-queue slot gates
and the write, read and payload gates.

Result
------

=========================================  =================  =================
figure (ECO stage log, extracted)          before             after
=========================================  =================  =================
SS setup                                   +4.9 ps            +27.3 ps
SS hold                                    +25.0 ps           +19.0 ps
FF hold                                    +8.1 ps            +5.0 ps
router, slew and capacitance violations    0                  0
global-route overflow                      0                  0
register arrivals, SS                      276.6 to 381.6 ps  278.3 to 314.1 ps
write gate's branch, SS                    293 to 381.6 ps    298.4 to 313.1 ps
registers at the data ports, SS            277.2 to 342.0 ps  284.3 to 310.6 ps
=========================================  =================  =================

In sign-off (signoff_second, commit 71934c8) the bank then read setup +45.3 ps, hold +4.9 ps at
FF, clock skew 30.4 ps and port skew 16.3 ps. The tree is about 20 ps deeper (insertion 285 to 309 ps after the tree, against 266 to 287), which
the top's clock-tree stage takes from the bank's .clock files. Hold margins are smaller at both
corners and still met.
