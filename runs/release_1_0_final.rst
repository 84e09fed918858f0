Release 1.0, final run
======================

Run release_1_0_final built both revisions from one clean checkout of commit 778be9d, in one
clone on this machine (2026-12-26), with a build folder that started empty:

1. ``make THREADS=8 all``: the first revision's levels to GDS;
2. ``make SO_THREADS=6 signoff SIGNOFF_ARGS=--release``: the first revision's sign-off at the
   release bars, bank then top, and the project's own scripts; beside it ``make REVISION=2
   THREADS=8 all``, the second revision's levels to GDS;
3. ``make REVISION=2 SO_THREADS=6 signoff SIGNOFF_ARGS=--release``: the same for the second
   revision;
4. ``make handoff`` and ``make handoff-readback``, then ``make REVISION=2 handoff`` and ``make
   REVISION=2 handoff-readback``, on those final layouts and sign-off runs.

The first revision's final DEFs have the MD5 sums of run release_1_0 (bank
``fbb22f1a9cd722ce6943e3eb834a3f71``, top ``5eb570db264f57669335ea7fd3750f3b``); the second
revision's are bank ``c654662504cc15c77c2be6f9b00768f0`` and top
``d36d6fd2bdb7104b0c724e73a8e3775a``. Every level's record item passed: its main figures lie
within 2% of ``runs/signoff.csv``, which run release_1_0 wrote, so that record stands unchanged.
The figures of run release_1_0 (runs/release_1_0.rst) that the README, doc/integration.rst and
signoff/pending cite were read again in this run's reports and logs, and are the same.

The lock check is not applicable in a clone that has no locked files beside it; ``signoff lock``
in the project's own checkout gives ``LOCK PASS`` (0 of 2 locked files missing or changed). The
lock check's N/A line, which names the folder of the locked files, is left out of the excerpts
below.

First revision
--------------

``signoff run signoff/tcc_bank.toml --release``:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  lvs          7 of 7 items passed, 121 s
   PASS  routing      6 of 6 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  rtl          6 of 6 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  bench        15 of 15 items passed, 482 s
   PASS  crossings    2 of 2 items passed, 512 s
   PASS  power        3 of 3 items passed, 518 s
   PASS  macros       11 of 11 items passed, 550 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        36 of 36 items passed, 616 s
   PASS  corners      11 of 11 items passed, 616 s
   PASS  ir           2 of 2 items passed, 645 s
   PASS  drc          3 of 3 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 837 s
   PASS  exceptions   3 of 3 items passed, 955 s
   PASS  constrained  19 of 19 items passed, 956 s
   PASS  clocks       10 of 10 items passed, 956 s
   PASS  sdc          20 of 20 items passed, 956 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tcc_top.toml --release``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 88 s
   PASS  coverage     3 of 3 items passed, 89 s
   PASS  rtl          6 of 6 items passed, 136 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  bench        16 of 16 items passed, 274 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  macros       15 of 15 items passed, 434 s
   PASS  electrical   13 of 13 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 474 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  corners      11 of 11 items passed, 475 s
   PASS  power        4 of 4 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 556 s
   PASS  exceptions   3 of 3 items passed, 732 s
   PASS  clocks       16 of 16 items passed, 733 s
   PASS  constrained  19 of 19 items passed, 733 s
   PASS  sdc          21 of 21 items passed, 733 s
   PASS  gatesim      24 of 24 items passed, 783 s
   PASS  ir           2 of 2 items passed, 798 s
   PASS  routing      6 of 6 items passed, 972 s
   PASS  mutants      2 of 2 items passed, 1769 s
   PASS  drc          3 of 3 items passed, 2629 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tcc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's scripts on the same layouts (``make signoff-scripts``, inside ``make signoff``):

::

   flat_check: timing passed
   flat_check: levels passed
   func/SS      43061 clock tree pins, worst 89.5 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   func/FF      43061 clock tree pins, worst 86.0 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   shift/SS     43061 clock tree pins, worst 89.5 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   shift/FF     43061 clock tree pins, worst 86.0 ps at clkbuf_3_2__f__08465_/A, limit 100 ps ok
   flat_check: slew passed
   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 53.01% of 9018.4 um2, from 52.94% to 53.06% (target 53%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/tcc_bank/final.def: 1534 of 30945 cells SLVT, 5.0% ok
   build/tcc_top/final.def: 7760 of 52419 cells SLVT, 14.8% ok
   ir_levels: both levels together within 3.0% on every rail
   make signoff: passed

Second revision
---------------

At the release bars nothing may be open, so the open frozen logic item fails the bank, and the
top fails its levels item on the bank's verdict; every other check of both levels passes.

``signoff run signoff/rev2/tcc_bank.toml --release``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  crossings    2 of 2 items passed, 102 s
   FAIL  frozen       4 of 5 items passed, 122 s
     fail logic: 7706 changes: residence[0] (its cell or an input differs), residence[10] (its cell or an...
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 223 s
   PASS  corners      11 of 11 items passed, 223 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  rtl          6 of 6 items passed, 527 s
   PASS  coverage     3 of 3 items passed, 559 s
   PASS  routing      6 of 6 items passed, 631 s
   PASS  bench        15 of 15 items passed, 651 s
   PASS  macros       11 of 11 items passed, 761 s
   PASS  exceptions   3 of 3 items passed, 864 s
   PASS  clocks       10 of 10 items passed, 865 s
   PASS  constrained  19 of 19 items passed, 865 s
   PASS  sdc          20 of 20 items passed, 865 s
   PASS  power        3 of 3 items passed, 910 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  gatesim      24 of 24 items passed, 952 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  mutants      2 of 2 items passed, 1028 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tcc_bank-rev2 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

``signoff run signoff/rev2/tcc_top.toml --release``:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  design       14 of 14 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  rtl          6 of 6 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 259 s
   PASS  frozen       5 of 5 items passed, 301 s
   PASS  bench        16 of 16 items passed, 474 s
   PASS  electrical   13 of 13 items passed, 498 s
   PASS  parasitics   3 of 3 items passed, 502 s
   PASS  slack        36 of 36 items passed, 508 s
   PASS  corners      11 of 11 items passed, 508 s
   PASS  placement    4 of 4 items passed, 510 s
   PASS  grid         7 of 7 items passed, 601 s
   PASS  gatesim      24 of 24 items passed, 780 s
   PASS  exceptions   3 of 3 items passed, 845 s
   PASS  constrained  19 of 19 items passed, 846 s
   PASS  clocks       16 of 16 items passed, 846 s
   PASS  sdc          21 of 21 items passed, 846 s
   PASS  lvs          7 of 7 items passed, 868 s
   PASS  power        4 of 4 items passed, 871 s
   PASS  macros       15 of 15 items passed, 1040 s
   PASS  routing      6 of 6 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 1819 s
   PASS  drc          3 of 3 items passed, 2510 s
   FAIL  levels       0 of 1 items passed, 0 s
     fail tcc_bank: build/rev2/so/tcc_bank-signoff/report.json says FAIL
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tcc_top-rev2 (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults

The project's scripts on the same layouts (the make target lists the failed parts one to a
line: ``tcc_bank``, ``tcc_top`` and ``scripts``):

::

     func/SS u_bank0 output: 323 paths, -32.9 to 16.5 ps MISS
     func/SS u_bank1 output: 1259 paths, -49.6 to 5.7 ps MISS
     func/SS u_bank2 output: 1257 paths, -44.1 to 7.7 ps MISS
     func/SS u_bank3 output: 1255 paths, -32.8 to 18.1 ps MISS
     func/FF u_bank1 output: 1259 paths, -31.3 to 14.6 ps MISS
     func/FF u_bank3 input: 1624 paths, -30.4 to -8.2 ps MISS
     shift/SS u_bank0 output: 323 paths, -32.9 to 16.5 ps MISS
     shift/SS u_bank1 output: 1259 paths, -49.6 to 5.7 ps MISS
     shift/SS u_bank2 output: 1257 paths, -44.1 to 7.7 ps MISS
     shift/SS u_bank3 output: 1255 paths, -32.8 to 18.1 ps MISS
     shift/FF u_bank1 output: 1259 paths, -31.3 to 14.6 ps MISS
     shift/FF u_bank3 input: 1624 paths, -30.4 to -8.2 ps MISS
   flat_check: FAIL timing: setup and hold 0 sessions, boundary skew 12 items
   flat_check: levels passed
   func/SS      43155 clock tree pins, worst 150.5 ps at u_bank0/clock_slew_2_clkbuf_0__08418_/A, limit 100 ps MISS
   func/FF      43155 clock tree pins, worst 122.9 ps at u_bank0/clock_slew_2_clkbuf_0__08418_/A, limit 100 ps MISS
   shift/SS     43155 clock tree pins, worst 150.5 ps at u_bank0/clock_slew_2_clkbuf_0__08418_/A, limit 100 ps MISS
   shift/FF     43155 clock tree pins, worst 122.9 ps at u_bank0/clock_slew_2_clkbuf_0__08418_/A, limit 100 ps MISS
   flat_check: FAIL slew: 4 misses
   scan_flush: all 8 chains flush with their stitched length and parity
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   check_floorplan: ok   utilization: 56.35% of 8441.2 um2, from 56.00% to 56.76% (target 56%)
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   build/rev2/tcc_bank/final.def: 1920 of 32831 cells SLVT, 5.8% ok
   build/rev2/tcc_top/final.def: 9178 of 59137 cells SLVT, 15.5% ok
   ir_levels: both levels together within 3.0% on every rail
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   compare_pins: every west, east and south pin in place, every north pin moved with the edge
   make signoff: FAIL tcc_bank

On the second revision's layouts, ``scripts/diagnostics/boundary_clocks.tcl`` (func mode, SS,
late arrivals; a diagnostic that judges nothing) puts each bank's port registers at 437.4 to
501.9 ps in the flat design, spread over 49.8 ps in every bank, and the top's registers on the
other side of each boundary over 13.6 to 30.3 ps.

Hand-off
--------

The views of both revisions were written in the same clone from these layouts and sign-off runs,
and read back in a parent that holds only ``tcc_top`` (``make REVISION=R handoff`` and ``make
REVISION=R handoff-readback``, R = 1, then 2):

::

   views: tcc_bank 17 views present, 597 ports (266 in, 331 out) alike in the LEF and 3 Liberty views
   views: tcc_top 17 views present, 628 ports (295 in, 333 out) alike in the LEF and 3 Liberty views
   readback: every port group within 5 ps of sign-off, no unconstrained endpoint   (first revision)
   views: tcc_bank 17 views present, 597 ports (266 in, 331 out) alike in the LEF and 3 Liberty views
   views: tcc_top 17 views present, 628 ports (295 in, 333 out) alike in the LEF and 3 Liberty views
   readback: every port group within 5 ps of sign-off, no unconstrained endpoint   (second revision)

The largest gap between the read-back and sign-off's port slack was 2.7 ps in the first revision
(SS export setup, FF scan setup) and 1.4 ps in the second (FF update setup), as in run
release_1_0. ``make top-routed-picture`` drew the same picture as the committed
``doc/tcc_top_routed.png`` (same MD5 sum).

Time
----

From 09:22 to 11:23 UTC: the first revision's layouts 13 minutes; its sign-off runs and scripts
69 minutes, beside the second revision's layouts (17 minutes); the second revision's sign-off runs
and scripts 67 minutes; the hand-off views and read-back of both revisions 21 minutes (15 cores,
47 GB).
