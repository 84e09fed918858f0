Second sign-off pass of both levels
===================================

Both levels were rebuilt to GDS from commit 71934c8 and signed off whole: the bank with
``signoff run signoff/tcc_bank.toml --record`` (build/so/tcc_bank-signoff), then the top with the
bank as a hardened block (build/so/tcc_top-signoff, also with ``--record``, so runs/signoff.csv
holds both levels' figures). The project's own scripts then ran on the same final netlists and
parasitics. Between signoff_final and this pass the bank's slew repair, the top's chain pins and
bank clock balance, the bump array, the bank's 0.312 um M5 pins and the bank's channel clock
buffers came in (tcc_bank_slew_repair, tcc_top_chain_pins_bank_clocks, tcc_top_ir_drop,
tcc_bank_clock_channels).

Verdicts
--------

=====  ===============  ==================================================================
level  verdict          failed checks
=====  ===============  ==================================================================
bank   SIGNOFF PASS     none; 28 checks passed
top    SIGNOFF FAIL     drc (M4.W.3, below); ir and levels failed only on pending rows
                        that nothing fails under any more, which are now removed
=====  ===============  ==================================================================

::

   SIGNOFF PASS tcc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  drc    rule/M4.W.3: 2453 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (333.83, 15.17) in tcc_top, ... stock blocks have none
   FAIL  ir     pending/drop/VDD: nothing fails under the pending row tcc_top:ir:drop/VDD: remove the row
   FAIL  levels pending/*: nothing fails under the pending row tcc_top:levels: remove the row
   SIGNOFF FAIL tcc_top (not signed off): 26 passed; failed: ir, drc, levels

Every other check passed at the top, lvs among them (see the short below).

Figures
-------

==========================================  ==================  ==================
figure                                      tcc_bank            tcc_top
==========================================  ==================  ==================
setup slack, func, SS                       +45.3 ps            +20.8 ps
hold slack, FF                              +4.9 ps             +6.3 ps
hold slack, SS                              +20.0 ps            +34.0 ps
cells after synthesis (sign-off count)      23,632              17,697 (own)
placed cells                                30,917              52,078 (own); 112,180 with the banks
clock latency, SS                           307 ps              451 ps
clock skew, SS                              30.4 ps             76.5 ps
port skew                                   16.3 ps             33.8 ps
register clock-pin slew, TT                 36.8 ps             35.6 ps
static drop (worst rail)                    0.32%               1.78% VDD, 1.74% VSS
power, TT                                   37.1 mW             170.5 mW
mutants caught (all, control)               29 of 30, 17 of 20  28 of 30, 20 of 20
line and branch coverage                    100%, 100%          99.9%, 99.7%
DRC                                         0                   2,453 M4.W.3 (tool item)
==========================================  ==================  ==================

The top's M4.W.3 markers
------------------------

Each marker is a 0.312 x 0.096 um M4 pad of a bank via from the bank's M5 strap down to an SRAM's
M4 supply pin, which is 0.096 um high itself. In the top's run the pads stand alone: the SRAM pins
inside the banks are not drawn there, while the top's own FIFO macros are taken as their LEF pins.
The bank's own run takes its SRAMs as their LEF pins and reads no M4.W.3 marker. The new script
scripts/signoff/sram_pin_vias.py places every SRAM's supply pins through the bank's and the top's
DEF, and finds all 2,453 markers on them:

::

   sram_pin_vias: 2453 markers of M4.W.3, 2453 on SRAM supply pins inside 4 banks, 0 elsewhere

signoff/pending keeps the item as a tool item. The top run of signoff_final was cut short in its
drc, and the one before it (tcc_top_signoff) read no such marker; whether its sampled windows held
any of these pads was not checked.

A short found on the way
------------------------

The first top run of this pass (commit 9ba6972, on the bank before its channel clock buffers) was
stopped in its drc once that bank was replaced. Its other checks had passed, slack among them (36 of
36 items), except ir, on the two pending rows that nothing failed under any more, and lvs, which read
one short:

::

   fail shorts: 1 shorts: VDD to VSS to _00075_ to _00078_ (the database has no metal on M4 at 2.280 120.390 um)

At that point the top's own M2-to-M5 stack holds two shapes on M4 under one cell name,
VIA_VIA45_1_5_58_58: the top's 0.278 x 0.024 um pad and the bank's 0.312 x 0.096 um pad. The
bank's via of the same name, drawn differently, had been merged into the top's via cell when the
bank's GDS was read in, so every top stack took the larger pad. The bank's via cells now carry the
prefix ``tcc_bank_`` (flow/common/gds.py), and the top's lvs passes.

Own scripts
-----------

==================  =======  ==================================================================
script              verdict  figure
==================  =======  ==================================================================
flat timing         FAIL     setup +18.9 ps func SS, +208.0 ps FF; hold +19.0 ps SS, +5.0 ps
                             FF; boundary skew over 30 ps on 14 of 32 items
clock levels        PASS     bank registers -7.5 to -0.6 ps against the top's mean at SS,
                             +11.1 to +16.4 ps at FF
clock-pin slew      PASS     no constraint sets a clock-path slew limit, so nothing is held
utilization         PASS     bank 53.0% against 53.0% within 2 points
channels            PASS     10.098 um between banks, at most 12
SLVT share          PASS     bank 5.9% (1,814 of 30,917 cells), top 15.0% (7,804 of 52,078)
IR of both levels   PASS     VDD 0.30% + 1.78% = 2.08%, VSS 0.32% + 1.74% = 2.05%, at most 3%
scan flush          PASS     all 8 bank chains and all 40 top chains flush with their length
four-state          PASS     no control output unknown after both resets (3,350 core and
                             335 APB samples)
SRAM pin vias       PASS     2,453 of 2,453 markers on SRAM supply pins
==================  =======  ==================================================================

Flat boundary skew, functional mode (capture less launch clock arrival):

::

   func/SS u_bank2 output: 1276 paths, -14.2 to 49.2 ps MISS (worst u_bank2/u_expq.bex_key[15] to u_export_arb.g_bank[2].g_slot[1].data_q[15])
   func/FF u_bank0 input: 1624 paths, 5.5 to 32.3 ps MISS (worst u_export_arb.bex_credit[0] to u_bank0/u_expq.credit_q)
   func/FF u_bank1 input: 1624 paths, 10.7 to 33.4 ps MISS (worst ch_stb_bytes_q[1] to u_bank1/u_inq.g_slot[2].slot_q[81])
   func/FF u_bank1 output: 1172 paths, -35.3 to -3.0 ps MISS (worst u_bank1/u_expq.bex_valid to u_export_arb.select_index_q[0])
   func/FF u_bank2 output: 1276 paths, -30.2 to 20.5 ps MISS (worst u_bank2/u_expq.bex_valid to u_export_arb.count_q[2][1])
   func/FF u_bank3 input: 1624 paths, 5.7 to 31.0 ps MISS (worst u_export_arb.bex_credit[3] to u_bank3/u_expq.credit_q)
   func/FF u_bank3 output: 1199 paths, -31.1 to -0.9 ps MISS (worst u_bank3/u_expq.bex_valid to u_export_arb.select_index_q[0])

The shift mode reads the same. At SS only bank 2's outputs miss: the top's clock-tree stage gave
the clock gates of the arbiter's slots for bank 2 a delay buffer each for setup on their enables,
which puts those slot registers later than the rest of the top's tree. At FF the banks' registers
stand 11 to 16 ps after the top's mean, against 1 to 8 ps before it at SS, since the two levels'
trees scale differently between the corners, and six items miss by 0.2 to 5.3 ps.

Boundary skew before and after this pass, functional mode at SS (register paths only):

============================================  ==================  ==================
layout                                        range               items over 30 ps
============================================  ==================  ==================
bank pins balanced on all registers' mean     -74.4 to +55.9 ps   8 of 8
balanced on the registers at the data ports   -47.9 to +36.3 ps   6 of 8
and the bank's channel clock buffers          -29.7 to +49.2 ps   1 of 8
============================================  ==================  ==================

Release run from a clean checkout
---------------------------------

``make signoff`` was run in a fresh clone of commit 9ddbcd5 with an empty build folder
(``SO_THREADS=6``). It rebuilt both levels to GDS, with final DEF and netlists equal byte for byte
to those of the pass above, ran the sign-off command on the bank and then the top, and then the
project's scripts:

::

   SIGNOFF PASS tcc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN tcc_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
   flat_check: FAIL timing: setup and hold 0 sessions, boundary skew 14 items
   signoff-scripts: FAIL signoff-flat-timing
   make signoff: FAIL tcc_top scripts

Every figure equals the pass above, and both levels' record checks passed against
runs/signoff.csv. Every other script passed. lock reads N/A in the clone, which stands where no
locked copy of the limits is found; the pass above, in the working checkout, passed lock.

The first release run, at commit 4869a10, stopped the bank's size, equiv and gatesim checks on a
missing build/tcc_bank/synth.v, which ``make bank`` copies but ``make signoff`` did not build, and
its record check then missed synth_cells. Commit 9ddbcd5 adds both levels' synth.v to what
``make signoff`` builds first.

Surviving mutants
-----------------

The same survivors in the pass and in the release run:

::

   tcc_top  survivor 9 (all): rtl/tcc_walker.sv:99: bit 2 of 'pass_step ? '1 : pass_left' stuck at 1, in the logic of u_walker.pass_pending_q
   tcc_top  survivor 18 (all): rtl/tcc_rmw.sv:122: bit 2 of a constant inverted in 'walk_need == '0', in the logic of u_bank0.u_rmw.issue_walk
   tcc_bank survivor 5 (all): rtl/tcc_bank.sv:117: walk_head_valid stuck at 1 in 'walk_head_valid && (walk_head_op == WALK_DRAIN)', in the logic of u_preagg.flush_request
   tcc_bank survivor 94 (control): rtl/tcc_preagg.sv:317: u_preagg.u_drain_gate.enable inverted as the condition of 'flush_in_register <= ...', in the logic of u_preagg.flush_in_register
   tcc_bank survivor 97 (control): rtl/tcc_bank_inq.sv:35: 'push || !ring_empty' stuck at 1 in 'head_free && (push || !ring_empty)', in the logic of u_inq.head_load
   tcc_bank survivor 100 (control): rtl/tcc_preagg.sv:185: u_preagg.alloc[9] inverted in 'valid_q || alloc[i]', in the logic of u_preagg.g_entry[9].valid_q

The three of the "all" set were judged in signoff_final to leave every specified output unchanged:
the walker's repeated walk operation during a flush, which only lengthens it; the clear operation's
room test, which meets no drain since the buffers are empty during the store clear; and a drain
request without a valid walk operation, which only a slot's stale contents after reset could
raise. The three control survivors of the bank were not analysed and have no test that kills them;
entry 9 is the last of the ten buffer entries, and whether the bench fills it was not checked. Both levels are within their
bars (bank 29 of 30 and 17 of 20, top 28 of 30 and 20 of 20).

Not run in this pass: the flow's equivalence proof of the final netlists (sign-off's equiv and
rtl checks passed at both levels), and the second revision.
