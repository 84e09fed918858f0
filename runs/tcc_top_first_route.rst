tcc_top: first pass to GDS
==========================

The top was taken from synthesis through clock tree, global and detailed routing, an ECO stage on
the routed database, fill and GDS for the first time, with the views of the placed bank at
``DEPTH`` 10 (75.870 x 217.080 um, ideal clock inside the bank). The flow was repaired at the slow
and the fast corner together from the clock tree on. The bank's GDS did not exist yet, so the banks
are empty cells in this GDS, and every figure below rests on a bank view without its clock tree.

Placement on the new bank views
-------------------------------

The taller bank gives an outline of 402.192 x 233.820 um. Placement met setup by 26.2 ps, and the
worst path was a flow artefact: the flow leaves ``scan_en`` free so that shift paths get hold repair,
and the functional budget of 283 ps then starts a path across the die into every scan enable::

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_bank0 (rising edge-triggered flip-flop clocked by core_clk)
                              26.2   slack (MET)

``scan_en`` and ``test_mode`` are constant in both signed-off modes, and shift paths have 10 ns, so
the flow (and only the flow) leaves their setup and that of the scan inputs of the flops untimed.
After that the worst path is the latency bucket of the ingress (``u_ingress.head_q[65]`` to
``u_ingress.stb_bucket[2]``, +65.5 ps), then the walker's aging cutoff (+71.7 ps). The export
arbiter's one-hot grant removed its select from the worst paths (``select_q[1]`` to ``out_q[208]``,
+67.3 ps).

Congestion in the south margin
------------------------------

The first global route overflowed (232 gcell edges, up to 155% near x 109, y 6 um). The
south margin under the banks was 8.64 um deep, and placement had filled it with the repeaters of the
export records, over 300 bits from each bank's south edge. The margin was deepened to 12.96 um and
held to a third of the density during global placement, which sends the repeaters to the channels.

=================================  =============  ==============
figure                             8.64 um        12.96 um, 33%
=================================  =============  ==============
gcell edges over capacity (final)  232            0
outline (um)                       402.192 x      402.192 x
                                   233.820        238.140
=================================  =============  ==============

The detailed route then left three violations at one pin of ``u_export_fifo``, between the two
FIFO macros, which abutted. A row pair between them cleared it (0 violations).

Parasitics
----------

Hold read 19 to 27 ps short at the FIFO macros and on shift paths after the ECO, and the ECO's own
repair saw no violation. The timer had been given ``extract_parasitics`` alone, which leaves the
wires without parasitics, so the clock was read about 130 ps early. The extracted parasitics are now
written as SPEF and read back for every figure, and the ECO stage repairs on its own extraction.

Figures
-------

=====================================  ======================  =======================
figure                                 placement               routed, after ECO
=====================================  ======================  =======================
outline (um)                           402.192 x 238.140       402.192 x 238.140
cells, taps and fill aside             31,169                  57,071
cell area (um2)                        5,106                   6,736
SS setup WNS / TNS (ps)                +28.2 / 0               +54.7 / 0
SS hold (ps)                           +0.3 (ideal clocks)     +18.5
FF setup / hold (ps)                   not run                 +240.1 / +4.9
clock latency, core_clk mean (ps)      ideal                   357 SS, 223 FF
bank clock pins from the mean (ps)     ideal                   -16.5 to +16.0 SS
global route overflow                  0                       0
router violations                      -                       0
antenna violations                     -                       0
=====================================  ======================  =======================

Of the 26,000 cells that the tree and routing added, about 15,000 are buffers that repair put on
nets into and over the banks for their slew, and about 9,000 are hold buffers, most of them on shift
paths between clock branches. The run left these open: the clock pins of the registers reach
114.5 ps of slew at the slow corner, against 60 ps at the typical one that sign-off allows; the
banks' clock pins show 450 ps and break their capacitance limit, because the placed bank's view has
no clock tree behind its pin. The shift mode was not timed in the flow, and the bank's insertion
delay was 0 in its view, so the skew across the banks' edges is still to be measured.
