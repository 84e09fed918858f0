Third sign-off pass: supply via pads on the SRAM pins
=====================================================

In signoff_second the top's drc read 2,453 markers of M4.W.3 ("M4 vertical width may not be an
even integer multiple of its minimum width"). Each was the M4 pad of a bank via from an M5 strap
down to an SRAM's M4 supply pin. pdngen draws such a pad over the whole crossing, 0.312 x
0.096 um, as high as the pin itself. The bank's own run takes its SRAMs as their LEF pins, so the
pad merges into the pin there and reads clean. The top's run draws no SRAM pins inside the banks,
so the pads stood alone at four times M4's minimum width.

Change (commit 07e11e7)
-----------------------

The bank's ECO stage, on the routed and extracted bank, redraws each M4-to-M5 via whose M4 pad is
higher than its cuts with a pad of the cuts' height (0.024 um), which lies inside the SRAM pin:

::

   eco: 3398 M4-to-M5 vias on SRAM pins redrawn with pads of their cuts' height
   eco: router violations 0

Only supply metal changes. The bank's netlist, SPEF, LEF and the three Liberty views and clock
files came out equal byte for byte to those of signoff_second, so the top's layout was not redone:
only the top's GDS, which merges the bank's, was written again.

A trial in the power-grid stage
-------------------------------

The same redraw was tried first in the bank's power-grid stage. Every later stage then ran again,
and the placement came out different, although no cell or signal wire depends on the pads: the
routed bank read 13.6 ps of setup slack in the ECO stage against 27.3 ps before, and its clock
skew at sign-off rose from 30.4 to 59.6 ps, the gated write-back registers of the read-modify-write
pipeline standing 40 ps after the tree's mean. That bank still passed slack, clocks and
electrical (setup +39.9 ps, hold +6.1 ps FF, ``signoff run --only slack,clocks,electrical``), but it
would have moved every figure of both levels for a change of supply metal, so the redraw was put
into the ECO stage on the signed-off bank instead.

Verdicts
--------

Both levels were signed off whole on the layouts of commit 07e11e7: the bank
(``signoff run signoff/tcc_bank.toml -j 6``), then the top with the bank as a hardened block.

::

   PASS  drc          3 of 3 items passed, 788 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
   SIGNOFF PASS tcc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 2116 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x128
           note: the deck ran on 215 of the die's 1075 windows; --seed draws others
           note: 216324 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck runs on a sample of windows, as in every earlier pass; the top's sample is the one that
held the 2,453 markers of signoff_second. Every figure of both levels equals signoff_second's
(runs/signoff.csv, record passed at both levels), the DRC count aside.

Own scripts
-----------

``make signoff-scripts`` on the same netlists and parasitics gave the figures of signoff_second:
every script passed but flat timing, whose boundary skew still misses 30 ps on 14 of 32 items.
The SRAM pin via script, which stood in for the tool item, is removed with it.

::

   check_floorplan: ok   utilization: 53.0% against 53.0% +- 2.0
   check_floorplan_top: ok   channels: 10.098 10.098 10.098 um, at most 12
   slvt_share: SLVT at most 25.0% of cells at every level
   ir_levels: both levels together within 3.0% on every rail
   scan_flush: all 40 chains flush with their stitched length and parity
   xprop: PASS no control output unknown after reset
   signoff-scripts: FAIL signoff-flat-timing

Boundary skew: what the bank clock pins alone can reach
-------------------------------------------------------

The register pairs across the bank boundaries were taken from the flat sessions at SS and FF
(10,531 paths in each, clock-gate ends aside), and bank clock shifts from -10 to +30 ps at SS were
tried on them, with a shift's FF share at 0.62 of its SS value as for a buffer: the same shift for
every bank (best 40.9 ps at +9 ps), and one bank at a time in three sweeps (best 37.6 ps, bank 2
12 ps later and the others unchanged). Against 30 ps,
so buffers on the bank clock pins cannot meet the target alone. What stands in the way is the
spread of the top's own boundary registers at SS: the steering registers for the time and walk
fields reach about 485 to 490 ps, those for the key, latency and bytes 461 to 471 ps, while at FF
both groups lie within 4 ps of each other, and bank 2's arbiter slots stand about 24 ps later than
the other slots behind their delayed clock gates. With the top's boundary registers free to be
delayed as well, a solution needed 233 of them delayed by 0.5 to 21 ps, many within windows of
3 to 5 ps, which single delay buffers cannot set. This analysis was a one-off script on the flat sessions and is
not part of the flow.

Release run from a clean checkout
---------------------------------

``make signoff`` was run in a fresh clone of commit fb5c560 with an empty build folder
(``SO_THREADS=6``). That commit adds to the layouts above the testbench checks that kill two
mutants, the second revision's flow and the split of each level's sign-off configuration into a
common file. The first revision's floorplans, layouts and views were rebuilt equal to those above
(the bank's GDS differs only in the dates of its records), and both levels were signed off:

::

   SIGNOFF PASS tcc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tcc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

lock reads N/A in the clone, which stands where no locked copy of the limits is found; the pass
above, in the working checkout, passed it. Every figure equals the pass above and both record
checks passed. The project's scripts then gave the figures above, and ``make signoff`` ended on
the flat timing script alone (see the scripts' lines below).

Surviving mutants
-----------------

Two of the six survivors of signoff_second now fail a testbench check, and the release run reads:

::

   tcc_bank survivor 5 (all): rtl/tcc_bank.sv:117: walk_head_valid stuck at 1 in 'walk_head_valid && (walk_head_op == WALK_DRAIN)', in the logic of u_preagg.flush_request
   tcc_bank survivor 94 (control): rtl/tcc_preagg.sv:317: u_preagg.u_drain_gate.enable inverted as the condition of 'flush_in_register <= ...'
   tcc_bank survivor 97 (control): rtl/tcc_bank_inq.sv:35: 'push || !ring_empty' stuck at 1 in 'head_free && (push || !ring_empty)', in the logic of u_inq.head_load
   tcc_top  survivor 18 (all): rtl/tcc_rmw.sv:122: bit 2 of a constant inverted in 'walk_need == '0', in the logic of u_bank0.u_rmw.issue_walk

The walker's pass bit (top, 9) is caught by a new phase of ``flush_race``, in which a flush waits
behind a bank that holds no walk credit and a flow sent to each other bank after that bank took
its drain-buffer operation must stay out of the flush's records. Buffer entry 9's valid bit (bank,
100) is caught by a new phase of ``pipeline``, which resets the core after the full-buffer phase
and checks the flush order of two flows of one empty set. Each check was seen to fail on the
mutant applied by hand to a copy of the RTL, in all four banks and in ``u_bank3`` alone. Of the four
left, three were shown to change nothing at the ports (the clear operation's room test, a
drain-buffer request read from an empty walk queue, and the input queue's head load), and one
(94) completes the drain-buffer operation while its last drain still waits in the drain register,
which moves a flush's records two cycles earlier, a timing that the specification does not fix.
The reasoning for each stands in the specification (Cases from the mutant check). Mutants
caught: bank 29 of 30 and 18 of 20, top 29 of 30 and 20 of 20.
