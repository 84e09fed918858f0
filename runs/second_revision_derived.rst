Second revision: the bank derived from the first revision's database
=====================================================================

The second revision's bank was placed, stitched and given a clock tree anew in its shorter core.
The tree builder then reacted to the outline: in run second_revision_strip the export queue's head
gate (``u_expq.u_head_gate.u_icg``) was placed east of the tag column, the west channel's buffer
``clkchannel_8`` was fed through an extra buffer, and the port registers' clock arrivals spread
over 44 ps at SS, against the first revision's 23 ps (both measured below). The stitch by
location also gave 7,748 of the 7,770 scan flip-flops another scan input.

In this trial the second revision's bank was derived from the first revision's final database
(a stage ``flow/bank/derive.tcl`` of ``make REVISION=2`` in a trial clone). It keeps its own floorplan and grid
(stages 2 and 3), reads the first revision's ``final.def`` into them without fill, decap, taps
or wiring, and leaves every cell below the top of the macros and their halo (171.720 um) where it
was. The cells above it are moved into the 29 rows shorter north part, in their order from south
to north, each row taking an equal share of their width, and each takes the free place nearest to
that share. Scan swap, global placement, stitching and the tree builder are skipped; the clock
nets keep their clock use from the DEF, and the buffers at the channels' mouths stay untouched as
in the first revision. A setting stored in the database (``layout_keep_logic`` in the layout
hooks) lets the repair of the later stages size and buffer but rebuild no logic. Global routing,
detailed routing, fill and the ECO stage then run unchanged. The first revision's detailed
placement is derived the same way for the floorplan check (``5_3_place``). The runs used a clone
of the project with the first revision's current layouts (signoff_fourth). The trial missed its
aim, a port-register spread like the first revision's, so the derived flow was not adopted and
its stage is not part of the repository: the second revision is rebuilt, stitched in the first
revision's chain order, with the port registers' clock gates placed by script (run
boundary_skew).

Placement
---------

The north part of the first revision's final bank holds 13,168 cells, 82.8% of the shorter part's
area. Two traps of the legalizer shaped the script:

- Given overlaps, the legalizer moved half of the north part's cells out of it, up to 190 um
  down the channels, even with every other cell locked. The script therefore places the cells
  itself and leaves the legalizer nothing to move (0.0 um displacement).
- The legalizer counts the scan flip-flops (``SDFHx1``) as blocked at half of the places along
  each 2.7 um of the grid's M5 straps. Its check names them, and the script then holds every cell
  of those masters to the places, within the straps' 5.4 um period, that the first revision's
  legalizer gave that master.

::

   derive: 31021 instances carried from final.def, 13168 above y 171.720 um, 82.8% of the 145 rows there
   derive: round 1, 661 cells of 10 masters blocked
   derive: round 2, 2 cells of 1 masters blocked
   derive: 86 cells placed below the north part
   derive: 509 clock nets

The shorter north part has fewer of those places than the first revision's scan flip-flops there
need (about 27 a row, 3,888 flip-flops in 145 rows), so 86 cells found a place only in the
channel below, up to 104 um away. The floorplan check passes on the derived detailed placement:

::

   check_floorplan: ok   utilization: 56.60% of 8441.2 um2, from 56.00% to 56.76% (target 56%)
   check_floorplan: ok   strip: 29.00 rows, 29 needed for 4780.4 um2 of cells in 9018.4 um2 (first revision), less 1.1%
   check_floorplan: ok   chain lengths: 971 971 971 972 971 971 971 972, 0 flops outside every chain

``make REVISION=2 bank-check-strip-broken`` still fails on the strip item alone, as it must.

Results
-------

Clock arrivals were read on each routed bank from the flow's ``final.spef`` with propagated clocks
and ``constraints/tcc_bank.sdc``, one corner a session; the port registers are those of
``port_register_clock_pins`` (1,937). Slack is the ECO stage's own.

===================================  ==================  ==================  ==================
figure                               first revision      rebuilt (before)    derived
===================================  ==================  ==================  ==================
port registers, SS (ps)              283.7 to 306.7      302.5 to 346.1      277.3 to 335.2
spread, SS                           23.0 ps             43.6 ps             57.9 ps
port registers, FF (ps)              180.8 to 197.1      178.3 to 216.5      182.8 to 230.0
spread, FF                           16.3 ps             38.2 ps             47.2 ps
worst clock slew at a register, SS   49.4 ps             50.6 ps             165.2 ps
setup SS / hold FF after ECO         +3.4 / +4.3 ps      +24.9 / +4.7 ps     +1.7 / +9.2 ps
slew and capacitance misses          0                   0                   4
global-route overflow                0                   0                   0
router markers, routing time         0                   0, 79 s             0, 536 s
frozen items passed                  --                  4 of 4              5 of 5, logic too
===================================  ==================  ==================  ==================

::

   global_route: overflow 0
   detail_route: router violations 0
   eco: before SS setup -149.2 ps (tns -659.2) hold 18.9 ps FF setup 261.6 ps (tns 0.0) hold 9.2 ps
   eco: after SS setup 1.7 ps (tns 0.0) hold 19.0 ps FF setup 272.8 ps (tns 0.0) hold 9.2 ps
   eco: after, 4 slew and capacitance violations
   PASS  frozen       5 of 5 items passed, 59 s

The derived bank keeps the first revision's logic and scan chains, routes clean and meets timing,
but its port registers spread wider than the rebuilt bank's, so the change does not reach its aim.
The cause is the north part, not the tree. Of the 86 cells pushed into the channel 85 are scan
flip-flops, and they stretch 26 clock leaves of the north part to spans of 60 to 150 um (6 such
leaves in the first revision), which reach 241 registers with edges over 60 ps and up to 165 ps.
The balance step at global routing evens the boundary leaves out to their mean on those slow
leaves (337 to 381 ps before it, 315 to 364 ps after, at SS), padding the export queue's leaves in
the south with ``BUFx2`` cells, so that these come out late (leaf means of 329 to 335 ps) and the
input queue's registers in the north early (leaf means from 292 ps). At 82.8% the north part
also took the router seven times as long, and four long nets keep a slew miss after the ECO
stage (up to 479 ps against 320 ps, ``rebuffer2331/A``).

Without that setting the setup repair at global routing rebuilt 43 cones of logic, and the
frozen logic item failed on 4,825 registers; with it, setup at fill is 25 ps worse (-149.2 against
-124.6 ps) and the ECO stage still closes it.

What failed
-----------

=============================================  ==============================================================
trial                                          outcome
=============================================  ==============================================================
north part squeezed linearly, legalizer        half of its cells moved out, up to 190 um; south cells moved
                                               2.8 um on average unless locked
rows filled by area, legalizer                 the same spill, from the scan flip-flops' blocked places
rows and channel above the tag column filled   global routing 18,446 gcell edges over capacity, setup -533 ps;
evenly (75.6%), cells moved one by one         stopped
the same, with clock leaves moved whole        leaf spans not shorter (26 over 60 um), wire length 20% over
                                               the squeeze's (337 against 281 mm); not routed
missing scan places freed by moving 4 leaves   no shorter leaves; not routed
into the channel
=============================================  ==============================================================

The north part cannot hold the first revision's north cells at the density it routed with: the
first revision's own layout holds them at 69% of 175 rows, the rebuilt bank spreads them into the
channels (73% in both), and the derived bank holds 83% with fewer places for scan flip-flops than
there are flip-flops. A derived bank that keeps the port registers' clocking would have to move
whole branches of the tree with their registers into the channels, or let the tree's lowest
level be built again in the north part alone.

Not checked
-----------

The whole sign-off of the derived bank, the top built on its views and the flat boundary skew
were not run. The first revision is unchanged: its floorplan, rerun from this clone, equals the
release build's, its rules are those of before, and its final database was not rebuilt
(``final.def`` md5 425432d1). In the clone's copy of the build the first revision's global-route
DEF was newer than its detailed route, from a later run at -327 ps, and make would have routed
the first revision again from it; its hash was taken as current so that the second revision
derives from the first revision's final database as released.
