tcc_top: first placement
========================

The top was synthesized with the four banks as black boxes, and taken through floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement with repair, at the slow
corner in the functional mode with ideal clocks. The banks were a stand-in abstract of their
estimated size (74.088 x 176.040 um) without a timing view, so no path into or out of a bank was
timed, and every figure below is an estimate.

The outline came out at 395.280 x 192.780 um. The worst paths are inside the top's own units, the
walker's aging cutoff (``tod_ns`` less the age threshold over 48 bits) and the count of accepted
updates in the core register block::

   Startpoint: u_walker.tod_q[0]$_DFF_P_
   Endpoint: u_walker.walk_cutoff[44]$_DFF_P_            65.2   slack (MET)
   Startpoint: u_ingress.accepted$_SDFF_PP0_
   Endpoint: u_regs_core.updates_q[31]$_DFF_P_           65.5   slack (MET)

=========================================  ================
figure                                     value
=========================================  ================
cells after synthesis (top's own)          17,635
registers                                  6,761
cells after placement (taps aside)         21,238
taps and row ends                          8,349
cell area, utilization of the free core    3,853 um2, 20.8%
SLVT share of cells                        4.8%
worst setup slack, SS (ps)                 +65.2
total negative slack (ps)                  0
worst hold slack, ideal clocks (ps)        +3.5
=========================================  ================

The export arbiter holds 4,233 of the registers, its twelve receive slots of 322 bits. The early
sign-off run on the synthesized netlist passed lock, sdc, constrained and exceptions in both modes
(SIGNOFF PARTIAL). Not yet run: the clock tree, routing, the fast corner, and any timing through the
banks.
