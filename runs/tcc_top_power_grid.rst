tcc_top: power grid
===================

The top's grid has rails on M1 and M2, M5 straps in the strips, channels and margins for the top's
own cells, and a mesh of M8 and M9 over the whole die. The mesh reaches the banks' M5 supply pins
and the M5 straps over the FIFO macros by stacks of two cuts, so that the stacks close few of the
M6 and M7 tracks that the buses use over the banks. The first grid had straps of 2 um at a pitch of
10.8 um on M8 and M9. Because M9 is thin and the banks draw most of the current, both layers were
then set to their widest strap (MAXWIDTH 2.0 um) at the closest pitch that wide-metal spacing
allows with margin (6.48 um, 1.24 um apart), which puts about 31% of each layer on each net.

A trial analysis of static drop on the placed top was run at the typical corner, with 60 mW
given to each bank, the top's own cells at an input activity of 0.2, 16 um bumps at a 50 um pitch
with every other one on each net, and 8.4e-3 and 8.9e-3 for the resistance of M8 and M9::

   Net              : VDD
   Total power      : 2.83e-01 W
   Worstcase IR drop: 9.03e-03 V
   Percentage drop  : 1.29 %
   Net              : VSS
   Worstcase IR drop: 1.23e-02 V
   Percentage drop  : 1.76 %

==========================  ==============
figure                      6.48 um mesh
==========================  ==============
VDD drop, top's share       1.29% of 2.0%
VSS drop, top's share       1.76% of 2.0%
==========================  ==============

The drop of the 10.8 um mesh was not measured. The bank power, the bump plan and the layer
resistances are assumptions here: sign-off feeds the grid at the bumps given as its power sources,
with the kit's resistances and the workload's power, so these figures are estimates. The router's
checker, run on the placed top before routing, found no spacing fault in the grid. The power grid
stage reports 32 shapes where the grid's stacks meet bank pins that lie on the bank's own M5 straps,
a fault of the bank's pin placement that is not mended here.
