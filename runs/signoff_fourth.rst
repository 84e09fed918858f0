Fourth sign-off pass: both revisions after the boundary-skew closure
=====================================================================

The layouts of commit c44a768 (run boundary_skew) were signed off at both levels of the first
revision, and the second revision was built from the same code (commit 3058a1e, which changes
only make rules) and signed off at both levels. Each sign-off run wrote its figures to
``runs/signoff.csv`` (``--record``), since every timing figure moved against signoff_third.

First revision
--------------

``make signoff`` was started in a clean checkout of commit ff14181 (the same layout code). It
rebuilt both levels equal to the working build (the final DEFs of both levels have the same
MD5 sums), and its bank run failed only the record check, on the bank's setup slack, which had
moved from the recorded 45.3 ps to 20.4 ps. That release run was stopped during the top's run,
and the two levels were then signed off with ``--record`` on the working build:

::

   SIGNOFF PASS tcc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's scripts were run in the clean checkout on its own layouts, and the drop of both
levels on the two runs above:

::

   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 53.01% of 9018.4 um2, from 52.94% to 53.06% (target 53%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/tcc_bank/final.def: 1801 of 31021 cells SLVT, 5.8% ok
   build/tcc_top/final.def: 7424 of 52805 cells SLVT, 14.1% ok
   flat_check: timing passed
   flat_check: levels passed
   flat_check: slew passed
   ir_levels: both levels together within 3.0% on every rail

========================================  ==============================  ==============================
figure                                    signoff_third                   signoff_fourth
========================================  ==============================  ==============================
bank setup, func SS                       +45.3 ps                        +20.4 ps
bank hold, FF / SS                        +4.9 / +20.0 ps                 +4.1 / +16.6 ps
top setup, func SS                        +20.8 ps                        +33.8 ps
top hold, FF / SS                         +6.3 / +34.0 ps                 +5.2 / +27.0 ps
flat setup SS, hold FF                    +18.9, +5.0 ps                  +3.4, +4.3 ps
boundary skew SS                          -29.7 to +49.2 ps (14 over)     -20.8 to +17.3 ps (none)
boundary skew FF                          -35.3 to +33.4 ps               -18.3 to +13.0 ps
top clock insertion SS / TT / FF          451 / 335 / 270 ps              411 / 316 / 262 ps
top port registers from the mean          33.8 ps                         16.1 ps
register clock-pin slew, TT               bank 36.8, top 35.6 ps          bank 34.2, top 38.0 ps
static drop, bank + top                   0.32% + 1.78% VDD               0.30% + 1.78% VDD, 0.30% + 1.74% VSS
placed cells, all levels                  112,180                         112,195
========================================  ==============================  ==============================

The bank pays for its port balance in setup: the bank's ECO stage opened at -85.6 ps and
repaired to +3.4 ps on the flow's extraction, and sign-off reads +20.4 ps. Its clock skew
(sign-off's figure) is 76 ps, within the limits, since repair moved some inner registers' clocks.
The flat sessions read the worst slew over every pin of the clock trees at 181.5 ps (SS), at the
input of one leaf buffer in the bank behind a clock gate's root, where the same net carried
100.8 ps or less in signoff_third; the constraints set no limit there, the registers' own clock
pins stay at 34.2 ps (TT), and this is listed as a weakness, not a miss.

The ten worst hold paths of the flat design at FF in the functional mode (core_clk; the same
layouts, one flat session, ``report_checks -path_delay min -group_path_count 10``), all of them
scan inputs inside the banks:

::

   Endpoint                                                       Required  Actual  Slack
   u_bank0/u_preagg.g_entry[9].counts_q[38]$_DFF_P_/SI            279.0     283.3    4.3
   u_bank2/u_preagg.g_entry[9].counts_q[38]$_DFF_P_/SI            272.9     277.2    4.3
   u_bank3/u_preagg.g_entry[9].counts_q[38]$_DFF_P_/SI            273.3     277.6    4.3
   u_bank1/u_preagg.g_entry[9].counts_q[38]$_DFF_P_/SI            278.1     282.5    4.3
   u_bank3/u_expq.g_slot[0].slot_q[18]$_DFF_P_/SI                 272.7     277.8    5.1
   u_bank2/u_expq.g_slot[0].slot_q[18]$_DFF_P_/SI                 272.2     277.3    5.1
   u_bank0/u_expq.g_slot[0].slot_q[18]$_DFF_P_/SI                 278.3     283.4    5.1
   u_bank1/u_expq.g_slot[0].slot_q[18]$_DFF_P_/SI                 277.5     282.6    5.1
   u_bank1/u_expq.g_slot[0].slot_q[8]$_DFF_P_/SI                  276.2     282.2    6.1
   u_bank3/u_expq.g_slot[0].slot_q[8]$_DFF_P_/SI                  271.3     277.4    6.1

The worst hold path of ``apb_clk`` has 13.6 ps.

Second revision
---------------

The second revision's bank strip is 29 rows (run second_revision_strip). Its levels were built
on the working build from commit 3058a1e and signed off with ``--record`` (``tcc_bank-rev2`` and
``tcc_top-rev2`` in ``runs/signoff.csv``). The bank passed, its frozen table against the first
revision's final bank included:

::

   PASS  frozen       4 of 4 items passed, 105 s
   SIGNOFF PASS tcc_bank-rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +41.2 ps at SS, hold +0.8 ps at FF and +23.3 ps at SS, and 0.44% of static drop.
The top passed too, its frozen table against the first revision's final top included:

::

   PASS  frozen       4 of 4 items passed, 217 s
   SIGNOFF PASS tcc_top-rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +7.2 ps at SS, hold +1.2 ps at FF and +25.1 ps at SS, and 1.86% of static drop. The
project's scripts gave:

::

   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 56.35% of 8441.2 um2, from 56.00% to 56.76% (target 56%)
   flat_check: FAIL timing: setup and hold 0 sessions, boundary skew 16 items
   compare_pins: 597 signal pins (255 north, 342 south) and 2 supply pins, north edge 7830 database units lower
   compare_pins: 628 signal pins (259 east, 131 north, 84 south, 154 west) and 2 supply pins, north edge 7830 database units lower
   ir_levels: both levels together within 3.0% on every rail (VDD 0.28% + 1.86%, VSS 0.44% + 1.77%)

Flat setup is +9.1 ps at SS and hold +4.6 ps at FF, but 8 of 16 items in each mode miss the
boundary-skew target: the bank's outputs into the top's export registers at SS (-45.4 to
-56.5 ps) and FF (-31.1 and -32.3 ps), and the steering inputs of banks 0 and 1 at SS (+30.2 and
+30.4 ps). The second revision's bank tree, built anew in the shorter die, spreads its port
registers over 44 ps at SS (302.6 to 346.2 ps), with a branch of export registers late that no
swap of its leaves makes earlier; and its banks come 14 to 22 ps after the top's registers at SS,
which delay cells in front of their clock pins cannot take back. A trial that raised the bank's
other port leaves to the late tenth of them instead of the median left the spread unchanged
(344 to 405 ps on global routes) and was dropped. The item stays in ``signoff/pending``.
