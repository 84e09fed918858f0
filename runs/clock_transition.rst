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

=================================================  ===============================================
trial                                              outcome
=================================================  ===============================================
limit set from placement on                        bank placement changed, 5,752 router markers
far loads split off by a buffer halfway, every     the split branches came one stage later: port
net on global routes                               registers spread 52 ps, hold repair out of
                                                   buffers (2,976)
far loads split by a copy of the driver, every     port registers 30 ps apart, hold repair out of
net on global routes, the main trunk included      buffers
copies on the routed, extracted bank               the copies' new wires reached 176 ps, hold
                                                   -36.5 ps at SS
drivers resized only, global routes and ECO        one gated net left at 103.4 ps routed
=================================================  ===============================================

Results
-------

Worst clock-path transition of each level on its own final layout (the flow's extraction,
propagated clocks, one corner a session; the bank's figure is that of its ECO stage at SS). The
flat figures are those of the clock slew script.

RESULTS_TABLE
