tcc_bank: outline from the placed area
======================================

The floorplan sets the outline from the cell area and the target utilization of 53% (cell area
after detailed placement, taps and placement buffers in, over the core less the macros). At the
first run it took the netlist's area plus 6% for taps and buffers, 3,976 um2. The two record
columns, the tag column and two channels of at most 12 um fix the core width at 73.71 um, and the
height followed from the area.

The placed bank came out at 61.5%: placement added 14% more than allowed, from timing-driven
resizing and buffering and about 1,850 taps and row ends. The measured placed area, 4,224 um2,
became the outline's input (``BANK_CELL_AREA``), and the second run hit the target.

==========================  =================  =================
figure                      netlist area       placed area
==========================  =================  =================
planned cell area           3,976 um2          4,224 um2
core (um)                   73.71 x 188.46     73.71 x 202.23
north strip (um)            5.40               5.94
cell area after placement   4,224 um2          4,231 um2
utilization                 61.5%              53.7%
==========================  =================  =================

The bank is 26 um taller than the architecture's estimate of 176 um, because its flops alone take
about 2,600 um2 once swapped for scan flops. The record columns, 168 um high, leave 28 um of full
width at the north, next to the steering pins. Both channels are 11.6 and 12.0 um wide. The second
revision's strip (5.94 um, 22 rows) lies above every macro. The outline has to be measured again at
RTL freeze and whenever DEPTH changes.
