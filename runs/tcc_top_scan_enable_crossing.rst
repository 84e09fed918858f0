tcc_top: scan enable caught by the crossing bound
=================================================

The first placement of the top ended 2.5 ns short of setup. Every failing path started at
``scan_en`` and ended on a scan enable pin of a core register::

   Startpoint: scan_en (input port clocked by apb_clk)
   Endpoint: u_ingress.skid_q[41]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                      3000.0 3005.9 v input external delay
                      943.0  943.0   max_delay
                            -2502.5   slack (VIOLATED)

The constraints gave ``scan_en`` and ``test_mode`` a second input delay of 3 ns against
``apb_clk``, for the APB chain. That delay then started paths into the core domain, where the
crossing bound of one core period applies from ``apb_clk``, and the bound counts the input delay.

The second delay was removed: both test inputs are timed against ``core_clk`` alone (30% of its
period in the functional mode), and their paths into the APB registers fall under the crossing
bound from ``core_clk``, which they meet by about 200 ps.

============================  ===========  ==========
figure                        before       after
============================  ===========  ==========
worst setup slack, SS (ps)    -2502.5      +23.6
total negative slack (ps)     -15986968    0
============================  ===========  ==========

Both runs used a stand-in abstract of the bank of its estimated size without a timing view, so
paths into and out of the banks were not timed.
