tcc_bank: placement and timing at the slow corner
=================================================

The bank (DEPTH = 8) was taken through floorplan, power grid, scan swap, timing-driven global
placement, scan stitching by place and detailed placement with design and timing repair. Timing is
at SS in the functional mode with the flow's settings: 5% derates early and late, 10% on the SRAMs'
typical-only views, 30 ps of setup and 8 ps of hold uncertainty, the port budgets of the bank's
constraints, and ``scan_en`` and ``test_mode`` left free so that the scan paths are timed too. The
clock is ideal, since no tree is built yet. Every figure is an estimate on placement wires.

==========================================  ==================
figure                                      value
==========================================  ==================
cells after synthesis                       20,786
cells after placement                       25,095
cell area, utilization of the free core     4,225 um2, 53.6%
core (um)                                   73.71 x 202.23
SLVT share of cells                         4.6%
worst setup slack, func, SS                 +41.3 ps
total negative slack                        0
worst hold slack, SS, ideal clock           +0.2 ps
global route cells over capacity            0
scan chains                                 8 of 884 flops
==========================================  ==================

Without the derates the worst slack is 40 ps better (+77 ps on an earlier netlist), so the OCV
settings are in force. Repair added 9 buffers for slew, mended one setup end and put in 4 hold
buffers.

Worst paths
-----------

All of the worst ends are in the pre-aggregation buffer, in the logic that merges a hit in its
arrival cycle. The counters of an entry are ``counts_q`` (buckets in bits 79:0, packets 91:80,
bytes 115:92, losses 129:116, peak 153:130).

========================================================  ========  ====================================
path                                                      slack     RTL
========================================================  ========  ====================================
``u_inq.head[80]`` to ``g_entry[6].counts_q[115]``        +41.3     ``sum.bytes``: 24-bit byte count
                                                                    plus the update's bytes, a chain
                                                                    of full adders (tcc_preagg line 110)
``g_entry[3].counts_q[92]`` to ``counts_q[115]``          +41.8     the same adder from the count
``g_entry[3].counts_q[132]`` to ``counts_q[152]``         +44.5     ``sum.peak``: 24-bit compare of
                                                                    latency and peak, then the select
                                                                    (line 112)
``g_entry[1].counts_q[116]`` to ``counts_q[129]``         +45.9     ``sum.losses``: 14-bit adder
                                                                    (line 111)
``time_now[0]`` to ``u_preagg.expired``                   +50.8     ``scan_age``: 48-bit subtraction
                                                                    and the compare with the
                                                                    residence limit (lines 307, 329)
========================================================  ========  ====================================

The byte path is a ripple of 13 full adders (``FAx1``) followed by the load-enable logic, about
830 ps of the 871 ps that remain after the setup time and uncertainty. The clock tree, routing and
the fast corner are not yet run, and will take some of the 41 ps. Of these paths only the
residence check lies outside the one-cycle merge loop that the architecture fixes, so it is the
one that another register stage could take off the list.
