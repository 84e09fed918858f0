Second revision: the bank laid out from the first revision's final logic
========================================================================

The second revision's bank is synthesized, placed, stitched and repaired anew in its shorter core,
so its frozen logic item fails (7,706 registers in run release_1_0): its scan chains follow its own
placement and its repair rebuilds other cones than the first revision's. Earlier trials kept the
first revision's chain order or kept the synthesized logic through repair, and neither routed (run
boundary_skew). This run tried the whole of the first revision's final logic.

``BANK_FIRST_LOGIC=1`` (commit 750e475, off by default) makes the second revision's bank netlist
from the first revision's final netlist with ``flow/bank/first_logic.py``: every buffer (ports,
repair, hold, the clock tree, the SRAM and channel clock buffers) and the taps are taken out and
their nets joined, and so is every pair of inverters in series whose first drives only the second.
What stays is the first revision's logic, with the cones that its repair rebuilt and its scan
chains in their order. Scan swap and stitching are skipped, and every repair of the layout keeps
that logic (``layout_keep_logic``: sizes, buffers and clones only). ``BANK_FIRST_START`` chooses
where placement starts:

- ``incremental``: each cell at its place in the first revision's final layout, the part above the
  macros' top and halo (171.48 um) pressed into the shorter core by 0.834; the placer goes on from
  there (timing-driven, routability-driven, density 0.66);
- ``loose``: the same start, the placer loosening rough places first;
- ``none``: placement from scratch, as in the rebuilt bank;
- ``press``: every buffer but the clock tree's kept, every cell below the north part held at its
  first-revision place, and the pressed north part alone spread (density 0.7) and legalized.

The runs were made in working builds on 2026-12-26, eight threads, with the first revision's
layouts of release_1_0 (its final DEF unchanged, MD5 fbb22f1a). ``BANK_ALLOW_OVERFLOW=1`` let the
routed trials go on past an overflowing global route so that the router's markers could be counted.
The first three trials ran before the start set each cell's orientation from the DEF (the placer
moves and flips every cell in them in any case).

Results
-------

``netlist`` is the first revision's logic less its buffers and taps alone (first trial) or less
its inverter pairs too (228 pairs, 24,669 cells kept of 33,536). The first global route is the
one after the clock tree, before any repair on global routes; the overflow is the count of gcell
edges over capacity that the stage ends with.

====================  ===================  =====================  ==========  =============  ==========
trial                 first global route   5_3 wire (scan)        overflow    setup at GR    markers
====================  ===================  =====================  ==========  =============  ==========
rebuilt (release)     12% of die, 0 edges  269 mm (64.3 mm)       0           -41.7 ps       0
incremental, buffers  21%, 21 edges        --                     9           -109.2 ps      10,126
incremental           21%, 41 edges        285 mm (71.6 mm)       35          -111.5 ps      13,143
loose                 21%, 10 edges        277 mm (72.1 mm)       11          -43.2 ps       8,772
none                  19%, 5 edges         280 mm (68.6 mm)       5           -178.0 ps      5,878
none, more room       19%, 19 edges        --                     --          --             stopped
press                 42%, 20,576 edges    352 mm (88.2 mm)       --          --             stopped
====================  ===================  =====================  ==========  =============  ==========

``none, more room`` is the placement from scratch with a routability target of 0.7 and cells
swelling up to 6 times (0.8 and 4 elsewhere). The first revision's own bank reads 11% of its die at its first global route, 260 mm of wire at
detailed placement (59.9 mm of it on scan nets).

::

   first_logic: 24669 cells kept of 33536; removed 5826 BUF, 2585 TAPCELL, 228 inverter pairs
   global_place: 25119 cells at their first-revision places, 10708 above 171.480 um pressed by 0.834
   [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 141% near (27.4, 111.7) um.
   detail_route: router violations 13143

The logic was kept: sign-off's frozen table of the second revision, run alone on the detailed
route of the loose trial (its ``def`` pointed there in an uncommitted copy of the configuration),
passed with the logic item:

::

   PASS  frozen       5 of 5 items passed, 76 s
           note: pins: frozen.except allows 255 changes

What failed
-----------

Every trial that kept the first revision's logic asked for more routing than the rebuilt bank: a
fifth of the die over what detailed routing can fill, against an eighth, with the worst places at
the west channel's mouths beside the tag column (27.4, 41 to 112 um), where the nets between the
two channels turn round the column. 224 to 225 nets join the two channels beside the column in
these placements, against 141 in the rebuilt bank and 194 in the first revision's: its cones were
rebuilt and cloned for the first revision's placement, and the second revision's repair may only
size and buffer them. The press trial, which held the lower part of the die in the first
revision's places, left the legalizer a north part at 79% with too few places for the scan
flip-flops (as in run second_revision_derived); the spread north part came out with 48% more wire
than the first revision's layout (407 against 276 mm after the first legalization), and global
routing reported 20,576 gcell edges short, so it was not routed. A placement with more room for
routes (routability target 0.7, swelling up to 6) changed nothing at the first global route.

The option stays off, and the second revision's bank is synthesized, placed and stitched anew: its
frozen logic item stays open in signoff/pending. The trials show that the logic item itself can
pass on such a bank; what stands in the way is its routing.

Not run
-------

Fill, the ECO stage, sign-off, the top on these banks and the flat timing were not run on any
trial, since none routed.
