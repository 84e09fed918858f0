Sign-off of both levels on the routed layouts
=============================================

The bank was signed off whole on its routed GDS (build/so/bank-full2, made with ``--record``,
so runs/signoff.csv holds its figures), and the top whole on its routed GDS with the bank's GDS
merged and the bank's routed views (build/so/tcc_top-signoff). The project's own scripts then
ran on the same final netlists and parasitics (``make signoff-scripts``). The layouts are those of
commit 259ec65; moving the router's own commands behind the tool layer's hooks later rebuilt the
bank's and the top's final DEF and netlist with identical checksums.

Verdicts
--------

=====  ===============  ===============================================================
level  verdict          failed checks
=====  ===============  ===============================================================
bank   SIGNOFF FAIL     electrical (one slew pin); 26 checks passed, record N/A
top    no verdict       slack (one endpoint), ir; the run was killed for memory before drc
                        and levels ended, so it wrote no verdict and no report.json
=====  ===============  ===============================================================

::

   tcc_bank  FAIL  electrical  slew/func/SS: 1 pins over; worst u_rmw.payload[70]$_DFF_P_/D 0.3772 ns (at most 0.32)
   tcc_top   FAIL  slack       setup/func/SS: -0.11045 ns, scan_in[32] to u_export_arb.g_bank[0].g_slot[2].data_q[221]$_DFF_P_/SI; 1 of 14999 endpoints miss
   tcc_top   FAIL  ir          drop/VDD: 5.5546 % (at most 2), 38.9 mV at u_bank2; drop/VSS: 5.9531 %, 41.7 mV at u_bank1

Every other check that ended passed at the top: lock, size, structure, design, equiv, coverage,
bench, crossings, rtl, placement, grid, gatesim, parasitics, electrical, corners, power, mutants,
macros, exceptions, clocks, constrained, sdc, lvs and routing. The run was killed by the kernel's
out-of-memory handler 31 minutes in, while its drc was running: the scan flush build of the own
scripts, running beside it in the simulator's hierarchical mode, had spawned about 15,000
processes. drc and levels were then started again alone (build/so/tcc_top-drc), and had not
finished when this record was written, so the top's drc on the final layout is not judged here.
The top's first whole run, on the previous routed top, passed drc (tcc_top_signoff).

Figures
-------

==========================================  ==================  ==================
figure                                      tcc_bank            tcc_top
==========================================  ==================  ==================
setup slack, func, SS                       +13.6 ps            -110.4 ps (1 end)
hold slack, FF                              +6.8 ps             met
cells after synthesis                       23,632              17,719 (own)
die                                         75.870 x 219.780    428.544 x 240.840
register clock-pin slew, TT                 52.4 ps             passed
clock latency, SS                           305 ps              529 ps (mean)
static drop                                 0.26%               5.55% VDD, 5.95% VSS
mutants caught (all, control)               29 of 30, 17 of 20  28 of 30, 20 of 20
line and branch coverage                    100%, 100%          99.9%, 99.7%
==========================================  ==================  ==================

Diagnosis
---------

The bank's slew pin is one long net into the read-modify-write payload register. The ECO stage
repairs only where setup or hold misses, and a round of design repair there left four shorts, so
it was taken back.

The top's setup miss is the first flop of top scan chain 32, in the export arbiter, fed from
``scan_in[32]`` at the south edge through 15 buffers that repair added for slew. The port's
budget is 30% of the period in the functional mode. Stitching that chain so that its first flop
lies near its port is the fix.

The top's drop is measured from its M9 supply pins to the banks' M5 pins, where the banks'
own current (37 mW each, from the bank's run) enters. No bump array is given as
``power.sources`` yet, and the via stacks from M8 to the banks' M5 pins are the likely cause.

Own scripts
-----------

================  =======  ====================================================================
script            verdict  figure
================  =======  ====================================================================
flat timing       FAIL     setup -85.1 ps func SS (the scan path above), +205.8 ps FF; hold
                           +24.6 ps SS, +3.2 ps FF; boundary items against clock-gate pins
                           down to -170 ps
clock levels      FAIL     bank registers -38.6 to -48.5 ps against the top's mean at SS,
                           -7.6 to -12.2 ps at FF (limit 30 ps)
clock-pin slew    PASS     no constraint sets a clock-path slew limit, so nothing is held
utilization       PASS     bank 52.6% against 53.0% within 2 points
channels          PASS     10.098 um between banks, at most 12
SLVT share        PASS     bank 6.7% (2,151 of 32,143 cells), top 13.3% (7,362 of 55,338)
IR of both        FAIL     cannot run: the top's whole run wrote no report.json; the top's own
                           drop (5.95%) is over the shared 3% already
scan flush        FAIL     cannot run: stopped when its build spawned about 15,000 processes
four-state        PASS     no control output unknown after both resets (3,350 core and 335 APB samples)
================  =======  ====================================================================

The flat script first read the constraints only before the trees, so its port delays counted
from zero and it reported hold at -405 ps; reading them again behind the trees, as sign-off
does, gave +24.6 ps. The boundary-skew items compare launch registers with clock-gate pins as
well as registers, which the script does not yet tell apart.

Surviving mutants
-----------------

At the top, bit 2 of the walker's pending mask stuck at 1 (a bank is sent a walk operation
again during a flush, which only lengthens the flush) and a constant of the clear operation's
room test (clear operations meet no drain, since the buffers are empty during the store clear).
At the bank, a drain-buffer request without a valid walk operation, which only the slot's stale
contents after reset could raise. No test was written for these, because no specified output
changes.
