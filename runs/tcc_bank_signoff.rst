tcc_bank: first sign-off of the routed bank
===========================================

The whole sign-off ran twice on the routed bank: once on the first route to GDS, and again after
the fixes below had been made in the flow and ``make bank`` had rebuilt every stage from synthesis.

First run
---------

Three checks failed::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 76 ports meet logic with no buffer or pad between: bex_credit, scan_out[1], ...
   FAIL  routing      5 of 6 items passed
         fail rules/Lef58CutSpacingTable/V4: 2 ... bex_record[215] and bex_record[255] at 17.796 86.292 um,
         net1923 and net8533 at 59.892 86.292 um
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tcc_bank

Ports that repair had left without a cell of their own (scan outputs straight from a flop, inputs
into logic) failed the port buffer rule. The placement stage now puts a buffer on every input and
output port ahead of design repair. The 596 buffers took the placed utilization to 54.2%, so the
outline's cell area was measured again (``BANK_CELL_AREA`` 4,777 um2) and the bank grew by 2.7 um in
height to 75.870 x 219.780 um.

Both router markers stood in the 0.24 um gap between the two record macros of a column, where wires
came down from M5 beside the pin edge. The detailed-route stage now keeps V2 to V4 out of every such
gap, and lays the nets at any leftover marker anew before each further call. Closing the gap on M4
right up to the pin edge was tried first and broke the spacing to the upper macro's lowest pin.

The record check needs a first run with ``--record``, which the second run was.

Second run
----------

Twenty-six checks passed, among them slack, clocks, routing, drc and lvs. One failed::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_rmw.payload[70]$_DFF_P_/D 0.3772 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst u_rmw.payload[70]$_DFF_P_/D 0.3772 ns (at most 0.32)

The flow's own report after the ECO stage shows the same pin at 361 ps. The ECO stage repairs only
where setup or hold misses, and its rounds leave design rules alone. A trial that also ran design
repair on the extracted wires mended the slew but left four shorts after the detailed route, so it
was not kept, and the miss is proposed for the pending list.

==============================  ==============  ==============
figure (sign-off)               first run       second run
==============================  ==============  ==============
setup, func, SS                 +29.2 ps        +13.6 ps
setup, func, FF                 +278.2 ps       +295.1 ps
setup, shift, SS                +5,539.8 ps     +5,572.6 ps
hold, func, SS                  +18.6 ps        +26.8 ps
hold, FF (both modes)           +4.9 ps         +6.8 ps
clock slew at TT                35.1 ps         52.4 ps
clock skew                      38.3 ps         54.2 ps
clock latency, SS               283.6 ps        305.0 ps
port skew                       18.7 ps         22.4 ps
router markers                  2               0
drc beyond a stock block        0               0
IR drop                         0.41%           0.26%
cells placed, area              31,112, 5,126   32,143, 5,180
die (um)                        75.87 x 217.08  75.87 x 219.78
verdict                         FAIL            FAIL (electrical)
==============================  ==============  ==============

Slack figures rest on the SRAMs' typical-only views and are estimates. Sign-off's utilization
(76.5%) counts the macros and the tree over the whole core; the project's figure for the placed
bank is 52.6%. The run took 28 minutes. Flat timing with the top and the second revision were not
run.
