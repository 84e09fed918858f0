tcc_bank: first route to GDS
============================

The bank (``DEPTH = 10``) was taken from placement through the clock tree, global and detailed
routing, fill, an ECO stage on the extracted wires and KLayout's stream to GDS. Repair looks at the
slow and the fast corner together, in the functional constraints with scan free, so that the shift
paths are repaired for hold too.

Clock tree
----------

The tree is built of LVT buffers at the slow corner, with 45 ps of slew at the register clock pins
and 30 ps of skew as its limits, and clock wires estimated on M4 and M5, where its trunks are routed.
The builder put the SRAMs on a tree of their own when their clock pins stayed on the net. Hung on the
nearest leaves of the register tree after the build, they came 50 to 150 ps late, and the leaf nets
that carried them reached 100 to 290 ps of slew, because the tree ahead of the clock gates has only
16 leaves and some lie 45 to 80 um from a macro. Each SRAM clock pin now sits behind a buffer of its
own beside the macro, put in before the tree is built. The builder counts the time behind that buffer
and balances it with the registers.

=============================  =====================  =====================  ======================
figure (SS)                    RVT tree, pins on      LVT tree, pins on      LVT tree, buffer per
                               nearest leaf net       own buffers after      macro before the tree
=============================  =====================  =====================  ======================
register latency               428 to 443 ps          258 to 283 ps          249 to 270 ps
latest SRAM clock pin          597 ps                 362 ps                 283 ps
largest register clock slew    45 ps                  45 ps                  45 ps
hold buffers (margin 5 ps)     --                     2,568                  1,385
=============================  =====================  =====================  ======================

Most hold buffers sit on the data inputs of the input queue, whose ports have a minimum delay of 0
against the mean clock arrival.

Congestion
----------

The first global route found no gcell edge short of tracks, but 12% of the die above what detailed
routing can fill, up to 138% at the tag column's corners in the west channel, and the detailed router
gave up with 8,864 markers. Each channel meets the rest of the core only below the tag column's foot
and above its top, and no horizontal layer of M1 to M5 crosses a macro column. The single write
registers of the read-modify-write pipeline (``write_tag``, ``write_data``) feed both ways' macros,
so their 320 nets, and the merge of both ways' read data, go round the column. A net of the bypass
compare ran to 36 fF and 580 ps of slew, and setup at global route fell to -441 ps.

Each of these changed the layout:

==========================================================  ===========  =====================  ===========
change                                                      worst gcell  tracks over 115%       router
                                                            demand       (after repair)         markers
==========================================================  ===========  =====================  ===========
tag foot 22 um                                              143%         about 6,100            --
tag foot 29.2 um (top of the planned 20 to 30 um)           142%         4,841                  8,864
columns moved onto the M3 and M5 tracks (nanometres)        143%         6,145                  9,746
soft blockages at the channel mouths, routability placement 133%         712                    1
upper tag 0.24 um above the lower one, gap closed to routes 132%         1,613                  2
gaps between the record macros closed to routes too         132%         1,544                  see below
==========================================================  ===========  =====================  ===========

The soft blockages (10 um along each channel at the tag column's foot and top) decided it: global
placement keeps out of the mouths, and the router gets their tracks. The stacked macros of a column
had small gaps, through which global routing crossed the column; where the two tags abutted, the
wire to the upper tag's lowest pin broke the spacing to the lower tag. The gaps are now closed to
routing on M1 to M4 short of the pin edges. Global route overflow is 0 in every case from the soft
blockages on.

Timing
------

Setup at global route stays short on the bypass compare (``u_rmw.bypass_set`` and ``write_tag`` to
``read_hit``), whose wires go round the tag column: -121 to -181 ps on one or two ends. The ECO stage
(repair on extracted wires by the layout hook of the tool layer, fillers taken out and put back) closes them.

==================================  ===============  ===============
figure                              before ECO       after ECO
==================================  ===============  ===============
setup, func, SS (extracted)         -58.5 ps         +17.4 ps
total negative slack, SS            -58.5 ps         0
hold, SS                            +18.4 ps         +18.1 ps
hold, FF                            +2.5 ps          +2.5 ps
setup, FF                           +288.1 ps        +288.0 ps
router markers                      2                2
==================================  ===============  ===============

Sign-off's slack check passed on this layout (36 of 36 items, both modes at SS, TT and FF). A copy of
the write registers for each way would take the compare and the 320 write nets out of the mouths; it
is an RTL change and is left to the RTL's owner.

Run times on 8 threads: global placement 36 s, clock tree 22 s, global route 46 s, detailed route
249 s, fill 7 s, ECO 170 s, GDS 8 s, each view about 6 s.
