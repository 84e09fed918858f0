tcc_top: bank clock pins balanced on the registers at the banks' data ports
===========================================================================

With the bank clock pins delayed until each bank's mean register met the top's mean register
(tcc_top_chain_pins_bank_clocks), the clock levels check passed, but flat timing put the
registers on the two sides of each bank's data pins 8 to 35 ps apart on average at SS (the middle
of each item's range), and 8 of 8 functional items at SS over 30 ps (-74.4 to +55.9 ps). The top's
registers on those paths stand earlier than the top's mean once routed, so a balance on the means
leaves the boundary late.

Change (commit 9ba6972)
-----------------------

- The bank's view stage writes a second line into each .clock file: the mean, minimum and maximum
  late arrival of the registers on the bank's data ports (1,936 registers; clock, reset, scan and
  test ports left out, clock gates left out).
- The top's clock-tree stage measures, for each bank, the top's registers on the paths through that
  bank's data pins, and delays the bank's pin until the bank's port registers stand 38 ps before
  them on placement estimates at SS. On layout A the banks read 7 to 28 ps early on placement
  estimates (register means) and their port registers 8 to 35 ps late in flat timing, 36 to 44 ps
  apart bank by bank, hence the aim.
- The final report gives both offsets for each bank (8_final_bank_clock.txt).

Results
-------

Offsets are the bank's port registers less the top's registers on the same paths, at SS.

=======  =====================================  ================  ===================================  ===================
layout   offsets on placement estimates (ps)    delay buffers     offsets, routed, final report (ps)   flat, func SS (ps)
=======  =====================================  ================  ===================================  ===================
A        -7.2, -20.8, -10.2, -28.4 (means)      3, 3, 3, 2        +14.0, +4.5, +11.6, -2.2 (means)     -74.4 to +55.9
B        -35.1, -48.8, -38.6, -29.0             2, 2, 2, 2        -4.9, -18.6, -19.2, -6.3             -47.9 to +36.3
C        -27.0, -24.0, -24.6, -21.6             0                 -13.7, -12.1, -27.6, -7.6            -29.7 to +49.2
=======  =====================================  ================  ===================================  ===================

A is the top of tcc_top_chain_pins_bank_clocks' scheme on the bank with 0.312 um pins (commit
25f75d8), B the new balance on the same bank (commit 9ba6972, trial build), C the new balance on the
bank with its channel clock buffers (commit 71934c8, signoff_second). On C the tree builder reached
every bank pin within the aim unaided, so no delay buffer was added. Routed setup stays met in
flat timing (B +2.1 ps, C +18.9 ps at SS) and hold at FF (B +6.5 ps, C +5.0 ps).

Not met: the 30 ps target on 14 of 32 items of C (signoff_second). The drift from placement
estimates to the routed report was 19 to 30 ps on B and -3 to +14 ps on C, so the aim of 38 ps was
taken from layout A's flat figures and is not exact for later layouts. A balance on the routed
layout, in the ECO stage, was not tried.
