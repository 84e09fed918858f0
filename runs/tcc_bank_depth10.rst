tcc_bank: ten buffer entries and the outline at 53%
===================================================

The pre-aggregation buffer has ten entries (``DEPTH = 10``), the depth nearest to the planned
24,000 cells in the sweep of the first synthesis. The bank was synthesized again and taken through
placement, and the outline was set from the measured cell area.

Synthesis gave 23,651 cells (7,722 registers, 3,860.8 um2 of standard cells), the six SRAM macros
included. The RTL moved while the bank was laid out: the count at the end of the run was 23,638
cells and 7,770 registers at 3,872.4 um2, and the later figures rest on that netlist.

The outline follows ``BANK_CELL_AREA``. A first placement at the old value (4,224 um2) came out at
59.3%, and the measured 4,677 um2 gave 53.3%, because the height was rounded up to whole rows on a
core width that the loop had not yet snapped to the site grid. The floorplan now takes the height
from the final width to the nearest row, and 4,674 um2 gives 53.0%.

==============================  ====================  ====================
figure                          BANK_CELL_AREA 4,224  BANK_CELL_AREA 4,674
==============================  ====================  ====================
cells after placement           28,014                28,158
cell area                       4,677.1 um2           4,670.6 um2
core (um)                       73.710 x 202.230      73.710 x 214.920
die (um)                        75.870 x 204.390      75.870 x 217.080
utilization                     59.3%                 53.0%
worst setup slack, func, SS     +40.7 ps              +49.6 ps
total negative slack            0                     0
worst hold slack, SS            +0.2 ps               +0.2 ps
==============================  ====================  ====================

Timing is at SS in the functional mode with scan free, on placement wires and an ideal clock, so
the slack is an estimate. With the floorplan of the routed bank (tag foot at 29.2 um, soft
blockages at the channels' mouths, see the record of the first route) and the later netlist, the
placed bank has 28,189 cells, 4,694.8 um2, 53.2% and +53.2 ps.

The worst ends are all in the buffer's one-cycle merge and the residence check:

=================================================================  ========  ==========================
path                                                               slack     logic
=================================================================  ========  ==========================
``u_preagg.g_entry[2].counts_q[116]`` to ``counts_q[129]``         +53.2     14-bit losses adder
``u_inq.head[80]`` to ``u_preagg.g_entry[0].counts_q[115]``        +62.3     24-bit bytes adder
``u_inq.head[80]`` to ``u_preagg.g_entry[3].counts_q[115]``        +68.8     24-bit bytes adder
``u_preagg.expired``                                               +78.3     residence check
``u_preagg.age_high``                                              +80.5     residence check
=================================================================  ========  ==========================

The M5 supply straps used to run to the die's edge, and 17 signal pins of the north and south edges
touched one of them (``bex_key[10]`` on M5 beside VDD, for instance), which the top's grid reported
as shorts. The straps now end at the core's edge, 1.08 um inside the die, and a check in the power
grid stage (``checks_pins_clear``) holds every signal pin shape off the supply shapes of its layer by
the layer's spacing. On the old grid it fails with 17 pins; on the new one all 597 pin shapes pass.
