tcc_bank: first synthesis
=========================

The bank's RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with the LVT, RVT and SLVT
libraries, the SRAMs as macros by their typical-only views, and the functional constraints. Flops
keep the names of the RTL, and no flop is merged or dropped as a constant. DFFHQx4 and the other
flops without a scan twin are barred, so every flop is a DFFHQN and has an SDFH twin.

The RTL was still moving while this ran: the count at DEPTH = 8 went from 22,895 cells (7,390 flops)
at the first run to 20,739 cells (7,072 flops) an hour later. The sweep below is of the later RTL, under port budgets of half the period; with the
budgets of the final constraints (410 ps in, 390 ps out) DEPTH = 8 gives 20,786 cells.

=======  ========  ========  ============  ===================
DEPTH    cells     flops     area (um2)    estimated slack
=======  ========  ========  ============  ===================
4        16,973    5,787     9,651         -29 ps
8        20,739    7,072     10,355        -40 ps
12       26,142    8,373     11,119        -41 ps
=======  ========  ========  ============  ===================

Cells include the six macros, which are 6,880 um2 of the area by their Liberty. Each entry adds
about 1,350 cells, so 24,000 cells fall between DEPTH = 10 (about 23,400) and 11 (about 24,800).
The slack is the synthesis estimate with ideal clocks and wires by fan-out. The SLVT share is under
11% of cells. Placement adds about 1,850 taps and row ends and some 2,000 repair buffers, so the
placed count is about 4,000 above these figures.

The estimate names the buffer's residence check as the latest path (``time_now`` to
``u_preagg.expired``). Synthesis warns twice that a ring is read past its end
(``tcc_bank_inq.sv`` line 38 and ``tcc_bank_expq.sv`` line 45, rings of 7 and 3 entries indexed
with 3 and 2 bits), so the netlist may give any value where simulation gives x. The equivalence
check has to accept that x as any value (see the run record on the equivalence check).
