Second revision: the top's scan chains in the first revision's order
====================================================================

The second revision lays out the first revision's netlist, and one set of test patterns and one
equivalence proof must serve both. Its top used to stitch its core and APB chains by its own
placement, so the chains came out different: run second_revision_strip found the logic of 6,738
of the top's 6,767 scan flops changed against the first revision. The stitch stage of the second
revision now reads the chains of the first revision's stitched layout
(``build/tcc_top/5_2_scan_stitch.def``) and stitches the same flops in the same order on the same
ports. It checks that the chains are on ports 32 to 39, that each chain keeps to its clock, that
every scan flop is in exactly one chain, and that no chain ends on a synchronizer's first stage.
``make REVISION=2`` brings the first revision's stitched layout up to date before the stage runs.
The chains through the banks (ports 0 to 31) are wired in the RTL and are not stitched at the top.

The layouts were built from commit c3e495f on a copy of the release build, four threads, with
``make THREADS=4 REVISION=2 top-final``. The bank was not rebuilt.

Stitch
------

::

   scan_stitch: chains of build/tcc_top/5_2_scan_stitch.def
   scan_stitch: core chains 947 947 947 947 947 947 947
   scan_stitch: apb chain 138

The chains were read back from the second revision's stitched DEF and traced through the buffers
and inverters of both final netlists. They are the first revision's, flop for flop:

==============================================  ===============  ==============  ==================
figure                                          first revision   second, own     second, first
                                                                 order           revision's order
==============================================  ===============  ==============  ==================
chain lengths (ports 32 to 38, port 39)         7 x 947, 138     7 x 947, 138    7 x 947, 138
flops in another chain than the first's         --               934             0
links from flop to flop as in the first         6,759            125             6,759
scan wire on the second's placement (Manhattan) 52.4 mm (first   52.1 mm         209.6 mm
                                                revision's)
==============================================  ===============  ==============  ==================

The first revision's placement does not carry over to the second's: a scan flop stands 10 um
from its first-revision place at the median and 20.8 um on average, so the links between
neighbours in the first revision's order are four times as long.

The first revision's top was rebuilt from its floorplan to its stitch with the new scripts, and its
DEF files of those stages and its stitched netlist are equal byte for byte to the release build's.

Three bad copies of the first revision's stitched DEF made the stage stop:

::

   scan_stitch: u_regs.cfg_walk_interval_copy\[5\]$_DFFE_PP_ of chain 39 is no apb_clk flop here
   scan_read_chains: chain 39 breaks at u_regs.cfg_walk_interval\[2\]$_DFFE_PP_ in .../cut.def
   scan_stitch: 1 scan flops are in no chain, such as u_regs.cfg_walk_interval\[5\]$_DFFE_PP_

The first renames a flop, the second cuts a link, and the third leaves a flop out of its chain.

Layout
------

The same code without the change (commit 0c20f71) rebuilt the previous second-revision top byte
for byte, so the differences below come from the chain order alone. The longer scan links take
more slew repair and less hold repair.

====================================  ====================  =======================
final stage                           own order             first revision's order
====================================  ====================  =======================
cells (taps and fill aside)           56,257                57,832
cell area                             6,630.0 um2           6,809.0 um2
SLVT share                            12.8%                 15.2%
hold buffers                          15,626                10,468
slew buffers                          10,369                14,893
SS setup, hold                        +5.7 ps, +27.3 ps     +6.2 ps, +21.7 ps
FF setup, hold                        +229.0 ps, +4.6 ps    +236.7 ps, +8.3 ps
router and antenna violations         0, 0                  0, 0
====================================  ====================  =======================

The floorplan check passed on the placed and the final top, and the pin comparison on the final
top:

::

   check_floorplan_top: ok   chains: lengths 947 947 947 947 947 947 947 138, 0 flops outside every chain
   check_floorplan_top: ok   core chain balance: core chains differ by 0 flops
   compare_pins: every west, east and south pin in place, every north pin moved with the edge

Frozen logic
------------

The second revision's frozen table now keeps the logic as well. Run alone against the first
revision's final DEF (``signoff run signoff/rev2/tcc_top.toml --only frozen``):

::

   FAIL  frozen       4 of 5 items passed, 159 s
           fail logic: 2359 changes: u_export_arb.g_bank[0].g_slot[0].data_q[0] (its logic differs
           from u_export_arb.g_bank[0].g_slot[0].u_slot_cg.u_icg.GCLK on), ... and 2354 more
           note: pins: frozen.except allows 131 changes

The scan chains no longer differ. A comparison of the two final netlists, with buffers and inverter
pairs taken out and sizes, threshold voltages and like pins set aside, finds the scan input, scan
enable and clock of every scan flop driven alike in both revisions. What differs is the rest of the
logic that setup repair rebuilds at detailed placement, at the clock tree and on global routes.
The cells it makes (named ``remap*``) number 327 in the first revision's final top and 473 in the
second's, and each run rebuilds the cones that its own placement makes late. The listed registers
are behind clock gates whose enable was rebuilt differently: at ``g_bank[0].g_slot[0]`` the enable
ends in an AO21x1 (``remap20360``) in the first revision and in an AO32x1 (``remap24136``) in the
second. By the same comparison the enable of 18 of the 23 clock gates differs, and the data input
of 3,480 scan flops. These are figures of that comparison, not of the check.

The logic item can pass only if the second revision starts from the first revision's repaired
netlist and its repair then keeps the logic (sizes, buffers and clones alone). That is a change to
the top's placement, clock tree and routing stages, which this run did not make, so the frozen
table fails until then.

Scan shift
----------

``make REVISION=2 signoff-scan`` on the final netlists of both levels. The common scan script is
an input of every layout stage, so make would have built the bank again first; its final
netlist was held as it was with make's ``-o``.

::

   chain stitched traced measured inverts seen  verdict
      32      947    947      947       1    1  ok
      39      138    138      138       0    0  ok
   scan_flush: all 40 chains flush with their stitched length and parity

Not run
-------

The whole sign-off of the second revision, the equivalence proof and the flat timing were not run
on these layouts. The top's own report puts the banks' registers -7.3 to +3.4 ps from the top's
mean clock arrival at SS, where the previous layout had +11.5 to +16.7 ps, which bears on the open
boundary skew, but flat timing has not measured it. The bank's second revision still stitches by
its own placement.

Logic kept in repair
--------------------

The top's repair now keeps the synthesized logic in both revisions (``layout_keep_logic``: sizes,
buffers and clones only), so that neither revision rebuilds cones on its own placement. In run
release_1_0 (commit d125566) the second revision's top passes its frozen table with the logic
kept (``PASS frozen 5 of 5 items passed``), and its scan shift passes on the same layouts; the
first revision's top still meets timing (setup +20.4 ps at SS, hold +0.6 ps at FF).
