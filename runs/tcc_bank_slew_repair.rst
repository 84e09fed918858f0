tcc_bank: slew and capacitance repair on the routed bank
========================================================

The bank's whole sign-off (signoff_final) failed one slew pin, 0.377 ns against 0.32 ns at
``u_rmw.payload[70]`` in both modes. The ECO stage ran its repair only where setup or hold
missed, so a slew miss that left timing met reached sign-off untouched.

Changes (flow/bank/eco.tcl, flow/bank/global_route.tcl)
-------------------------------------------------------

- The ECO stage counts slew and capacitance violations on the extracted wires and runs its
  routed repair rounds also when that count is above zero. It prints the count before and
  after, so a miss that survives the stage stands in its log.
- Design repair after global routing keeps a margin (``repair_design -slew_margin 20
  -cap_margin 10``), so that a net close to its limit on the global router's estimate is
  buffered before detailed routing lengthens it.

Result on the bank with 0.12 um M5 straps
-----------------------------------------

=====================================  ==========
figure (ECO stage log, extracted)      value
=====================================  ==========
SS setup                               +5.1 ps
SS hold                                +26.9 ps
FF hold                                +2.2 ps
slew and capacitance violations        0
router violations                      0
=====================================  ==========

The whole sign-off of this layout (build/so/bank-final3, made with ``--record``) failed only because
signoff/pending still held the two slew rows, under which nothing failed any more: drc, lvs, clocks,
gatesim, mutants, coverage, ir and every slack item (36 of 36) passed. It gave setup +2.1 ps at SS and
hold +5.0 ps. This layout was then replaced by the one with wider M5 pins (tcc_top_ir_drop), whose
figures are in the sign-off record of this pass.
