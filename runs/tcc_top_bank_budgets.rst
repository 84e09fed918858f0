tcc_top: port budgets of the bank
=================================

The bank's port budgets are the part of the cycle that the top spends outside the bank. They were
measured on the placed top: in a trial session every path from a top register to a bank input, and
from a bank output to a top register, was held to 300 ps, and placement repair was run against
that bound at the slow corner with ideal clocks. The bank stood as its abstract without a timing
view, first a stand-in of the estimated size with evenly spread pins, then an abstract of the placed
bank (75.870 x 190.620 um) with its own pins.

The steering and walk buses leave one register stage in the channel between the two middle banks
and reach all four banks, so their longest path is the one to the far end of bank 3::

   u_bank3/stb_bytes[4] (tcc_bank)       300.0  329.3  -29.3 (VIOLATED)

The export records of banks 1 to 3 go straight into the arbiter, and the worst of them, a valid
into the arbiter's credit count, needs 308 ps with the register's setup time and the clock
uncertainty::

   u_export_arb.count_q[3][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  235.2  242.7   -7.5 (VIOLATED)

With 30 ps for the skew between the top's and the bank's registers, which the clock plan allows,
and about 50 ps for routing, the budgets follow.

=====================================================  ==========  ==========  ==================
bank ports                                             stand-in    placed      budget (outside)
=====================================================  ==========  ==========  ==================
inputs (``stb_*``, ``cfg_residence``, ``walk_*``,      323 ps      329 ps      410 ps (43%)
``bex_credit``, ``core_rst_n``)
outputs (``stb_credit``, ``walk_credit``, ``bex_*``)   259 ps      308 ps      390 ps (41%)
``scan_*`` and ``test_mode``, functional mode          not run     not run     283 ps (30%)
every port, shift mode                                 not run     not run     4.0 ns
=====================================================  ==========  ==========  ==================

Every minimum is 0. A budget of half the period on both sides, as the bank's constraints hold now,
leaves the top more than it needs and the bank less. The figures rest on estimated wires and ideal
clocks, so they are estimates to be measured again after the clock tree.
