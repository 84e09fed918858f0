Second revision: the bank derived from the first revision's final netlist and places
====================================================================================

The second revision's bank fails its frozen logic item at the release bars (7,706 registers in run
release_1_1): it is synthesized, placed, stitched and repaired anew in its shorter core, so its scan
chains follow its own placement and its repair rebuilds other cones than the first revision's.
Run first_logic laid the bank out from the first revision's logic less its buffers, with the
placer, and none of those banks routed. Run second_revision_derived (an earlier trial whose stage
was not kept) derived every place from the first revision's final layout, routed, and passed the
logic item, but was measured on an older first revision. This run took that way again on the
layouts of release 1.1 and kept the stage in the repository as an option.

What was built
--------------

``make REVISION=2 BANK_FIRST_LOGIC=1 BANK_FIRST_START=derive`` (commit 3f586eb; off by default):

- the netlist is the first revision's final netlist less its taps (``first_logic.py --keep-all``):
  its logic, its scan chains in their order, its clock tree with the macro and channel buffers,
  and its 3,722 hold buffers;
- ``flow/bank/derive.py`` gives every cell a place: below the region every cell keeps the place
  and orientation of the first revision's final layout; the region (``BANK_DERIVE_DEPTH`` um below
  the macros' top and halo at 171.720 um, up to the north edge) is filled anew, each column of
  about the straps' period keeping its cells' order from south to north over the rows that reach
  it, the scan flip-flops in slots, the other cells in the gaps, placement blockages (the
  channels' mouths among them) kept free;
- ``flow/bank/derive_place.tcl`` sets the places and the clock nets' use, and the legalizer
  moves none of them; scan swap, global placement and the tree builder do not run;
- ``flow/bank/scan_stitch.tcl`` traces each chain of the first revision's stitched bank through
  the buffers and inverters of the derived bank and prints its lengths for the scan-shift script;
- the placement, tree and global-route stages run as for the rebuilt bank, with the logic kept
  (``layout_keep_logic``: sizes, buffers and clones only) and the hold repair at global routing
  allowed 20% of the cells in buffers (``BANK_HOLD_BUFFER_PERCENT``), since the placement repair,
  with an ideal clock, takes out the first revision's hold buffers.

The scan flip-flops bound the shorter north part. ``SDFHx1`` has metal-2 shapes across its width,
and the first revision's legalizer placed it only at starts 0 to 1.296 um after each metal-3
strap (one strap of each supply every 2.7 um); the legalizer's check ("Blocked layers check
failed") refused the other starts on a first trial. The north part's 145 rows therefore hold 26
scan flip-flops a row, 3,770 in all, where the first revision's north part had 3,890. The first
versions of the script placed the overflow below the north part (194 flip-flops, up to 60.9 um
from their places); the last one spreads the region into the channels between the macros instead:

::

   derive: 30945 cells; 22384 from 111.780 um up placed anew, 5828 of them scan flip-flops, in 78.2% of the free sites there; the north part from 171.720 um (174 first-revision rows into 145)
   derive: 128 cells handed on to another row; moves in x: median 0.324 um, 99% within 4.698 um, largest 29.700 um
   derive: 0 cells placed below 111.780 um
   derive_place: the legalizer moved 0 cells
   scan_stitch: chains of build/tcc_bank/5_2_scan_stitch.def, traced through repair
   scan_stitch: 7770 flops in 8 chains of 971 971 971 972 971 971 971 972

Trials
------

Working clones on 2026-12-26, seven or eight threads, with the first revision's layouts of
release 1.1 (its final DEF unchanged, MD5 fbb22f1a). Trials 1 to 4 ran earlier versions of
``derive.py`` than the committed one (the first two without the region below the north part,
the next two without the placement blockages and the sites' grid at blockage edges); trials 5
to 7 ran the committed script. ``BANK_ALLOW_OVERFLOW=1`` let trials go on
past an overflowing global route so that the router's markers could be counted. "Flow's repair"
means the placement and global-route stages as committed; "routed only" means a trial copy of
those two stages (not kept) that left out the placement repair, the rebalancing of the tree and
all repair at global routing, so that the first revision's repaired netlist and tree stand as
they are. Slack and hold are the global-route stage's (SS setup, FF hold); markers are the
router's after its calls.

=====  ==================================  ==============  =========  =========  ========  ==========
trial  places                              stages          setup ps   hold ps    overflow  markers
=====  ==================================  ==============  =========  =========  ========  ==========
1      north part only, 194 flops below    flow's repair   --         -9.3       --        --
2      north part only, 194 flops below    routed only     -694.9     -78.2      0         16,308
3      60 um region, mouths not kept free  routed only     -449.3     -7.6       32        --
4      60 um region, mouths not kept free  flow's repair   -93.2      -40.0      157       --
5      60 um region (committed script)     flow's repair   -92.2      -56.9      18        42,015
6      60 um region (committed script)     routed only     -570.1     +0.2       8         52,043
7      north part only (committed script)  flow's repair   -58.9      +9.0       65        86,819
=====  ==================================  ==============  =========  =========  ========  ==========

- 1: the placement repair, with an ideal clock, removed 4,051 of the first revision's buffers,
  and the hold repair at global routing stopped at its limit of 10% after 3,107 hold buffers
  (RSZ-0060; 1,168 hold ends at FF, -54.7 ps before it). The tree's global-route estimate read
  132.8 ps of skew, against 62.0 ps in the first revision's own stage.
- 2: global routing asked for more than detailed routing can fill on 28% of the die (11% for the
  first revision's final placement, routed afresh the same way); a full adder that the metal-2
  rule moved 17 um drove 37.7 fF at 1,131 ps on global-route wires. The markers lay at 170 to
  200 um in y and 20 to 60 um in x, the north part over the channels; fill stopped on 3,226
  extraction faults.
- 3, 4: the region filled the channels' mouths above the tag column (rows at 110 to 120 um, 0.18
  full in the first revision), and global routing overflowed at the channels' edges.
- 5 to 7: every place legal and the mouths free, the derived rows of trial 5 are 0.78 full at
  the median (0.82 at the 90th percentile), where the same rows of the first revision's final
  layout are 0.69 (0.82). The router gave up in each trial ("this layout does not close"); in
  trial 5, 40,836 of its 42,005 markers lay in the region (100 to 210 um in y), 19,003 of them
  between 160 and 180 um, where the channels meet the north part.

On the detailed route of trial 5, the second revision's sign-off table with its ``def`` pointed
there (an uncommitted copy of the configuration) passed the frozen items with the logic:

::

   PASS  frozen       5 of 5 items passed, 86 s
           pass logic: 0 changes

The stitch's trace was seen to fail once: with the scan inputs of two flip-flops of chain 0
swapped in a copy of the derived database, the stage stopped:

::

   Error: scan_stitch.tcl, 55 scan_stitch: the scan input of u_preagg.g_entry\[3\].key_q\[19\]$_DFF_P_, in chain 0, is not fed from the flop before it

The other way round
-------------------

Both revisions could share a netlist the other way: the first revision's repair keeping the
synthesized logic (sizes, buffers and clones only), so that the second could be placed anew and
stitched in its order. The first revision's bank was built so once more in a working clone (the
logic kept from global placement on, its chains stitched by its own placement, the stages
otherwise as committed, eight threads), since run boundary_skew had last tried it on an older flow:

=====================================  ==================  ==================
figure                                 release flow        logic kept
=====================================  ==================  ==================
global route: setup SS / hold FF       -180.6 / +7.8 ps    -71.1 / +9.3 ps
global route: overflow                 0                   5 (12% of the die)
router markers                         0                   5,666
=====================================  ==================  ==================

The router's first call ended at 3,564 markers and its calls on the markers' nets did not lower
them; 5,453 of the 5,666 lay at the tag column's two ends (20 to 60 um and 100 to 120 um in y),
where the channels meet. Fill stopped on the unrouted nets, and the second revision was not built
on it.

What limits it
--------------

The first revision's final netlist does not fit the second revision's shorter core while its
lower part keeps the first revision's places: the rows lost in the north part (29 of 174) leave
the rest of the logic 0.78 full, the scan flip-flops' metal-2 shapes cap them at one every 2.7 um
of a row, and the channels below the macros' top can take the overflow only as far as their
mouths, which must stay free for the routes round the tag column. The earlier derived trial
(run second_revision_derived) routed at 82.8% in the north part on an older first revision; it
could not be repeated here. A bank that keeps the first revision's logic would need either room
beyond that region (a placement over the whole core, which run first_logic tried with the placer,
without routing) or a first revision whose repair keeps the synthesized logic, which did not
route either (above); this suggests that the cones that the release flow's repair rebuilds are
what lets the tag column's ends route.

The option stays off, and the second revision's bank is built as in release 1.1: with the changed
scripts both revisions' banks rebuilt to the final DEFs of release 1.1 (MD5 fbb22f1a and 973bed93),
so no layout of the release changed. The frozen logic item stays open in signoff/pending.

Not run
-------

Fill, the ECO stage, sign-off, the top on these banks and the flat timing were not run on any
trial, since none routed.
