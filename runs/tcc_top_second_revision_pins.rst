tcc_top: pins in the second revision
====================================

The floorplan takes the outline from the bank's abstract, so the second revision needs no setting
of its own: a bank that is shorter by the strip depth d gives a top that is shorter by d. To see
that the pins follow, the floorplan stage was run on two abstracts of the placed bank, one as
written (75.870 x 190.620 um) and one with the north strip cut off (d = 5.940 um, 22 rows), its
north pins moved down by d.

======================  ==================  ==================
figure                  first revision      second revision
======================  ==================  ==================
outline (um)            402.192 x 207.360   402.192 x 201.420
pins in the same place  497 of 628          497 of 628
north pins moved by d   131                 131
other pins moved        0                   0
======================  ==================  ==================

The west, east and south pins are spread upwards from the banks' south edge at a fixed pitch, and
all of them lie below the banks' north edge, which the floorplan stage checks (it was seen to stop
on a copy that spread the update pins at 1.2 um, whose top pin came to y = 185.832 um against a
north edge at 184.680 um). The comparison here was made by hand on the two DEFs, not by the
project's pin comparison script.
