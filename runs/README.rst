Runs
====

Each run that decided something has a record beside this file. Figures before routing rest on
placement wires and ideal clocks, and every timing figure rests on the SRAMs' typical-only views,
so all are estimates. Slack is at SS in the functional mode. Overflow counts the global router's
cells over capacity after placement. Area is standard-cell area, taps included, macros out.

======================================  ==========  =====================  ========  =========  ========  ========  ======  ========
run                                     date        stage reached          WNS ps    TNS ps     hold ps   overflow  DRC     area um2
======================================  ==========  =====================  ========  =========  ========  ========  ======  ========
`tcc_bank_first_synthesis`_             2026-12-25  synthesis              -40 est.  --         --        --        --      3,475
`tcc_bank_outline`_ first               2026-12-25  placement              +47.8     0          +0.0      545       --      4,224
`tcc_bank_outline`_ second              2026-12-25  placement              +47.6     0          +0.3      0         --      4,231
`tcc_bank_equivalence`_                 2026-12-25  scan stitch            --        --         --        --        --      --
`tcc_bank_ci_checks`_                   2026-12-25  global placement       --        --         --        --        --      --
`tcc_bank_placement`_                   2026-12-25  placement              +41.3     0          +0.2      0         --      4,225
`tcc_bank_early`_                       2026-12-25  placement              --        --         --        --        --      --
`tcc_bank_depth10`_                     2026-12-25  placement              +49.6     0          +0.2      0         --      4,671
`tcc_bank_first_route`_ before          2026-12-25  detailed route         --        --         --        0         8864    --
`tcc_bank_first_route`_ after           2026-12-25  ECO                    +17.4     0          +2.5 FF   0         2       --
`tcc_bank_signoff`_ first               2026-12-25  sign-off               +29.2     0          +4.9 FF   0         2       5,126
`tcc_bank_signoff`_ second              2026-12-25  sign-off               +13.6     0          +6.8 FF   0         0       5,180
`tcc_top_scan_enable_crossing`_ before  2026-12-25  placement, stand-in    -2502.5   -15986968  --        --        --      3,449
`tcc_top_scan_enable_crossing`_ after   2026-12-25  placement, stand-in    +23.6     0          --        --        --      --
`tcc_top_first_placement`_              2026-12-25  placement, stand-in    +65.2     0          +3.5      --        --      3,853
`tcc_top_bank_budgets`_                 2026-12-25  placement trial        -29.3     --         --        --        --      --
`tcc_top_placement_bank_view`_          2026-12-25  placement, bank view   +2.4      0          +7.1      0         --      5,047
`tcc_top_second_revision_pins`_         2026-12-25  floorplan              --        --         --        --        --      --
`tcc_top_power_grid`_                   2026-12-25  placement, grid        --        --         --        --        0       --
`tcc_top_setup_repair`_ pins kept       2026-12-25  placement, bank view   -28.0     -132.9     +0.9      --        --      --
`tcc_top_setup_repair`_ margin 30       2026-12-25  placement, bank view   +7.9      0          +0.4      --        --      --
`tcc_top_setup_repair`_ whole flow      2026-12-25  placement, bank view   +32.7     0          +0.5      --        --      5,006
`tcc_top_first_route`_ placement        2026-12-25  placement, bank view   +26.2     0          +0.5      --        --      4,926
`tcc_top_first_route`_ margin 8.64      2026-12-25  global route           --        --         --        232       --      --
`tcc_top_first_route`_ margin 12.96     2026-12-25  ECO, placed-bank view  +54.7     0          +4.9 FF   0         0       6,736
`tcc_top_routed_bank_views`_ 44 um      2026-12-25  ECO, routed-bank view  +23.5     0          +4.9 FF   0         0       6,523
`tcc_top_routed_bank_views`_ 70 um      2026-12-25  ECO, GDS               +4.7      0          +3.4 FF   0         0       6,401
`tcc_top_signoff`_ first                2026-12-25  sign-off               +4.9      0          +3.7      0         0       --
`signoff_final`_ tcc_bank               2026-12-25  sign-off               +13.6     0          +6.8 FF   0         0       5,180
`signoff_final`_ tcc_top                2026-12-25  sign-off               -110.4    -110.4     met       0         0       --
`tcc_bank_slew_repair`_                 2026-12-25  ECO                    +5.1      0          +2.2 FF   0         0       --
`tcc_top_chain_pins_bank_clocks`_       2026-12-25  ECO, routed-bank view  +19.4     0          +5.8 FF   0         0       --
`tcc_top_ir_drop`_ grid trials          2026-12-25  power grid             --        --         --        --        --      --
`tcc_top_ir_drop`_ bank 0.312 um pins   2026-12-25  ECO                    +4.9      0          +8.1 FF   0         0       --
`tcc_top_boundary_balance`_ A           2026-12-25  ECO, GDS               +8.3      0          +3.8 FF   0         0       6,267
`tcc_bank_clock_channels`_ before       2026-12-25  sign-off               +12.5     0          +7.7 FF   0         0       5,237
`tcc_top_boundary_balance`_ B           2026-12-25  ECO, GDS, trial        +5.5      0          +6.5 FF   0         0       6,285
`signoff_second`_ first top run         2026-12-25  sign-off, cut short    met       0          met       0         --      --
`tcc_bank_clock_channels`_              2026-12-25  ECO                    +27.3     0          +5.0 FF   0         0       --
`signoff_second`_ tcc_bank              2026-12-25  sign-off               +45.3     0          +4.9 FF   0         0       5,082
`signoff_second`_ tcc_top               2026-12-25  sign-off               +20.8     0          +6.3 FF   0         2453    6,245
`signoff_second`_ release tcc_bank      2026-12-25  sign-off, clean clone  +45.3     0          +4.9 FF   0         0       5,082
`signoff_second`_ release tcc_top       2026-12-25  sign-off, clean clone  +20.8     0          +6.3 FF   0         2453    6,245
`signoff_third`_ grid-stage trial       2026-12-25  sign-off, timing only  +39.9     0          +6.1 FF   0         --      --
`signoff_third`_ tcc_bank               2026-12-25  sign-off               +45.3     0          +4.9 FF   0         0       5,082
`signoff_third`_ tcc_top                2026-12-25  sign-off               +20.8     0          +6.3 FF   0         0       6,245
`signoff_third`_ release tcc_bank       2026-12-25  sign-off, clean clone  +45.3     0          +4.9 FF   0         0       5,082
`signoff_third`_ release tcc_top        2026-12-25  sign-off, clean clone  +20.8     0          +6.3 FF   0         0       6,245
`second_revision`_ bank pins placed     2026-12-25  floorplan              --        --         --        --        --      --
`second_revision`_ bank density 0.62    2026-12-25  global route           --        --         --        4         --      --
`second_revision`_ tcc_bank             2026-12-25  sign-off               +42.9     0          +2.4 FF   1         0       5,114
`second_revision`_ tcc_top first grid   2026-12-25  sign-off, failed ir    +41.8     0          +10.2 FF  0         0       6,500
`second_revision`_ tcc_top grid moved   2026-12-25  sign-off               +18.6     0          +9.2 FF   0         0       6,096
`handoff_readback`_ first revision      2026-12-25  hand-off read-back     --        --         --        --        --      --
`handoff_readback`_ second revision     2026-12-25  hand-off read-back     --        --         --        --        --      --
`second_revision_strip`_ 29 rows        2026-12-25  ECO, both levels       +25.5     0          +8.2 FF   0         0       --
`boundary_skew`_ a1                     2026-12-25  ECO, top level         +15.6     0          +3.7 FF   --        0       --
`boundary_skew`_ a2                     2026-12-25  ECO, top level         --        --         --        --        0       --
`boundary_skew`_ a3                     2026-12-25  ECO, top level         +5.7      0          +7.8 FF   --        0       --
`boundary_skew`_ a4                     2026-12-25  ECO, top level         +7.0      0          +4.6 FF   --        0       --
`boundary_skew`_ e                      2026-12-25  flat timing            +3.4      0          +4.3 FF   --        0       --
`signoff_fourth`_ tcc_bank              2026-12-25  sign-off               +20.4     0          +4.1 FF   0         0       5,099
`signoff_fourth`_ tcc_top               2026-12-25  sign-off               +33.8     0          +5.2 FF   0         0       --
`signoff_fourth`_ tcc_bank-rev2         2026-12-25  sign-off               +41.2     0          +0.8 FF   0         0       --
`signoff_fourth`_ tcc_top-rev2          2026-12-25  sign-off               +7.2      0          +1.2 FF   0         0       --
`signoff_fourth`_ second revision       2026-12-25  flat, own scripts      +9.1      0          +4.6 FF   0         --      --
`second_revision_derived`_ tcc_bank     2026-12-26  ECO                    +1.7      0          +9.2 FF   0         0       --
`top_survivor_18`_                      2026-12-26  RTL, testbench         --        --         --        --        --      --
`second_revision_scan_order`_ tcc_top   2026-12-26  ECO                    +6.2      0          +8.3 FF   0         0       6,809
`clock_transition`_ tcc_bank            2026-12-26  ECO                    +12.8     0          +7.3 FF   0         0       --
`boundary_skew`_ second revision a2     2026-12-26  ECO, first revision    +0.8      0          +7.4 FF   0         0       --
`boundary_skew`_ bank chain order       2026-12-26  global route           --        --         --        221       --      --
`boundary_skew`_ bank logic kept        2026-12-26  detailed route         --        --         --        0         2684    --
`boundary_skew`_ second revision a3     2026-12-26  global route           --        --         --        0         --      --
`boundary_skew`_ second revision c      2026-12-26  flat, own scripts      -42.0     -106.1     +4.4 FF   --        0       --
`release_1_0_final`_ tcc_bank           2026-12-26  sign-off, release      +15.6     0          +7.1 FF   0         0       5,098
`release_1_0_final`_ tcc_top            2026-12-26  sign-off, release      +20.4     0          +0.6 FF   0         0       6,312
`release_1_0_final`_ first revision     2026-12-26  flat, own scripts      +12.8     0          +3.7 FF   --        --      --
`release_1_0_final`_ tcc_bank-rev2      2026-12-26  sign-off, release      +32.3     0          +3.2 FF   0         0       5,247
`release_1_0_final`_ tcc_top-rev2       2026-12-26  sign-off, release      +28.7     0          +8.6 FF   0         0       6,910
`release_1_0_final`_ second revision    2026-12-26  flat, own scripts      +17.7     0          +4.6 FF   --        --      --
`release_1_0`_ tcc_bank                 2026-12-26  sign-off               +15.6     0          +7.1 FF   0         0       5,098
`release_1_0`_ tcc_top                  2026-12-26  sign-off               +20.4     0          +0.6 FF   0         0       6,312
`release_1_0`_ first revision           2026-12-26  flat, own scripts      +12.8     0          +3.7 FF   --        --      --
`release_1_0`_ tcc_bank-rev2            2026-12-26  sign-off, open         +32.3     0          +3.2 FF   0         0       5,247
`release_1_0`_ tcc_top-rev2             2026-12-26  sign-off, open         +28.7     0          +8.6 FF   0         0       6,910
`release_1_0`_ second revision          2026-12-26  flat, own scripts      +17.7     0          +4.6 FF   --        --      --
`first_logic`_ incremental              2026-12-26  detailed route         -111.5    -1708.3    +9.2 FF   35        13143   --
`first_logic`_ loose                    2026-12-26  detailed route         -43.2     -147.4     +10.1 FF  11        8772    --
`first_logic`_ none                     2026-12-26  detailed route         -178.0    -1692.7    +8.8 FF   5         5878    --
`first_logic`_ press                    2026-12-26  global route           --        --         --        20576     --      --
`boundary_skew`_ attempt d              2026-12-26  flat, own scripts      +1.3      0          +3.5 FF   --        0       --
`clock_transition`_ copy moved          2026-12-26  sign-off, bank         +17.2     0          +2.5 FF   0         0       5,247
`release_1_1`_ tcc_bank                 2026-12-26  sign-off, release      +15.6     0          +7.1 FF   0         0       5,098
`release_1_1`_ tcc_top                  2026-12-26  sign-off, release      +20.7     0          +0.6 FF   0         0       6,315
`release_1_1`_ first revision           2026-12-26  flat, own scripts      +12.8     0          +3.7 FF   --        --      --
`release_1_1`_ tcc_bank-rev2            2026-12-26  sign-off, release      +17.2     0          +2.5 FF   0         0       5,247
`release_1_1`_ tcc_top-rev2 before fix  2026-12-26  sign-off, record       +16.2     0          +3.4 FF   0         0       6,929
`release_1_1`_ tcc_top-rev2             2026-12-26  sign-off, release      +16.2     0          +3.4 FF   0         0       6,929
`release_1_1`_ second revision          2026-12-26  flat, own scripts      +1.3      0          +3.5 FF   --        --      --
`second_revision_derived_netlist`_ 2    2026-12-26  detailed route         -694.9    -22357.6   -78.2 FF  0         16308   --
`second_revision_derived_netlist`_ 5    2026-12-26  detailed route         -92.2     -765.3     -56.9 FF  18        42015   --
`second_revision_derived_netlist`_ 6    2026-12-26  detailed route         -570.1    -56751.8   +0.2 FF   8         52043   --
`second_revision_derived_netlist`_ 7    2026-12-26  detailed route         -58.9     -587.1     +9.0 FF   65        86819   --
`shared_bank`_ tcc_bank                 2026-12-26  sign-off, working      +17.2     0          +2.5 FF   0         0       5,247
`shared_bank`_ tcc_top 1                2026-12-26  final, flow            -20.9     -42.9      +3.1 FF   --        0       6,222
`shared_bank`_ tcc_top 4                2026-12-26  sign-off slack item    +11.2     0          +0.7 FF   --        0       6,652
`shared_bank`_ first rev. 4             2026-12-26  flat, own scripts      +1.3      0          +3.3 FF   --        --      --
`shared_bank`_ tcc_top-rev2             2026-12-26  detailed route         -13.4     -54.4      +11.7 FF  0         1726    --
`clock_ratio`_                          2026-12-27  RTL, testbench         --        --         --        --        --      --
`flat_derate`_ first revision          2026-12-27  flat, own scripts      +12.8     0          +3.7 FF   --        --      --
`flat_derate`_ second revision         2026-12-27  flat, own scripts      +1.3      0          +3.5 FF   --        --      --
======================================  ==========  =====================  ========  =========  ========  ========  ======  ========

DRC is not counted before detailed routing, and from routing on it is the router checker's marker
count; sign-off's KLayout deck found no marker beyond a stock block's in the sign-off runs, but for
the top's 2,453 M4.W.3 markers of signoff_second, which lay on the SRAM pins inside the banks and
are gone in signoff_third. The
first placement's overflow is the count of gcell edges short of tracks that the global router
reported, the later ones its congestion report. Routed and sign-off rows are on extracted wires:
the ECO rows by the flow's own extraction, the sign-off rows by sign-off's. Hold is at SS unless
marked FF. The top's rows rest on a stand-in or on the placed bank's abstract and views, as noted.

.. _tcc_bank_first_synthesis: tcc_bank_first_synthesis.rst
.. _tcc_bank_outline: tcc_bank_outline.rst
.. _tcc_bank_equivalence: tcc_bank_equivalence.rst
.. _tcc_bank_ci_checks: tcc_bank_ci_checks.rst
.. _tcc_bank_placement: tcc_bank_placement.rst
.. _tcc_bank_early: tcc_bank_early.rst
.. _tcc_bank_depth10: tcc_bank_depth10.rst
.. _tcc_bank_first_route: tcc_bank_first_route.rst
.. _tcc_bank_signoff: tcc_bank_signoff.rst
.. _tcc_top_scan_enable_crossing: tcc_top_scan_enable_crossing.rst
.. _tcc_top_first_placement: tcc_top_first_placement.rst
.. _tcc_top_bank_budgets: tcc_top_bank_budgets.rst
.. _tcc_top_placement_bank_view: tcc_top_placement_bank_view.rst
.. _tcc_top_second_revision_pins: tcc_top_second_revision_pins.rst
.. _tcc_top_power_grid: tcc_top_power_grid.rst
.. _tcc_top_setup_repair: tcc_top_setup_repair.rst
.. _tcc_top_first_route: tcc_top_first_route.rst
.. _tcc_top_routed_bank_views: tcc_top_routed_bank_views.rst
.. _tcc_top_signoff: tcc_top_signoff.rst
.. _signoff_final: signoff_final.rst
.. _tcc_bank_slew_repair: tcc_bank_slew_repair.rst
.. _tcc_top_chain_pins_bank_clocks: tcc_top_chain_pins_bank_clocks.rst
.. _tcc_top_ir_drop: tcc_top_ir_drop.rst
.. _tcc_bank_clock_channels: tcc_bank_clock_channels.rst
.. _signoff_second: signoff_second.rst
.. _tcc_top_boundary_balance: tcc_top_boundary_balance.rst
.. _signoff_third: signoff_third.rst
.. _second_revision: second_revision.rst
.. _handoff_readback: handoff_readback.rst

.. _second_revision_strip: second_revision_strip.rst
.. _boundary_skew: boundary_skew.rst
.. _signoff_fourth: signoff_fourth.rst
.. _second_revision_derived: second_revision_derived.rst
.. _top_survivor_18: top_survivor_18.rst
.. _second_revision_scan_order: second_revision_scan_order.rst
.. _clock_transition: clock_transition.rst
.. _release_1_0: release_1_0.rst
.. _first_logic: first_logic.rst
.. _release_1_0_final: release_1_0_final.rst
.. _release_1_1: release_1_1.rst
.. _second_revision_derived_netlist: second_revision_derived_netlist.rst
.. _shared_bank: shared_bank.rst
.. _clock_ratio: clock_ratio.rst
.. _flat_derate: flat_derate.rst
