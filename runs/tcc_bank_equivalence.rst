tcc_bank: equivalence of the stitched netlist
=============================================

The netlist after global placement and scan stitching is proved against the RTL, with scan_en
held at 0 and the scan outputs taken off both sides. The first job held the reference strictly
(an x of the RTL had to be matched for every value) and ran out of its budget after 530 s without
a result. The synthesized netlist alone gave the same, so layout was not the cause. Pairing the
registers by name showed 481 points that differ, the first at the data pins of
``u_inq.head[0]`` and its neighbours.

These are the reads past the end of the input queue's ring, which the reference writes as x, as
synthesis warns. With x taken as any value (``EQUIV_GOLDEN_X`` in the tools' make include) the
proof closes, with or without a named reset. The tools' log excerpts hold the verdicts.

==============================  ======================  ==========
job                             verdict                 wall time
==============================  ======================  ==========
strict x, free registers        inconclusive            530 s
strict x, paired registers      inconclusive, points    50 s
                                differ
x as any value                  equivalent              7 to 14 s
==============================  ======================  ==========

The proof is weaker than it should be while those rings are read past their end. A ring of 2^n
entries, or an index that never passes the end, would let the check go back to the strict form.
