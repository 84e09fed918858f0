tcc_top: setup repair after placement
=====================================

With the bank's own abstract (75.870 x 204.390 um) and a slow-corner view written from the placed
bank, the placed top missed setup by 28 ps. Every failing path ran from the export arbiter's last
grant through the twelve-way select of a 384-bit record::

   Startpoint: u_export_arb.last_q[0]$_DFFE_PP_
   Endpoint: u_export_arb.out_q[296]$_DFF_P_
   ...eight levels of repeaters carry the select to all 384 bits...
                              -28.0   slack (VIOLATED)

The select fans out over the whole width of the arbiter's receive slots, and the repair had been
told to keep every gate's pins as they were. Pins of like function may be swapped without changing
the logic, so the repair now swaps them, and it repairs 30 ps past zero to leave room for what the
clock tree and routing take back. Both changes were tried on the same stitched checkpoint.

==================================  ===========  ==========  ==========
detailed placement repair           pins kept    pins free   margin 30
==================================  ===========  ==========  ==========
worst setup slack, SS (ps)          -28.0        +0.1        +7.9
total negative slack (ps)           -132.9       0           0
worst hold slack, ideal (ps)        +0.9         +0.2        +0.4
cells (taps aside)                  29,953       30,101      30,059
==================================  ===========  ==========  ==========

A run of the whole flow on a later abstract of the bank (same size, pins moved) then gave +32.7 ps
with the ingress's latency bucket as the worst path. These figures rest on ideal clocks and a bank
view without its clock tree. A lasting fix of the arbiter path belongs in the RTL, for example a
one-hot grant registered beside the slots.
