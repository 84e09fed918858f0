Second revision: the strip sized from the first revision's placement
====================================================================

Run second_revision measured the second revision's bank at 55.8% by the specification's own
definition, short of the 56% that the strip must reach. The strip of 25 rows had been sized in the
floorplan from its estimate of the first revision's cell area (53% of the free area), not from a
measurement. The floorplan now sizes it from the cell area of the first revision's detailed
placement, read from that placement's DEF, less a margin for the second revision's own placement
(specification, Second revision). The trials below were placed on a copy of the release build of
the first revision, four threads each, and the final layouts of both levels were built from a
clone at commit 1dc4753.

Margin
------

The second revision's cell area at detailed placement is not the first revision's. With the old
strip it came out 0.58% lower (4,752.6 against 4,780.4 um2): the shorter rows hold fewer taps and
the shorter wires take fewer repair buffers. Placing the bank at several depths and settings showed
that the shortfall also scatters from one outline to the next:

=========  =============  ===============  ===========  ===========  ===========  ==============
strip      mouths (um)    target density   cell area    shortfall    own figure   route
=========  =============  ===============  ===========  ===========  ===========  ==============
25 rows    10             0.66             4,752.6      0.58%        55.78%       routed before
26 rows    10             0.66             4,731.6      1.02%        55.66%       not routed
27 rows    10             0.66             4,772.6      0.16%        56.27%       2,959 markers
28 rows    10             0.66             4,775.6      0.10%        56.44%       not routed
27 rows    20             0.70             4,739.0      0.87%        55.88%       stopped
29 rows    10             0.66             4,775.9      0.09%        56.58%       5,688 markers
29 rows    20             0.66             4,756.7      0.50%        56.35%       clean
=========  =============  ===============  ===========  ===========  ===========  ==============

A margin of 0.6%, taken first from the 25-row figure, gave 27 rows. That bank reached 56.27% but
did not route, and the 26-row bank shows that a strip sized that tightly can miss 56% on its own
placement. The margin is 1.1%, above the largest shortfall seen, which gives 29 rows:

::

   floorplan: first revision placed 4780.4 um2 of cells in 9018.4 um2 free, 53.01%
   floorplan: revision 2, core 73.710 x 209.790 um, die 75.870 x 211.950 um, north strip 7.830 um (second revision edge at y 210.870)

Routing
-------

At 27 rows with the first revision's 10 um mouths, global routing left 3 gcell edges over capacity
and the detailed router stopped with 1,811 markers, all in the west channel just above the tag
column's foot and just below its top:

::

   [WARNING DRT-9910] 1811 violations are left after 6 rounds; this call does not close the route.
     39 at ( 23.18 37.67 ) - ( 24.25 38.76 ): more nets than tracks

At 29 rows with 10 um mouths it was worse (8 edges over, 5,688 markers). The channels of the second
revision hold more cells than the first's (a cell density of about 0.40 against 0.27 above the tag
column's foot), since the north part of the core is smaller. Mouths of 20 um, for the second
revision alone, keep global placement out of those places: the 29-row bank routed with no overflow
and no marker, so the second revision no longer lets global routing end with an overflow. At 27
rows the longer mouths alone were not enough (1,922 markers).

Checks
------

The floorplan check now holds utilization to the window that rounding to rows leaves, in place of
+-2 points, checks the strip against the first revision's figures, and runs on the detailed
placement, where utilization is defined. It found that repair at detailed placement drives part
of the scan-enable tree through clock inverters (CKINVDCx20), which it now follows as inverters.

::

   check_floorplan: ok   utilization: 53.01% of 9018.4 um2, from 52.94% to 53.06% (target 53%)
   check_floorplan: ok   utilization: 56.35% of 8441.2 um2, from 56.00% to 56.76% (target 56%)
   check_floorplan: ok   strip: 29.00 rows, 29 needed for 4780.4 um2 of cells in 9018.4 um2 (first revision), less 1.1%

The case in tests/cases/floorplan raises the north edge of a placed bank by one row
(``make bank-check-strip-broken``). It fails in both revisions:

::

   check_floorplan: FAIL utilization: 52.89% of 9038.3 um2, from 52.94% to 53.06% (target 53%)
   check_floorplan: ok   utilization: 56.22% of 8461.1 um2, from 56.00% to 56.76% (target 56%)
   check_floorplan: FAIL strip: 28.00 rows, 29 needed for 4780.4 um2 of cells in 9018.4 um2 (first revision), less 1.1%

In the second revision the same cells in a core one row taller still reach 56.22%, inside the
window, so only the strip item fails there. A real placement one row short can miss 56%: the
26-row bank above, checked against the 27-row settings, gave
``FAIL utilization: 55.66% of 8500.9 um2, from 56.00% to 56.47%``.

The pin comparison passed on the floorplans and on the final layouts of both levels:

::

   compare_pins: 597 signal pins (255 north, 342 south) and 2 supply pins, north edge 7830 database units lower
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   compare_pins: 628 signal pins (259 east, 131 north, 84 south, 154 west) and 2 supply pins, north edge 7830 database units lower
   compare_pins: every west, east and south pin in place, every north pin moved with the edge

The frozen tables of the second revision's sign-off configurations, run alone against the first
revision's final DEF of each level:

::

   PASS  frozen       4 of 4 items passed, 49 s      (tcc_bank-rev2: ports, pins, pin_order)
           note: pins: frozen.except allows 255 changes
   PASS  frozen       4 of 4 items passed, 113 s     (tcc_top-rev2: ports, pins, pin_order)
           note: pins: frozen.except allows 131 changes

A first trial with every item showed why the others are left out. Logic failed on 7,748 of the
bank's 7,770 scan flip-flops and 6,738 of the top's 6,767: their scan inputs come from other flops,
because the chains are stitched by placement. Netlist, clock tree, placement, base layers and
outline failed as the new outline implies.

Results
-------

=================================  ===================  ===================
figure                             25-row strip         29-row strip
=================================  ===================  ===================
strip sized from                   floorplan estimate   first revision's
                                                        placement, less 1.1%
bank outline (um)                  75.870 x 213.030     75.870 x 211.950
top outline (um)                   428.544 x 234.090    428.544 x 233.010
bank cell area, detailed place     4,752.6 um2          4,756.7 um2
bank utilization (own figure)      55.78%               56.35%
channel mouths                     10 um                20 um
bank global-route overflow         1 edge               0
bank and top router markers        0, 0                 0, 0
kept pins                          597 bank, 628 top    597 bank, 628 top
=================================  ===================  ===================

The flow's own timing of the 29-row layouts: bank after its ECO stage +25.5 ps setup at SS and
+8.2 ps hold at FF (first revision +27.3 ps and +5.0 ps), top at its final stage +18.7 ps and
+3.6 ps (first revision +17.2 ps and +10.0 ps).

The first revision is unchanged: its floorplans of both levels, rerun with each version of the
floorplan script, and its bank's placement, rebuilt from there, are equal byte for byte to the
release build's.

Not run on the 29-row layouts: the whole sign-off of either level, with its IR drop on the moved
top grid and bumps; the project's sign-off scripts (flat timing, scan flush, four-state reset,
SLVT, IR of both levels); the equivalence proof. Sign-off's goals check measured no outline
figure when run alone, so the outlines rest on the DEF files' die areas. One trial went astray:
a setting given on the command line of ``make REVISION=2`` is passed on to the first revision's
make, which rebuilt the first revision's bank placement with 20 um mouths; that build was
restored from the release build before the runs above. The same make also synthesized the first
revision's netlists again, since its thread count and view path differed from the release run's;
both came out equal to the release build's.
