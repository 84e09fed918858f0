Both revisions' banks from one layout
=====================================

The second revision's bank failed its frozen logic item (7,706 registers in run release_1_1):
it is synthesized, placed, stitched and repaired anew in its shorter core, so its scan chains
and repaired cones follow its own placement. Every attempt to lay the first revision's logic out
in the shorter core kept the logic but did not route (runs boundary_skew, first_logic and
second_revision_derived_netlist). This run took the other direction: the second revision's bank
is laid out as before, and the first revision's bank is that final layout with the north strip
added.

What was built
--------------

Commit c271ff9 made this the default; commit d5eae55 leaves it as an option, off by default
(``make BANK_FROM_SECOND=1``), for the reason given at the end:

- ``flow/bank/add_strip.py`` writes a DEF of the first revision's outline, rows, tracks, pins and
  supply grid (from its own power-grid stage, with the vias that the ECO redraws later in their
  first form) that holds every cell and wire of the second revision's final layout, fillers left
  out, and the first revision's taps in the strip's rows. It stops if a row, a tap or a pin of the
  second revision has no twin in the first below the strip, or if a pin stands at another x or
  moved by other than the strip. The nets of the pins that moved lose their wires.
- ``flow/bank/add_strip.tcl`` reads that DEF, routes the nets without wires, and stops unless the
  router's check finds no marker, every such net has wires and the antenna check is clean. Its
  result stands for the first revision's detailed route; fill, extraction and the ECO follow as
  in every bank, the ECO keeping the logic (sizes, buffers and clones only).
- make builds the second revision's bank first when the first revision's is asked for; the scan
  flush of the first revision reads the chains that the second revision's stitch printed.
- In the trial, the second revision's frozen table kept, against the first revision's final
  layout, the netlist, the clock tree and the placement besides the ports, pins, pin order and
  logic (an uncommitted copy of the configuration; commit c271ff9 had it committed, commit d5eae55
  keeps release 1.1's table).

``make bank-add-strip-broken`` moves the first north pin of a copy of the second revision's final
layout 0.144 um east, and the script stopped on it:

::

   add_strip: FAIL pin stb_bucket[0] stands at another x (64140 against 64284)
   add_strip failed on the moved pin, as it must

The bank
--------

In a working build that held the layouts of release 1.1 (second revision's bank unchanged, MD5
973bed93), eight threads, with the scripts of commit c271ff9 (2026-12-26, from 19:26 UTC):

::

   add_strip: outline 75.870 x 219.780 um, 29 rows added from 210.870 um; 35335 cells kept, 88649 fillers left out, 88 taps added (1 of the second revision's below the strip kept in its place besides); 255 north pins moved up by 7.830 um, their nets to be routed again
   add_strip: 255 nets without wires
   add_strip: router violations 0, 0 of those nets still without wires
   add_strip: antenna violations 0
   fill: SS setup 1.3 ps (tns 0.0), hold 21.1 ps
   fill: FF setup 256.4 ps (tns 0.0), hold 4.0 ps
   eco: after SS setup 1.3 ps (tns 0.0) hold 21.1 ps FF setup 256.4 ps (tns 0.0) hold 4.0 ps
   eco: worst clock slew 91.3 ps, limit 100 ps

The stage took 4 seconds of routing; the ECO found nothing to mend (the first revision's final DEF so
made: MD5 3bc0274c). The flow's figures are those
of the second revision's final bank, since only the north pins' wires differ. Sign-off of the
first revision's bank on that layout (``signoff run signoff/tcc_bank.toml``) passed every check
but the record, whose figures came from the first revision's own bank (setup +17.2 ps at SS,
hold +2.5 ps at FF, wire 316,410 um against 305,350). The second revision's frozen table, with
the netlist, clock tree and placement added, passed against it:

::

   PASS  frozen       8 of 8 items passed, 69 s
           note: pins: frozen.except allows 255 changes

The stage's own check was seen to fail once: with M2 to M5 blocked over the strip's upper rows (a
copy of the stage's input DEF with four more layer blockages from 213 to 218 um), the north pins'
nets could not reach their pins and the stage stopped:

::

   add_strip: router violations 255, 0 of those nets still without wires
   Error: add_strip.tcl, 45 add_strip: the first revision's bank is not clean: 255 router violations, 0 nets without wires, 0 antenna violations

The top
-------

The top's synthesis reads the bank's views, so both revisions' tops were built again. The first
revision's top then missed setup at SS by 20.9 ps (flow's final extraction) on the path from
``upd_valid`` to the enable of the ingress unit's head clock gate, and flat hold at FF by 7.2 ps
(``scan_in[35]`` into a receive slot's scan input). The second revision's bank is clocked later
than the first revision's own (325 ps of insertion at SS, against 301), so the top's boundary
registers, most of its 6,631, came later, and with them the register nearest the mean arrival
that the port budgets count from (495.1 ps against 448.4 in release 1.1), while the head gate,
whose 200 registers spread from the west edge to the north channel (318 x 142 um), was clocked
243 ps before them.

Three changes to the top's tree stage and ECO followed from those paths:

- a clock gate whose registers' box exceeds 400 um in half-perimeter is cloned before the tree is
  built (``cts_split_clock_gates`` in ``flow/top/cts.tcl``): the ingress unit's head and skid gates
  were split into copies of 150 and 50 registers, at the west edge and in the north channel;
- a top leaf at the banks' data pins that must come earlier than its driver's fastest size brings
  it is fed one stage up (``boundary_balance_leaves`` in ``flow/top/boundary.tcl``);
- the same step may swap a leaf driver that the balance of the means swapped and kept before it.

Trials of the tops, in the same working build (four threads each, as the flow sets for the top),
ran working versions of ``cts.tcl`` and ``boundary.tcl`` whose steps commit d5eae55 keeps behind
``TOP_SPLIT_GATES`` and ``TOP_BOUNDARY_EARLIER``; they were not rebuilt with the committed scripts.
Figures are the flow's final reports (SS setup, FF hold), the sign-off command's slack item where
it ran, and the project's flat scripts on the flow's extraction:

=====  ============================================  ==========================================================
trial  top, first revision                           outcome
=====  ============================================  ==========================================================
1      as in release 1.1                             setup -20.9 ps (TNS -42.9), hold +3.1 ps; flat hold -7.2 ps
                                                     at FF; boundary skew met (-26.8 to +26.7 ps)
2      gates split                                   setup +8.6 ps, hold +3.3 ps; flat setup +1.3 ps, hold
                                                     +3.3 ps; boundary skew missed at FF on the input queues of
                                                     ``u_bank0`` and ``u_bank1`` (-33.1 and -32.9 ps, 4 items)
3      gates split, one stage up                     the same misses: the late leaves' drivers had been swapped
                                                     and kept by the balance of the means, so no swap was tried
4      gates split, one stage up, kept drivers       setup +5.8 ps, hold +3.3 ps; sign-off slack item PASS,
       swapped                                       setup +11.2 ps, hold +0.7 ps; flat setup +1.3 ps (inside
                                                     the bank), hold +3.3 ps; all 32 boundary items within
                                                     30 ps (-29.8 ps worst, FF, ``u_bank0`` input); clock
                                                     levels and clock-path transition (91.3 ps SS, 88.0 ps FF)
                                                     passed
=====  ============================================  ==========================================================

The second revision's top, its netlist again the first revision's (now synthesized on the new
bank views) and its gates split, did not route. Global routing found 6% of the die over what
detailed routing can fill, up to 153% near (337.4, 10.3) um, in the south margin under the fourth
bank where its export records run east to the arbiter (151% near (339.7, 11.4) um in release 1.1,
whose second call closed the route from 1,293 markers). Three ways of going on were tried there:

=============================================  ============================================
further calls                                  markers
=============================================  ============================================
two, with new seeds (the flow's)               1,726 after the first call, 1,726 at the end
the nets at the markers stripped first         10,919, then 20,936: stopped
with a time limit of 20 minutes each           1,726: each call ended after 70 s, "the count
                                               falls too slowly to reach 0"
=============================================  ============================================

Neither of the last two was kept. The router's advice is more room at that place. The south
margin is held at a third of the density in global placement only, and the repair buffers of the
export records (1,270 ``rebuffer`` and 149 ``hold`` cells between x = 300 and 380 um below 25 um at
the tree stage) land in it afterwards. One more trial (a working copy of the placement, tree and
route scripts, not kept) held the margin under the fourth bank free of cells from detailed
placement on, by a placement blockage over it during each legalization: only its 66 taps stayed
there, setup at the tree stage was +13.4 ps, but the cells it pushed out crowded the margin's
west end, global routing read up to 360% near (239.4, 13.7) um, and 143,514 router markers
remained after three calls. Emptying the margin moves its crowd instead of removing it.

Not run
-------

The second revision's top is not routed, so neither revision was signed off on these layouts,
and no release was made: a release run started at commit c271ff9 was stopped during the first
revision's top, once trial 1 had shown its setup miss. The first revision's bank was signed off
whole once (above), its top only by the sign-off command's slack and electrical items, and both
only in the working build. The equivalence proof, scan flush, four-state run and hand-off were not
run on them. The bank ECO of the first revision ran with the logic kept; the second revision's
did not need to.

What limits it
--------------

The bank is solved this way: both banks route clean and hold one netlist, one set of chains, one
clock tree and the same places. What stands in the way is the tops, whose synthesis reads the
bank's views and so changes both revisions' top netlists: the first revision's top needs the two
new top steps to meet timing and the 30 ps boundary skew, the latter by 0.2 ps at FF, and the
second revision's top no longer routes in the south margin under the fourth bank. A next attempt
would lower the demand in that margin rather than its cells. A first global route of the second
revision's top at its tree stage (rebuilt with the committed scripts and the options on, working
build, ``diag`` script not kept) puts guides of 1,685 nets into the margin between x = 310 and
352 um below 13 um: 256 of them come straight from the fourth bank's export pins, 946 from
``rebuffer`` cells and 215 from ``load_slew`` cells, so most of the demand is the repair's chains
of repeaters along the records, each segment a net with its own pin accesses on M1 to M3 there.
A trial that estimated signal wires on M6 and M7 in the placement repair (working copy, not
kept) buffered only a little less (12,053 ``rebuffer`` cells against 12,820 in release 1.1's
second-revision top) and still left 1,305 router markers there (global routing up to 151% near
(329.5, 10.3) um). Repeaters of the records placed in the channels by script, or records that the
bank drives from its pins at the margin's east end, would be the next trial, judged at global
route first.

Commit d5eae55 therefore turns ``BANK_FROM_SECOND`` off and puts the two top steps behind options
that follow it (``TOP_SPLIT_GATES``, ``TOP_BOUNDARY_EARLIER``); with them off, the flow is release
1.1's (checked below).

Release 1.1's layouts at commit d5eae55
---------------------------------------

A clone of commit d5eae55 with a copy of release 1.1's build folder ran ``make THREADS=8 all`` and
``make REVISION=2 THREADS=8 all`` (2026-12-26, 21:14 to 21:23 UTC). make redid the banks from their
stitch (the scripts of commit 3f586eb) and the tops from their tree stage (``cts.tcl``,
``boundary.tcl`` and the new settings file); every final DEF came out byte for byte that of
release 1.1:

=========================  ==================================
level                      final DEF MD5
=========================  ==================================
tcc_bank                   fbb22f1a9cd722ce6943e3eb834a3f71
tcc_top                    d7db5aa307ffe83853cc108fd0e34a6e
tcc_bank, second revision  973bed9332021bc809c07768528e23b6
tcc_top, second revision   e385fcc2ebf86006f84ffb762fb638ba
=========================  ==================================
