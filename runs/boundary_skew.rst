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
