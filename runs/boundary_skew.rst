Boundary skew across the bank partitions
========================================

Run signoff_third left the flat timing of the first revision 14 of 32 boundary-skew items over
30 ps (-29.7 to +49.2 ps at SS, -35.3 to +33.4 ps at FF), and run second_revision 10 of 32. Each
attempt below changed the clock structure at a cause that the clock arrivals showed. The
arrivals of every register on either side of a bank's data pins, and the skew of every
register-to-register path through them, were read in flat sessions by
``scripts/diagnostics/boundary_clocks.tcl`` (func mode). That script loads the design as the
flat timing check does and gave the check's own figures on the signoff_third layouts; it judges
nothing. Figures below are capture less launch arrival, late, in ps.

Causes
------

The arrivals of signoff_third, grouped by the clock gate or leaf that drives each register:

==========================================  ===============  ===============
registers                                   SS               FF
==========================================  ===============  ===============
top, ungated (time, residence, credits)     465 to 494       272 to 286
top, ingress steering gate (key, bytes)     461 to 471       276 to 280
top, walk steering gate                     488              279 to 280
top, export-arbiter slots, 12 gates         458 to 527       274 to 311
banks, registers at the data pins           459 to 492       289 to 310
==========================================  ===============  ===============

- The two slot gates of bank 2 that setup repair had delayed by a BUFx2_R each put their
  registers 24 ps after the other slots (+49.2 ps).
- The tree builder balances at one corner, and the stage delays of a clock path grow from FF to
  SS by 1.4 to 1.6 times for large buffers on long wires and by 1.7 to 1.9 for small buffers and
  the RVT clock gates. The top's ungated branches were padded with chains of five BUFx4 to BUFx8
  and came 20 ps after the gated ones at SS, level at FF.
- The banks' own trees are large buffers on long wires, and the top's tree of BUFx4 to BUFx12f
  pads the top's registers to them with small buffers: their ratios were 1.64 and 1.76, so a
  boundary level at one corner is 20 ps apart at the other.
- In the second revision the bank's export registers spread over 31 ps at SS (417 to 448), where
  the first revision's spread over 15, and the top's tree came 60 ps shorter: the bank's tree was
  built anew in the shorter die, and every miss was a bank output into the arbiter's slots.

Attempts
--------

==========  ====================================================================  ===============  ===============
run         change                                                                SS               FF
==========  ====================================================================  ===============  ===============
baseline    signoff_third                                                         -29.7 to +49.2   -35.3 to +33.4
a1          no setup delay on boundary clock gates; boundary leaves evened out    -65.4 to +64.6   -15.1 to +23.4
            at both corners (top tree stage, bank global route); bank pins
            delayed at SS alone, 38 ps early, as before
a2          top tree of BUFx12f to BUFx24; bank pins judged at both corners on    -70.8 to +61.0   -33.2 to +34.4
            placement estimates
a3          top tree of BUFx8 to BUFx24; bank pins delayed on the routed,         -29.4 to +32.0   -18.0 to +19.2
            extracted top in the ECO stage
a4          boundary leaves evened out again on the routed wires                  -25.6 to +19.4   -11.5 to +18.9
e           leaf swaps held to the slew limit on the net that feeds the leaf;     -25.3 to +31.6   -20.3 to +18.3
            top tree of BUFx12f to BUFx24 again; bank pin cells BUFx12f and
            BUFx24 only
==========  ====================================================================  ===============  ===============

a1 mended the slots and the groups, but with the small-buffer top tree the banks came 40 ps early
at SS and level at FF. a2 took the banks' sizes for the top, and the difference between the
corners fell to about 6 ps, but the placement estimate of that tree was 40 ps slower than the
routed tree, so the bank pins, delayed on the estimate, came 38 ps late. From a3 on the bank
pins are delayed in the ECO stage on extracted wires. a3 still missed by 2 ps, since routing
spread the top's boundary leaves over 40 ps at SS; a4 evened them out on the routed wires and
met 30 ps in func mode, but a BUFx4_R in front of a bank's pin made that bank 10 ps later than
its view said, and a mixed tree (BUFx8 to BUFx24) left 33 ps between the corners. Run e went back
to the banks' large sizes and strong pin cells, and met every data item; the one miss, +31.6 ps
at SS in u_bank3, was the reset stage, whose registers (bank_rst_n_q at the top, rst_n in the
bank) the balance had left out with the control ports.

Second revision
---------------

Run signoff_fourth left the second revision 16 of 32 items over 30 ps (-56.5 to +30.4 ps at SS,
-32.3 to +12.6 ps at FF). Its bank spread the port registers over 44 ps at SS (302.6 to
346.2 ps, the first revision's over 23 ps). The late branch was that of the export registers
behind the export head's clock gate ``u_expq.u_head_gate.u_icg``: in the second revision the
placer put the gate at (47.8, 55.5) um, east of the tag column, where the first revision had it
at (27.4, 54.7) um on the west side. The export registers in the west channel were then fed
through the channel-mouth buffer ``clkchannel_8`` (BUFx4f, 58 ps edge), which the tree builder
drove through an extra buffer of fanout 1, and came 25 to 30 ps after the rest. Each attempt
below changed that cause; the bank figures are the port registers' arrivals on the routed bank
at SS (the flow's extraction, one corner a session).

==========  ====================================================================  ===================
attempt     change                                                                port registers, SS
==========  ====================================================================  ===================
signoff_4   second revision as built (rebuilt placement and tree)                 302.6 to 346.2
a1          bank derived from the first revision's final database, north cells    277.3 to 335.2
            moved into the shorter core (run second_revision_derived)
a2          clock gates of the port registers placed at the centre of the         277.8 to 321.7
            largest group of their registers (tried on the first revision,
            whose spread it widened from 19 ps)
a3          channel-mouth buffers hung on their branch's driver, the extra        333.8 to 375.8,
            buffer taken out (first revision); a clock gate then drove a net      leaf means on
            at 198 ps routed                                                      global routes
b           top: its boundary registers moved later by the latest bank's lead     303.5 to 353.2
            before the banks' pins are delayed (both revisions)
c           clock gates held at the first revision's final places, feed buffers   spread 29.2 (flat,
            from a gate toward far loads, an over-limit clock buffer moved in     516.5 to 545.8 in
            the ECO, repair after the ECO's clock-slew step (commit 71838bf)      u_bank0)
==========  ====================================================================  ===================

a1 routed clean and kept the logic, but the shorter north part holds the first revision's north
cells at 83%, the legalizer has fewer places for scan flops there than there are scan flops,
and 86 cells spilled up to 104 um into the channel, stretching 26 clock leaves. a2 moved the
export head's gate south of the tag column in the first revision, and the east channel's export
registers were then reached through a channel buffer behind an extra buffer, up to 28 ps after
the mean: the side of the gate decides which channel pays the extra stage, wherever the gate
stands. a3 took that stage out, but the clock gates then drove the channel buffers over the long
wires themselves. Only b, which acts at the top, was kept: in run release_1_0 it left 12 of 32 items over 30 ps
(-49.6 ps worst at SS, -31.3 ps at FF), against 16 (-56.5 ps) in signoff_fourth, on a second
revision bank whose port registers spread as before. Attempt c (run second_revision_gates below) was
not kept either. The bank's own clocking of its port
registers still depends on which side of the tag column the placer puts a gate; a designed
structure would need a buffer of its own at each channel's mouth for every gated branch, so that
both channels pay the same stage.

The bank's chains and logic
---------------------------

The second revision's bank was also tried with the first revision's netlist kept register by
register, on the same commit line as release_1_0 (working build, 2026-12-26). None was kept:

=============================================  ===============================================
trial                                          outcome
=============================================  ===============================================
first revision's chain order, stitched after   global route 221 gcell edges over capacity;
global placement                               stopped
the same order, stitched before global         global route 2 edges over capacity, a clock net
placement (an option since replaced by         at 453 ps, port-register leaves 357 to 403 ps
``BANK_FIRST_LOGIC``, run first_logic)
repair keeping the logic in both revisions     first revision's bank: 2,684 router markers after
(placement, tree, global route, ECO)           detailed routing; stopped
=============================================  ===============================================

The second revision's bank therefore stitches by place and repairs as before; its frozen logic
item fails on 7,706 registers (release_1_0) and stands in signoff/pending. Run first_logic laid the
bank out from the first revision's whole final logic, chains included: the logic item passed, but
no such bank routed.

Attempt c: the clock gates at the first revision's places
---------------------------------------------------------

Run second_revision_gates built both revisions in a clean checkout of commit 71838bf, whose
second-revision bank placed every clock gate where the first revision's final layout has it (the
north part pressed into the shorter core, the gates below the macros' top held while the rest
was legalized), fed far loads of a gate through buffers every 40 um, moved a clock buffer still
over the limit at its largest size halfway toward its loads in the ECO, and repaired timing again
after the ECO's clock-slew step. The first revision's final DEFs kept run release_1_0's MD5 sums.
Figures from the project's flat scripts on that checkout's second-revision layouts, and from
``scripts/diagnostics/boundary_clocks.tcl`` (func mode, ps, late arrivals):

==========================================  ===============================  ===============================
figure                                      release_1_0                      second_revision_gates
==========================================  ===============================  ===============================
bank port registers, SS                     303.5 to 353.2 bank alone        516.5 to 545.8 flat
                                            (spread 49.7)                    (spread 29.2)
bank port registers, flat, FF               --                               330.4 to 350.3 (spread 19.9)
top boundary registers, flat, SS            --                               518.3 to 588.7 (spread 49.6 to
                                                                             70.3 by bank)
boundary skew, items over 30 ps             12 of 32 (-49.6 ps worst)        22 of 32 (-47.5 to +44.5 SS,
                                                                             -45.5 to +38.6 FF)
flat setup SS, hold FF                      +17.7, +4.6 ps                   -42.0 ps (TNS -106.1), +4.4 ps
worst clock-path transition, flat           150.5 ps SS (bank)               134.3 ps SS, 133.4 ps FF at the
                                                                             top's ``clkbuf_leaf_0_core_clk/A``
bank ECO: setup SS, hold FF, clock slew     --                               +1.5, +6.1, 103.1 ps
==========================================  ===============================  ===============================

The bank's port registers came within 30 ps of each other, as intended, but the top, whose tree
is built anew against the new bank views, spread its own boundary registers over 50 to 70 ps at
SS and left one leaf buffer's input at 134.3 ps, which its own ECO had not seen over the limit.
Inputs into the banks then missed both ways (walk-queue slots 44 ps early, steering registers
44 ps late), and flat setup missed by 42.0 ps. The change was taken out again (commit 778be9d);
release 1.0 keeps the second revision of run release_1_0. What limits the item is now the top's
own boundary spread as much as the bank's: the top's balance step can only delay a bank's clock
pin as a whole, not even out the top registers on either side of it.

Attempt d: each top leaf to its own partners
--------------------------------------------

The top's balance evened its boundary registers out to one mean against the bank's mean, but the
second revision's bank spreads its port registers over 50 ps, so a top register whose partners
are all the bank's late export registers missed while the means agreed. Read on the release 1.0
layouts (own flat dump of every boundary path, capture less launch), each of the 170 top leaves at
the banks' data pins had a non-empty window of its own: the clock arrivals that keep all its
registers within 30 ps of all their partners at SS and FF. 93 leaves stood outside it, the export
arbiter's leaves by up to 20 ps too early at SS, and no window was empty.

Commit e79a792 acts on that:

- The bank's views stage writes, beside each corner's view, the earliest and latest clock arrival
  of the registers behind every data port (``tcc_bank_CORNER.ports``), with a sharp edge and with a
  40 ps edge at the clock pin. The top interpolates at the edge that its tree gives the pin and
  adds the pin's arrival. On the release 1.0 layouts this model gave the partners of all 3,487 top
  boundary registers within 1.8 to 2.1 ps of the flat design at SS and 0.9 to 1.3 ps at FF (the
  model later by that much).
- In the top's ECO, after the means are balanced and routed, each leaf outside its window
  narrowed by 5 ps a side is moved into it: a neighbouring size or Vt of its driver, or a delay cell
  in front of it (``flow/top/boundary.tcl``). Two rounds, each routed and extracted.
- The banks' clock pins are aimed 5 ps after the top's boundary registers at both corners, not at
  them: a delay can make a top leaf later but not earlier, and the broadcast registers into the
  banks (``ch_residence_q``, ``ch_stb_time_q``) needed an earlier clock at FF only.

Trials in a working build from the release 1.0 layouts (2026-12-26, four threads for the top),
items over 30 ps from the project's flat scripts:

==============================================  ==========  ===================================
trial                                           items over  what limited it
==============================================  ==========  ===================================
release 1.0 (run release_1_0_final)             12 of 32    -49.6 ps SS, bank 1 outputs
swaps only (insertion refused: kept drivers)    6           -46.8 ps SS, 8 leaves untouched
delay cells, refused on gated leaves whose      6           the same 8 leaves, behind export
feeding edge was already over 55 ps                         slot gates 08458 and 08465
delay cells with that edge allowed              2           -30.4 ps FF, bank 3 inputs from
                                                            ``ch_residence_q``
registers moved to an earlier leaf (90, then    6, then 2   moved registers loaded their new
19 moves; not kept)                                         leaves and came later than foreseen
banks aimed 5 ps after the top, one round       0           -29.8 ps SS
the same, two rounds (commit e79a792)           0           -24.1 ps SS, -27.4 ps FF
==============================================  ==========  ===================================

The first revision on the same commit: all 32 items within -23.4 to +17.8 ps at SS and -20.0 to
+24.9 ps at FF, flat setup +12.8 ps and hold +3.7 ps at FF. The second revision: flat setup
+1.3 ps at SS (inside the bank, ``u_inq.head`` to ``u_preagg.drain``, behind the clock buffer
that its ECO now moves, runs/clock_transition.rst) and hold +3.5 ps at FF. The step cost the
second revision's top 114 delay cells and 56 driver swaps over its two rounds, and the first
revision's 8 and 1; the banks are not touched. The release
figures of both revisions are in runs/release_1_1.rst.
