Release 1.0
===========

Both revisions were built from clean checkouts of commit d125566, the first revision in one
clone and the second in another (which builds the first revision's layouts first, equal to the
first clone's: the banks' final DEFs have the same MD5 sum), with ``make signoff`` and ``make
REVISION=2 signoff``. The make targets were called with ``SIGNOFF_ARGS="--release --record"``,
and the sign-off command refused that pair (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``), so each level was then signed off in the same
clone on the same layouts with ``signoff run CONFIG --record``, one run at a time. The project's
scripts ran inside the make targets; the summed drop, which reads the sign-off reports, ran once
these existed. A release run compares its figures with the committed record, so ``signoff run
--release`` followed once these runs' figures were committed (commit 8c1278a, which changes no
layout input), on the same layouts in the same clones, for the banks of both revisions; the tops
were not run with ``--release`` for lack of time:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  frozen       4 of 5 items passed, 99 s
   SIGNOFF FAIL tcc_bank-rev2 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

The second revision's bank fails at the release bars only on its open frozen logic item, as an
open row must.

First revision
--------------

::

   SIGNOFF PASS tcc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tcc_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_check: timing passed
   flat_check: levels passed
   func/SS      43061 clock tree pins, worst 89.5 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   func/FF      43061 clock tree pins, worst 86.0 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   flat_check: slew passed
   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 53.01% of 9018.4 um2, from 52.94% to 53.06% (target 53%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/tcc_bank/final.def: 1534 of 30945 cells SLVT, 5.0% ok
   build/tcc_top/final.def: 7760 of 52419 cells SLVT, 14.8% ok
   ir_levels: both levels together within 3.0% on every rail

The lock check is not applicable in a clone that has no locked files beside it; ``signoff lock``
in the project's own checkout gives ``LOCK PASS`` (0 of 2 locked files missing or changed).

=========================================  ==============================  ==============================
figure                                     signoff_fourth                  release_1_0
=========================================  ==============================  ==============================
bank setup, func SS                        +20.4 ps                        +15.6 ps
bank hold, FF / SS                         +4.1 / +16.6 ps                 +7.1 / +22.9 ps
top setup, func SS                         +33.8 ps                        +20.4 ps
top hold, FF / SS                          +5.2 / +27.0 ps                 +0.6 / +26.3 ps
flat setup SS, hold FF                     +3.4, +4.3 ps                   +12.8, +3.7 ps
boundary skew SS                           -20.8 to +17.3 ps (none over)   -24.9 to +17.8 ps (none over)
boundary skew FF                           -18.3 to +13.0 ps               -18.9 to +24.9 ps
bank registers against the top's mean      -3.3 to +5.7 ps SS              -1.3 to +12.1 ps SS, +4.6 to +15.4 ps FF
worst clock-path transition, flat          181.5 ps SS (no limit)          89.5 ps SS, 86.0 ps FF (limit 100 ps)
top clock insertion SS / TT / FF           411 / 316 / 262 ps              427 / 327 / 269 ps
top port registers from the mean           16.1 ps                         26.8 ps
register clock-pin slew, TT                bank 34.2, top 38.0 ps          bank 37.0, top 46.8 ps
static drop, bank + top                    0.30% + 1.78% VDD               0.30% + 1.78% VDD, 0.34% + 1.74% VSS
top's own cells after synthesis            17,712                          17,573
placed cells, all levels                   112,195                         112,056
=========================================  ==============================  ==============================

Second revision
---------------

::

   SIGNOFF OPEN tcc_bank-rev2 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record
     fail logic: 7706 changes: residence[0] (its cell or an input differs), ...
   SIGNOFF OPEN tcc_top-rev2 (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
   PASS  frozen       5 of 5 items passed
   OPEN  levels       fail tcc_bank: build/rev2/so/tcc_bank-signoff/report.json says OPEN
   flat_check: FAIL timing: setup and hold 0 sessions, boundary skew 12 items
     func/SS u_bank1 output: 1259 paths, -49.6 to 5.7 ps MISS
     func/FF u_bank3 input: 1624 paths, -30.4 to -8.2 ps MISS
   flat_check: levels passed
   func/SS      43155 clock tree pins, worst 150.5 ps at u_bank0/clock_slew_2_clkbuf_0__08418_/A, limit 100 ps MISS
   flat_check: FAIL slew: 4 misses
   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 56.35% of 8441.2 um2, from 56.00% to 56.76% (target 56%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/rev2/tcc_bank/final.def: 1920 of 32831 cells SLVT, 5.8% ok
   build/rev2/tcc_top/final.def: 9178 of 59137 cells SLVT, 15.5% ok
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   ir_levels: both levels together within 3.0% on every rail

=========================================  ==============================  ==============================
figure                                     signoff_fourth                  release_1_0
=========================================  ==============================  ==============================
bank setup SS, hold FF                     +41.2, +0.8 ps                  +32.3, +3.2 ps
top setup SS, hold FF                      +7.2, +1.2 ps                   +28.7, +8.6 ps
flat setup SS, hold FF                     +9.1, +4.6 ps                   +17.7, +4.6 ps
boundary skew, items over 30 ps            16 of 32 (-56.5 ps worst)       12 of 32 (-49.6 ps worst)
bank port registers, SS                    302.6 to 346.2 ps               303.5 to 353.2 ps
worst clock-path transition, flat SS       168.0 ps (no limit)             150.5 ps (limit 100 ps)
frozen, bank / top                         ports, pins, order / same       logic fails (7,706) / logic passes
static drop, VDD and VSS summed            2.14%, 2.21%                    2.15%, 2.22%
=========================================  ==============================  ==============================

The top's frozen table now keeps the logic and passes: its chains are the first revision's and
its repair keeps the logic in both revisions. The bank's second revision is placed, stitched and
clocked anew; its port registers spread as before, and the boundary skew and the clock-path
transition stay open (runs boundary_skew and clock_transition).

Open items of the second revision, with their figures, stand in ``signoff/pending``: the flat
boundary skew (12 of 32 items over 30 ps), the clock-path transition (150.5 ps at SS) and the
bank's frozen logic. The second revision is therefore not signed off.

Hand-off
--------

The hand-off views of both revisions were written in the second clone from these layouts (the
first revision's with the first clone's sign-off runs, whose layouts are the same files), and read
back in a parent that holds only ``tcc_top``:

::

   views: tcc_bank 17 views present, 597 ports (266 in, 331 out) alike in the LEF and 3 Liberty views
   views: tcc_top 17 views present, 628 ports (295 in, 333 out) alike in the LEF and 3 Liberty views
   readback: every port group within 5 ps of sign-off, no unconstrained endpoint   (first revision, gaps up to 2.7 ps)
   readback: every port group within 5 ps of sign-off, no unconstrained endpoint   (second revision, gaps up to 1.4 ps)

In the first clone ``make handoff`` stopped at the second revision's views, which its pin tables
compare and which that clone had not built; the first revision's views it had written read back
with the same figures.
