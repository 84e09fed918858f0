Second revision: both levels without the banks' north strip
=============================================================

The second revision lays out the first revision's synthesized netlists of both levels
(``make REVISION=2``, build/rev2). Each bank gives up its north strip of 25 rows (6.750 um), which
raises its utilization from 53% to 56%, and the top loses the same depth. The first revision's
floorplan, layouts and views came out equal byte for byte with the second revision's changes in
the flow.

Pins
----

The first trial ran the bank's pin placer in the shorter die with the first revision's regions.
The new pin comparison script found nearly every pin elsewhere:

::

   compare_pins: moved bex_credit (south): ('M5', (24288, 0, 24312, 84)) to ('M3', (23688, 0, 23706, 37))
   compare_pins: FAIL 582 of 597 pins are not where the first revision puts them

The pin placer assigns pins by their connections, and in a die of another height it assigns them
differently, even on the south edge. The second revision's floorplan therefore takes every bank
pin from the first revision's floorplan, with the north ones lowered by the strip. The top's pins
are placed by fixed rules from the banks' south edge and need no change.

::

   compare_pins: 597 signal pins (255 north, 342 south) and 2 supply pins, north edge 6750 database units lower
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   compare_pins: 628 signal pins (259 east, 131 north, 84 south, 154 west) and 2 supply pins, north edge 6750 database units lower
   compare_pins: every west, east and south pin in place, every north pin moved with the edge

Bank routing
------------

With the first revision's target density of 0.62, global routing of the bank left 4 gcell edges
over capacity, all horizontal, at the pin edges of the east channel (x 45.0 to 45.6 um and 57.6 to
58.1 um, y 41 to 58 um), where way 1's tag and record pins face each other. At 56% the placer had
less room over the utilization than at 53% (0.62 / 0.53 = 1.17), so the density was raised to
keep the same ratio (0.66). That left one edge, of no capacity, on one net:

::

   violation type: Horizontal congestion
           srcs: net:net2203
           comment: capacity:0 usage:1 congestion:1
           bbox = (29.0700, 91.2000) - (29.6400, 91.7700) on Layer -

The net is driven by a repair inverter in the west channel at the height of the closed gap
between the two tag macros, and its four loads stand below the tag column's foot. The detailed
router routed it, and the whole bank, with no violation, so the flow lets the second revision go
on past this one edge (BANK_ALLOW_OVERFLOW, set for the second revision only).

Top grid
--------

The first sign-off run of the second revision's top (commit fb5c560) passed every check but ir:

::

   FAIL  ir           1 of 2 items passed, 946 s
           fail drop/VDD: 2.32 % (at most 2), 16.2 mV at u_bank0 (51.786, 119.482)

Sign-off draws each bank's current from the middle of its pins, which lies 3.375 um lower in the
second revision, while the top's M8 and M9 pattern had stayed where it was. The nearest VDD stack
from M8 down to the bank's M5 pins came 2.48 um from that middle, against 0.89 um in the first
revision (12.4 mV there), and the worst drop of every bank sat at that point. The pattern's offset
is now set from the banks' middle (commit 88fd01e), so that the second revision's grid stands
against the banks as the first revision's does; the first revision's grid is unchanged, its power
grid DEF equal byte for byte. The bumps were generated again on the moved M9 straps (468 VDD and
345 VSS feed points, against 432 and 390).

Results
-------

Both levels of the second revision were signed off whole on the working build, the bank at commit
fb5c560 and the top at commit f40e9fe, with ``--record`` (runs/signoff.csv, names tcc_bank-rev2
and tcc_top-rev2), and the project's scripts were run with ``make REVISION=2 signoff-scripts``:

::

   SIGNOFF PASS tcc_bank-rev2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tcc_top-rev2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   signoff-scripts: FAIL signoff-flat-timing

lock reads N/A because these runs were made in a separate checkout, where no locked copy of the
limits is found, and record because each run wrote the level's first rows.

=================================  ===================  ===================
figure                             first revision       second revision
=================================  ===================  ===================
bank outline (um)                  75.870 x 219.780     75.870 x 213.030
top outline (um)                   428.544 x 240.840    428.544 x 234.090
bank utilization (own figure)      53.0%                55.8%
bank setup, SS                     +45.3 ps             +42.9 ps
bank hold, FF                      +4.9 ps              +2.4 ps
top setup, SS                      +20.8 ps             +18.6 ps
top hold, FF                       +6.3 ps              +9.2 ps
flat setup SS, hold FF             +18.9 ps, +5.0 ps    +11.6 ps, +2.1 ps
static drop, bank and top, VDD     0.30% + 1.78%        0.25% + 1.87%
static drop, bank and top, VSS     0.32% + 1.74%        0.39% + 1.79%
SLVT share, bank and top           5.9%, 15.0%          5.9%, 15.0%
DRC, LVS                           clean                clean
global-route overflow, bank        0                    1 (routed clean)
pins kept                          --                   597 bank, 628 top
=================================  ===================  ===================

The first revision's figures are those of signoff_third. Every other script of the second
revision passed (scan flush of 8 and 40 chains, four-state reset, utilization, channels of
10.098 um, SLVT, IR of both levels, pins). Flat boundary skew misses 30 ps on 10 of 32 items, all
on the bank outputs into the arbiter's slots: at SS banks 1 to 3 (-40.2 to -51.3 ps), at FF banks
2 and 3 (-30.1 and -36.0 ps).

Not run for the second revision: a release run from a clean checkout, and the flow's equivalence
proof of its netlists (sign-off's equiv and rtl checks passed at both levels).
