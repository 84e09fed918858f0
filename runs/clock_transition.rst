Clock transition limit
======================

Neither level's constraints limited the transition on clock paths, and run signoff_fourth read
181.5 ps at SS at the input of one leaf buffer in the bank (``clkbuf_leaf_5__08442_/A``), where
the same net had carried 100.8 ps or less in signoff_third. The net was fed by a BUFx8 at
(43.6, 151.1) um, above the tag column, and reached a leaf buffer 60 um down the east channel.
A slow edge makes a stage's delay move more across corners and with on-chip variation, which
works against the 30 ps boundary skew. Both levels' constraints now hold every clock-path pin to
100 ps (``set_max_transition -clock_path``, specification, Clocking and test), and the clock
slew script holds the flat design to it.

Changes
-------

- The limit is set once the trees are built. Set on the ideal clocks of placement, it changed the
  bank's timing-driven global placement, and that bank left 5,752 router markers.
- On the bank's global routes and on the top's placed tree, every clock net whose slowest load
  edge passes nine tenths of the limit gets a larger driver (buffer or clock gate) of its own Vt.
  On the bank's global routes, a net behind a clock gate that the largest buffer still leaves over
  the limit hands its far loads to a copy of its driver at their centre, on the same parent net.
- On the routed, extracted level (the ECO stages) drivers are made larger again, and the changed
  nets routed anew.

What failed
-----------

=====================  ===================  ===================  ======================================
level                  signoff_fourth       release 1.0          worst pin, release 1.0
                       SS / FF (ps)         SS / FF (ps)
=====================  ===================  ===================  ======================================
tcc_bank               181.5 / 165.3        87.5 / 82.1          ``clkbuf_leaf_4_core_clk/A``
tcc_top                78.2 / 66.1          89.5 / 86.0          ``clkbuf_3_2__f__08465_/A``
tcc_bank, second rev.  168.0 / 157.7        150.5 / 122.9        ``clock_slew_2_clkbuf_0__08418_/A``
tcc_top, second rev.   84.6 / 72.2          78.2 / 70.5          ``clkbuf_leaf_14_core_clk/A``
flat, first revision   181.5 / 165.3        89.5 / 86.0          limit 100 ps, passes
flat, second revision  168.0 / 157.7        150.5 / 122.9        limit 100 ps, misses
=====================  ===================  ===================  ======================================

Release 1.0 is run release_1_0 (layouts of commit d125566). The registers' own clock pins stay far
below: 37.0 ps at TT in the first revision's bank (sign-off's figure). The first revision's bank
lost little to the limit: the ECO stage closed setup at +12.8 ps and hold at +7.3 ps at FF, and
the flat design's boundary skew stayed within 30 ps (-24.9 to +24.9 ps).

The second revision's bank misses. On its global routes the gated net of the drain-buffer gate
(``u_preagg.u_drain_gate.u_icg``) read 111.2 ps, and its far loads went to a copy of the net's
driver placed at their centre, 84 um from the gate. The gate's own net then read 168.6 ps, and
the largest gate (ICGx5) brought it to 89.8 ps on the estimate, since the copy's new wire had no
global route yet. Routed, that wire gives 150.5 ps at the copy's input. A split has to be judged
after its new wires are routed, or place its copy between the driver and the far loads; neither
was tried.

Feeding the split instead (run second_revision_gates, commit 71838bf): a gate's far loads were fed
through buffers every 40 um toward them, and in the ECO a clock buffer still over the limit at its
largest size was moved halfway between its driver and its loads. With the clock gates also held at
the first revision's places, the bank's worst clock net after its ECO read 103.1 ps (the moved
buffer's input net, near the channel-mouth buffer ``clkchannel_1``), and the flat design 134.3 ps
at SS at a leaf buffer of the top, whose tree was built anew against those banks. The change was
taken out with the rest of that attempt (runs/boundary_skew.rst, attempt c), since the boundary
skew and flat setup came out worse.

The split copy moved halfway
----------------------------

Commit bea7c7a makes the bank's ECO stage move a clock buffer whose input stays over the limit,
and that sits more than 40 um from a driver that has no larger size, halfway toward that driver;
the copy and the gate then each drive half of the wire. The clock step now comes ahead of the ECO's
timing repair, since the move changes the arrivals behind the buffer. In a working build from
the release 1.0 layouts (2026-12-26, eight threads), the second revision's ECO read:

::

   eco: clock net _08418_ from 150.5 to 150.5 ps at its loads
   eco: 0 clock drivers resized and 0 copied for the 95.0 ps clock slew limit
   eco: clock buffer clock_slew_2_clkbuf_0__08418_ (150.5 ps at its input, 100.4 um from u_preagg.u_drain_gate.u_icg) moved halfway toward it
   eco: after clock slew SS setup -11.5 ps (tns -81.0) hold 21.1 ps FF setup 256.4 ps (tns 0.0) hold -2.5 ps
   eco: after SS setup 1.3 ps (tns 0.0) hold 21.1 ps FF setup 256.4 ps (tns 0.0) hold 4.0 ps
   eco: worst clock slew 91.3 ps, limit 100 ps

The copy's registers (the drain buffer's) came earlier on the shorter wire, so setup into them
missed by 11.5 ps until the repair that follows closed it. The first revision's bank has no clock
net over the limit, so the step does nothing there: its final DEF kept MD5 fbb22f1a. With the top
rebuilt on the new bank views, the flat design of the second revision read 91.3 ps at SS and
88.0 ps at FF (``u_bank0/u_expq.u_head_gate.u_icg/CLK``), and the bank's sign-off on that layout
passed every check but its frozen logic item (setup +17.2 ps at SS, hold +2.5 ps at FF). The
release figures are in runs/release_1_1.rst.
