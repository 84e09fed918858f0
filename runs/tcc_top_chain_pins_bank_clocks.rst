tcc_top: chain pins under their stripes and bank clock pins on the top's mean
=============================================================================

Two misses of signoff_final came from the top's floorplan and clock tree.

Scan input of chain 32
----------------------

``scan_in[32]`` had its pin on the die's edge and ran about 360 um to the first flop of its chain in
the export arbiter, through 15 slew buffers; it missed setup in the functional mode at SS by 110 ps.
Each of the seven core chains is stitched by location inside one stripe of the floorplan, so
flow/top/floorplan.tcl now places the chain's scan pins under that stripe: the west strip at half the
distance to the first bank, the first and third channels, the middle channel 2.4 um aside, and the
east strip at +4, +12 and +20 um. The APB chain's pin 39 stays at the east strip +28 um.

Bank clock pins against the top's registers
-------------------------------------------

Flat timing of signoff_final put each bank's registers 39 to 49 ps earlier than the top's registers at
SS. The tree builder balances a bank's clock pin by the insertion delay of the bank's timing view,
which is the latest register of the bank, while the two levels meet at the mean register. The bank's
view stage now writes beside each view the mean, minimum and maximum arrival of its registers
(tcc_bank_CORNER.clock), and the top's clock-tree stage (flow/top/cts.tcl) puts dont_touch buffers
before each bank's ``core_clk`` pin until the bank's mean register lies within 12 ps of 20 ps before
the top's mean, measured at SS on placement estimates. The aim is 20 ps early because routing and the
ECO stage's balance moved the banks 13 to 26 ps later in the trials.

Result (routed top, 0.12 um bank pins, ECO stage log)
-----------------------------------------------------

=========================================  =================================
figure                                     value
=========================================  =================================
SS setup, func                             +19.4 ps
SS hold                                    +13.5 ps
FF hold                                    +5.8 ps
router violations                          0
cells                                      52,376
SLVT share                                 15.9%
every scan_in path, func, SS               met by 169 ps or more
bank mean register against top mean, SS    -10.0, -2.3, +21.0, -11.3 ps
the same at FF                             +2.7 to +16.0 ps
=========================================  =================================

The bank figures come from the top's final report (8_final_bank_clock.txt), which adds the
top's arrival at each bank's pin to the mean of the bank's .clock file. Flat timing on this layout was
not run; the bank with wider M5 pins replaced it.
