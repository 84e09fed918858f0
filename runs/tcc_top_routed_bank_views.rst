tcc_top: full pass on the routed bank's views
=============================================

The top was built from synthesis to GDS on the views of the routed bank: its abstract (75.870 x
217.080 um), one timing view a corner with the bank's own clock tree, and its GDS, which is merged
into the top's. The bank's view gives the delay from its clock pin to its registers as
``max_clock_tree_path``, 289 to 315 ps at the slow corner and 184 to 194 ps at the fast one, over
the slew at the pin. The tree builder counts it, so the top reaches the banks' clock pins early by
that much.

Clock across the banks' edges
-----------------------------

The figure is the clock at a bank's pin plus the bank's own tree at the pin's slew, against the mean
arrival at the top's core registers (midway between early and late, derates included), from the
final layout with extracted parasitics::

   SS core_clk registers 6631, clock arrival mean 409.5 ps, from 375.4 to 519.0 ps
   SS u_bank2/core_clk 142.1 ps, bank tree 294.8 ps, bank registers 437.0 ps, +27.5 ps from the top's mean
   FF core_clk registers 6631, clock arrival mean 242.0 ps, from 221.3 to 297.8 ps
   FF u_bank3/core_clk 86.1 ps, bank tree 186.7 ps, bank registers 272.9 ps, +30.8 ps from the top's mean

The banks' registers see the clock 25 to 31 ps after the top's mean, so the 30 ps of the clock plan
hold at the slow corner and are missed by 0.8 ps at the fast one for ``u_bank3``. The outline at
44 um of east strip gave +14 to +25 ps. The bank's view knows one tree delay for every register
inside, so these figures stand for the bank's mean, not its earliest or latest register.

Outline
-------

With the bank of ``DEPTH`` 10 the outline came to 402.192 x 238.140 um, 1.69:1, and the top's own
floorplan check failed it against a band of 1.7 to 2.3. The east strip, which holds the FIFO macros
and the arbiter's twelve receive slots, was widened from 44 to 70 um, which gives 428.544 x 238.140
um (1.80:1).

==========================================  ======================  ======================
figure                                      east strip 44 um        east strip 70 um
==========================================  ======================  ======================
outline (um)                                402.192 x 238.140       428.544 x 238.140
placed, SS, ideal clocks: WNS (ps)          +44.7                   +70.0
routed, SS: WNS / TNS / hold (ps)           +23.5 / 0 / +17.9       +4.7 / 0 / +17.9
routed, FF: WNS / hold (ps)                 +226.6 / +4.9           +232.2 / +3.4
bank registers from the top's mean (ps)     +14 to +19 SS,          +25 to +28 SS,
                                            +21 to +25 FF           +26 to +31 FF
register clock-pin slew, worst (ps)         80.5 SS, under 60 TT    93.8 SS (a tree input)
cells, taps and fill aside                  54,447                  53,265
cell area (um2)                             6,523                   6,401
global route overflow, router violations    0, 0                    0, 0
slew and load violations (flow)             about 40                140
==========================================  ======================  ======================

Every figure is the flow's, at the slow and the fast corner in the functional mode with the test
controls free. The slew violations are on the banks' own output pins (``bex_record[251]`` of each
bank at 480 to 504 ps against 320 ps), whose drivers lie inside the bank. The shift mode and the
typical corner were timed only by sign-off. Sign-off's whole run on this layout is recorded in
tcc_top_signoff.
