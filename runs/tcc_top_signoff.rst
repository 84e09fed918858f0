tcc_top: first whole sign-off
=============================

The whole sign-off ran on the layout of the routed bank's views with the 70 um east strip
(tcc_top_routed_bank_views), after the bank's own whole run of the same bank GDS, which ended in
SIGNOFF FAIL (routing, electrical, record). Slack passed in both modes at every corner, as did
placement, grid, routing, LVS with the bank's GDS merged, parasitics, corners, sdc, constrained and
exceptions. What failed, and why:

::

   FAIL  clocks       port_skew/func/SS/core_clk: 0.11167 ns (at most 0.04715),
                      u_ingress.skid_q[158]$_DFF_P_/CLK at 0.522, mean 0.4103; 201 of 823 port registers over
   FAIL  electrical   slew/func/SS: 70 pins over; worst u_bank1/bex_record[251] 0.5031 ns (at most 0.32)
                      port_buffers: 153 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   FAIL  equiv        registers: 4326 of 6757 registers' next states differ from the synthesised netlist
   FAIL  structure    unread_input: apb_penable
   FAIL  crossings    unlisted/func: 186 crossings with no [[crossing]] entry
   ERROR power, ir    macro.report: there is no file build/so/tcc_bank-signoff/report.json

Port skew
---------

The routed tree spread the core registers over 375 to 519 ps at the slow corner, although it was
built to 20 ps. Setup repair had bought slack on the update link by moving the clocks of the
ingress's skid and head registers (its last gasp, which also changes the clock tree), and one clock
gate in front of them had a delay buffer for its enable. Setup repair now leaves out the last gasp at
every stage, and the ECO stage evens out the routed tree (by the routed-tree hook of the tool layer)
before it repairs timing on the extracted wires. The flow now measures the port registers itself
(reports/8_final_port_skew.txt).

Port buffers and the banks' output slew
---------------------------------------

153 of the top's ports reached logic without a buffer; placement now puts one on every port
(``buffer_ports``) ahead of its design repair. The slew failures are on the banks' own output pins,
whose drivers lie inside the bank (480 to 504 ps at the slow corner for ``bex_record[251]`` of each
bank), and the bank's own run fails the same ports for want of buffers, so that fix belongs to the
bank.

Equivalence, structure, crossings, power and drop
-------------------------------------------------

``files.synth`` (build/tcc_top/synth.v) was a copy from the first synthesis, before the export
arbiter's one-hot grant, so 4,326 registers compared unequal; the final stage now refreshes it. The
crossings are the register file's handshakes, and ``apb_penable`` is not read by the register
file; the configuration's entries for both were proposed and have been added. Power and drop did not
run, because the configuration names a report of the bank's run that does not exist.

Figures
-------

The "after" column is the flow's own measure of the rebuilt layout in build/tcc_top, made with the
bank's newest views (75.870 x 219.780 um) at the slow and the fast corner in the functional mode with
the test controls free. A sign-off run of the changed groups on it (build/so/top-after) was queued
behind another run and had not reported when this was written.

=========================================  =========================  ============================
figure                                     signed-off layout          rebuilt layout (flow)
=========================================  =========================  ============================
outline (um)                               428.544 x 238.140          428.544 x 240.840
SS setup WNS / TNS, hold (ps)              +4.9 / 0, +3.7 (sign-off)  +15.2 / 0, +25.0
FF setup WNS, hold (ps)                    +232.2, +3.4 (flow)        +205.4, +3.2
core registers' clock, SS (ps)             375 to 519                 469 to 529
port registers over 47 ps of the mean      201 of 823 (sign-off)      0 of 810, worst 27.4 SS
bank registers from the top's mean (ps)    +25 to +28 SS, +26 to +31  -7 to +3 SS, +26 to +30 FF
slew and load violations (flow)            140                        0
router violations, overflow                0, 0                       0, 0
cells, taps and fill aside                 53,265                     55,338
=========================================  =========================  ============================

Not checked on the rebuilt layout: every sign-off check. The drc check of the whole run, the bank's
levels and the record of runs/signoff.csv are listed in the run's report; the bank's own FAIL keeps
the top's levels check from passing whatever the top does.
