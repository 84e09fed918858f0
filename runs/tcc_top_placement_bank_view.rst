tcc_top: placement with the placed bank's views
===============================================

The top was placed again with an abstract and a slow-corner timing view written from the placed
bank (75.870 x 190.620 um, ideal clocks), so that the paths into and out of the banks were timed
for the first time. Synthesis read the same view, and the outline followed the abstract's size.

==========================================  =====================  =====================
figure                                      stand-in abstract      placed bank's views
==========================================  =====================  =====================
outline (um)                                395.280 x 192.780      402.192 x 207.360
cells after synthesis (top's own)           17,635                 17,719
cells after placement (taps aside)          21,238                 31,563
cell area, utilization of the free core     3,853 um2, 20.8%       5,047 um2, 25.2%
SLVT share of cells                         4.8%                   7.9%
worst setup slack, SS (ps)                  +65.2                  +2.4
worst hold slack, ideal clocks (ps)         +3.5                   +7.1
==========================================  =====================  =====================

The added cells are repeaters on the buses that cross the banks: the steering and walk buses from
the middle channel to all four banks, and the export records of banks 1 to 3 on their way to the
arbiter. Timing-driven global placement put in most of them (40% more area than the netlist). A
global route of the placed top over M2 to M7, with 30% of every layer held back, found no edge
without free tracks.

The worst path is now the arbiter's round-robin choice, from its last grant through the twelve-way
select of a 384-bit record to its output register, about 220 um from the receive slots of bank 1::

   Startpoint: u_export_arb.last_q[1]$_DFFE_PP_
   Endpoint: u_export_arb.out_q[156]$_DFF_P_
   u_export_arb.last_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     59.7   59.7
   ...select, 17 cells of which 11 are repeaters...
   u_export_arb.out_q[156]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)             868.4
                               2.4   slack (MET)

The paths into the banks keep about 95 ps (``ch_stb_key_q`` to ``u_bank3/stb_key``) and those out
of them about 97 ps (``u_bank2/bex_record`` to a receive slot). The bank's view was written before
its clock tree, so its insertion delay is not in these figures, and all of them are estimates.
