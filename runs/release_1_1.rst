Release 1.1
===========

Run release_1_1 built both revisions in one clone of the project on this machine (2026-12-26),
with a build folder that started empty, in two steps.

At commit e79a792 (13:34 to 15:56 UTC):

1. ``make THREADS=8 all``: the first revision's levels to GDS;
2. ``make SO_THREADS=6 signoff SIGNOFF_ARGS=--release``: the first revision's sign-off at the
   release bars, bank then top, and the project's own scripts; then ``make handoff``, ``make
   handoff-readback`` and ``make top-routed-picture``; beside it ``make REVISION=2 THREADS=8 all``,
   the second revision's levels to GDS;
3. ``make REVISION=2 SO_THREADS=6 signoff SIGNOFF_ARGS=--record``: the second revision's sign-off
   and scripts. Its layouts had moved (runs/boundary_skew.rst, attempt d, and
   runs/clock_transition.rst), so this run wrote the second revision's rows of
   ``runs/signoff.csv`` and compared none; the file is committed as it wrote it. Then
   ``signoff run signoff/rev2/tcc_bank.toml --release``.

That sign-off found one pin over its slew limit in the second revision's top
(``load_slew31171/A``, 365.5 ps at SS against 320 ps: a 30 um net that the router had led along
the die's south edge). Commit dc0e262 makes the top's ECO route such nets again. The clone was
moved to that commit (a fast-forward, no other file changed) and make redid the stages whose
inputs had changed, from 15:35 UTC (the bank run of step 3 still going beside it):

4. ``make THREADS=8 all`` and ``make REVISION=2 THREADS=8 all``: the top's ECO and final stages of
   both revisions;
5. ``signoff run signoff/rev2/tcc_top.toml --release`` on the second revision's new top, into the
   folder that the hand-off reads, then ``make REVISION=2 signoff-scripts`` (a first run beside it
   failed its IR item, whose report that run was writing anew, and was run again after it);
6. ``make REVISION=2 handoff`` and ``make REVISION=2 handoff-readback``.

Final DEF MD5 sums:

=========================  ==================================  ==================================
level                      commit e79a792                      commit dc0e262
=========================  ==================================  ==================================
tcc_bank                   fbb22f1a9cd722ce6943e3eb834a3f71    the same (and that of release 1.0)
tcc_top                    d7db5aa307ffe83853cc108fd0e34a6e    the same
tcc_bank, second revision  973bed9332021bc809c07768528e23b6    the same
tcc_top, second revision   fe65f150a01c54a7620c2c29e754b8b3    e385fcc2ebf86006f84ffb762fb638ba
=========================  ==================================  ==================================

Every layout of release 1.1 is therefore the output of commit dc0e262, and every sign-off run
below read the layout it names. The first revision's runs and the second revision's bank runs
were made at commit e79a792 on layouts that commit dc0e262 reproduces byte for byte. The first
revision's record item compared its figures with ``runs/signoff.csv`` as release 1.0 left it,
and passed. The second revision's new top was compared with the rows that step 3 wrote from its
layout before the reroute.

Commit f7aa4ff, after the release, only gathers the bank ECO's refill and extraction into one
procedure. Both revisions' banks, rebuilt from their ECO stage at that commit in a working build,
gave the same final DEFs (MD5 fbb22f1a and 973bed93); the tops do not read that script.
Commit 3f586eb adds an option, off by default, for a second-revision bank derived from the first
revision's final layout (run second_revision_derived_netlist), and touches the bank's stitch,
tree, global-route and Makefile scripts behind that option. Both revisions' banks, rebuilt with
those scripts from their stitch stage in a working build (eight threads), gave the same final DEFs
again; the Makefile was changed after that rebuild only in a comment and in a route setting that
writes the same settings file (checked equal for both revisions). Commits c271ff9 and d5eae55 add
the option ``BANK_FROM_SECOND`` and two top steps behind options, all off by default (run
shared_bank); both revisions' levels rebuilt at commit d5eae55 from a copy of this build gave the
same four final DEFs.

The lock check is not applicable in a clone that has no locked files beside it; ``signoff lock``
in the project's own checkout gives ``LOCK PASS``. Its N/A line, which names the folder of the
locked files, is left out of the excerpts below, and lines longer than the page are cut (``...``).

First revision
--------------

``signoff run signoff/tcc_bank.toml --release``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 22 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 102 s
   PASS  crossings    2 of 2 items passed, 187 s
   PASS  macros       11 of 11 items passed, 198 s
   PASS  routing      6 of 6 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  slack        36 of 36 items passed, 306 s
   PASS  corners      11 of 11 items passed, 306 s
   PASS  rtl          6 of 6 items passed, 358 s
   PASS  coverage     3 of 3 items passed, 522 s
   PASS  power        3 of 3 items passed, 613 s
   PASS  bench        15 of 15 items passed, 797 s
   PASS  ir           2 of 2 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 848 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  mutants      2 of 2 items passed, 950 s
   PASS  exceptions   3 of 3 items passed, 964 s
   PASS  clocks       10 of 10 items passed, 965 s
   PASS  constrained  19 of 19 items passed, 965 s
   PASS  sdc          20 of 20 items passed, 965 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tcc_top.toml --release``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  structure    7 of 7 items passed, 47 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  rtl          6 of 6 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  grid         7 of 7 items passed, 342 s
   PASS  placement    4 of 4 items passed, 391 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  corners      11 of 11 items passed, 456 s
   PASS  slack        36 of 36 items passed, 457 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  gatesim      24 of 24 items passed, 565 s
   PASS  lvs          7 of 7 items passed, 652 s
   PASS  exceptions   3 of 3 items passed, 656 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  constrained  19 of 19 items passed, 656 s
   PASS  sdc          21 of 21 items passed, 657 s
   PASS  macros       15 of 15 items passed, 657 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  routing      6 of 6 items passed, 1110 s
   PASS  mutants      2 of 2 items passed, 1384 s
   PASS  drc          3 of 3 items passed, 2255 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tcc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's scripts on the same layouts (``make signoff-scripts``, inside ``make signoff``):

::

   flat_check: timing passed
   flat_check: levels passed
   func/SS      43081 clock tree pins, worst 89.6 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   func/FF      43081 clock tree pins, worst 86.1 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   shift/SS     43081 clock tree pins, worst 89.6 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   shift/FF     43081 clock tree pins, worst 86.1 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   flat_check: slew passed
   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 53.01% of 9018.4 um2, from 52.94% to 53.06% (target 53%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/tcc_bank/final.def: 1534 of 30945 cells SLVT, 5.0% ok
   build/tcc_top/final.def: 7769 of 52430 cells SLVT, 14.8% ok
   ir_levels: both levels together within 3.0% on every rail
   signoff-scripts: all passed

Second revision
---------------

``signoff run signoff/rev2/tcc_bank.toml --record`` (inside ``make REVISION=2 signoff``):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  grid         7 of 7 items passed, 63 s
   OPEN  frozen       4 of 5 items passed, 122 s
           fail logic: 7706 changes: residence[0] (its cell or an input differs), residence[10] (its cell or an input ...
   PASS  lvs          7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  crossings    2 of 2 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  macros       11 of 11 items passed, 274 s
   PASS  routing      6 of 6 items passed, 399 s
   PASS  bench        15 of 15 items passed, 553 s
   PASS  power        3 of 3 items passed, 798 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  gatesim      24 of 24 items passed, 888 s
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  constrained  19 of 19 items passed, 944 s
   PASS  clocks       10 of 10 items passed, 945 s
   PASS  sdc          20 of 20 items passed, 945 s
   PASS  mutants      2 of 2 items passed, 977 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tcc_bank-rev2 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, level...

``signoff run signoff/rev2/tcc_bank.toml --release``, on the same layout. At the release bars
nothing may be open, so the open frozen logic item fails the bank:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  crossings    2 of 2 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 143 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  grid         7 of 7 items passed, 279 s
   FAIL  frozen       4 of 5 items passed, 471 s
           fail logic: 7706 changes: residence[0] (its cell or an input differs), residence[10] (its cell or an input ...
   PASS  placement    4 of 4 items passed, 490 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  coverage     3 of 3 items passed, 663 s
   PASS  parasitics   3 of 3 items passed, 708 s
   PASS  electrical   13 of 13 items passed, 708 s
   PASS  corners      11 of 11 items passed, 709 s
   PASS  slack        36 of 36 items passed, 709 s
   PASS  power        3 of 3 items passed, 801 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  macros       11 of 11 items passed, 969 s
   PASS  bench        15 of 15 items passed, 1123 s
   PASS  exceptions   3 of 3 items passed, 1359 s
   PASS  clocks       10 of 10 items passed, 1359 s
   PASS  constrained  19 of 19 items passed, 1360 s
   PASS  sdc          20 of 20 items passed, 1360 s
   PASS  drc          3 of 3 items passed, 1412 s
   PASS  gatesim      24 of 24 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tcc_bank-rev2 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, lev...

``signoff run signoff/rev2/tcc_top.toml --record``, on the top of commit e79a792 (inside ``make
REVISION=2 signoff``; kept because it found the slew miss):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 106 s
   PASS  rtl          6 of 6 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 163 s
   PASS  placement    4 of 4 items passed, 165 s
   PASS  bench        16 of 16 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  frozen       5 of 5 items passed, 249 s
   FAIL  electrical   7 of 13 items passed, 431 s
           fail slew/func/SS: 1 pins over; worst load_slew31171/A 0.3655 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst load_slew31171/A 0.3582 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst load_slew31171/A 0.3545 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew31171/A 0.3655 ns (at most 0.32)
           fail slew/shift/TT: 1 pins over; worst load_slew31171/A 0.3582 ns (at most 0.32)
           fail slew/shift/FF: 1 pins over; worst load_slew31171/A 0.3545 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 432 s
   PASS  slack        36 of 36 items passed, 438 s
   PASS  corners      11 of 11 items passed, 439 s
   PASS  grid         7 of 7 items passed, 491 s
   PASS  power        4 of 4 items passed, 518 s
   PASS  lvs          7 of 7 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 682 s
   PASS  exceptions   3 of 3 items passed, 696 s
   PASS  clocks       16 of 16 items passed, 697 s
   PASS  constrained  19 of 19 items passed, 697 s
   PASS  sdc          21 of 21 items passed, 698 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  macros       15 of 15 items passed, 936 s
   PASS  routing      6 of 6 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1583 s
   PASS  drc          3 of 3 items passed, 2487 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail tcc_bank: build/rev2/so/tcc_bank-signoff/report.json says OPEN [open: listed at the block's level]
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tcc_top-rev2 (not signed off): 27 passed; failed: electrical; open: levels; not applicable: lock, ante...

``signoff run signoff/rev2/tcc_top.toml --release``, on the top of commit dc0e262:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 59 s
   PASS  crossings    7 of 7 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  rtl          6 of 6 items passed, 193 s
   PASS  frozen       5 of 5 items passed, 219 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  bench        16 of 16 items passed, 333 s
   PASS  placement    4 of 4 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 381 s
   PASS  electrical   13 of 13 items passed, 481 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  power        4 of 4 items passed, 488 s
   PASS  slack        36 of 36 items passed, 489 s
   PASS  corners      11 of 11 items passed, 490 s
   PASS  macros       15 of 15 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 637 s
   PASS  exceptions   3 of 3 items passed, 716 s
   PASS  clocks       16 of 16 items passed, 720 s
   PASS  constrained  19 of 19 items passed, 720 s
   PASS  sdc          21 of 21 items passed, 720 s
   PASS  ir           2 of 2 items passed, 824 s
   PASS  routing      6 of 6 items passed, 911 s
   PASS  gatesim      24 of 24 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  drc          3 of 3 items passed, 2395 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail tcc_bank: build/rev2/so/tcc_bank-signoff/report.json says OPEN [open: listed at the block's level]
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tcc_top-rev2 (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, rebuilt, faul...

The project's scripts on the layouts of commit dc0e262 (``make REVISION=2 signoff-scripts``):

::

   flat_check: timing passed
   flat_check: levels passed
   func/SS      43245 clock tree pins, worst 91.3 ps at u_bank0/u_expq.u_head_gate.u_icg/CLK, limit 100 ps ok
   func/FF      43245 clock tree pins, worst 88.0 ps at u_bank0/u_expq.u_head_gate.u_icg/CLK, limit 100 ps ok
   shift/SS     43245 clock tree pins, worst 91.3 ps at u_bank0/u_expq.u_head_gate.u_icg/CLK, limit 100 ps ok
   shift/FF     43245 clock tree pins, worst 88.0 ps at u_bank0/u_expq.u_head_gate.u_icg/CLK, limit 100 ps ok
   flat_check: slew passed
   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 56.35% of 8441.2 um2, from 56.00% to 56.76% (target 56%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/rev2/tcc_bank/final.def: 1924 of 32831 cells SLVT, 5.9% ok
   build/rev2/tcc_top/final.def: 9738 of 59060 cells SLVT, 16.5% ok
   ir_levels: both levels together within 3.0% on every rail
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   signoff-scripts: all passed

Hand-off
--------

The views of both revisions were written in the same clone from these layouts and sign-off runs,
and read back in a parent that holds only ``tcc_top`` (``make REVISION=R handoff`` and ``make
REVISION=R handoff-readback``). The first revision's were written at commit e79a792 and its
``make handoff`` was run once more after the move, when it took the second revision's new top
for the pin comparison and rewrote nothing else:

::

   views: tcc_bank 17 views present, 597 ports (266 in, 331 out) alike in the LEF and 3 Liberty views
   views: tcc_top 17 views present, 628 ports (295 in, 333 out) alike in the LEF and 3 Liberty views
   readback: every port group within 5 ps of sign-off, no unconstrained endpoint   (first revision)
   views: tcc_bank 17 views present, 597 ports (266 in, 331 out) alike in the LEF and 3 Liberty views
   views: tcc_top 17 views present, 628 ports (295 in, 333 out) alike in the LEF and 3 Liberty views
   readback: every port group within 5 ps of sign-off, no unconstrained endpoint   (second revision)

The largest gap between the read-back and sign-off's port slack was 2.6 ps in the first revision
(SS export and scan setup) and 1.2 ps in the second (SS scan setup, FF update setup). ``make
top-routed-picture`` drew the committed ``doc/tcc_top_routed.png`` from the first revision's top.

Time
----

The first revision's layouts took 16 minutes, its sign-off runs and scripts 64 minutes beside
the second revision's layouts (33 minutes), and its hand-off and read-back 11 minutes; the second
revision's recording sign-off and scripts took 68 minutes, and its bank's release run 26. After
the move to commit dc0e262, the changed stages of both revisions took 10 minutes, the second
revision's top at the release bars 38 minutes, its scripts 8 and its hand-off and read-back
13 minutes (15 cores, 47 GB).
