Sundsvall-TCC integration
=========================

``tcc_top`` is delivered as a hardened block with four ``tcc_bank`` partitions inside it. The
parent places it as one macro, drives its ports from registers within the budgets below, feeds
its supplies at the M9 bump pattern and leaves every metal layer over it to the block. Two
revisions are delivered from one netlist. They differ only in the height of the outline and in
the place of the north pins.

Figures name the run that gave them. Unless a figure names another run, sign-off and read-back
figures come from release 1.1 (run release_1_1, runs/release_1_1.rst): the layouts of
commit ``dc0e262`` of both revisions, built in one clone, with the hand-off views written from
them and read back. The views must be written again from the final layouts of the revision that
is taken (``make handoff``).

Views
-----

``make handoff`` builds the views of the first revision into ``build/handoff``, and
``make REVISION=2 handoff`` those of the second into ``build/rev2/handoff``. Each level has a
folder of its own (``tcc_bank``, ``tcc_top``) with these files.

======================  =========================================================================
file                    contents
======================  =========================================================================
``LEVEL.gds``           layout; the top's holds the banks' layouts merged in
``LEVEL.lef``           abstract: pins, supply pins and blockages over every layer the level uses
``LEVEL_C.lib``         timing view at corner C (SS, TT, FF), functional mode
``LEVEL.v``             final netlist
``LEVEL_C.spef``        parasitics at corner C, from the level's sign-off run
``LEVEL_M_C.sdc``       constraints of mode M (func, shift) at corner C
``pins.txt``            every signal pin with edge, layer, place, size and its move in the second
                        revision
``pins_compared.txt``   summary of the pin comparison between the two revisions
======================  =========================================================================

The corners are the kit's SS, TT and FF libraries. A timing view is written with one corner
loaded, from the functional constraints without any driving cell, so that no driver delay is
counted into its arcs. The bank's views are those the top was closed with, and the hand-off
check fails when they differ. The SPEF files are the parasitics that the level's sign-off run
extracted from the same layout, and the top's timing views and the SDC are written on them.
``make handoff`` stops when that run is missing or read another layout. The kit has one set of
extraction rules, so the three SPEF files of a level are alike.

The SRAMs have typical views only. They are timed with a 10% derate at every corner, in each
level's sign-off and in the flat timing across the hierarchy (run flat_derate, scripts of commit
``fb5ecfb``), so every figure on a path through a macro is an estimate. No port of the top
reaches a macro without a register between, so the port figures below do not rest on the SRAM views, but the top's
insertion delay and the bank views' internal arcs do.

The SDC of a mode and corner is the block's sign-off constraints with the port budgets made
absolute. The budgets count from the clock arrival at a reference register of the block, which
the SDC takes as a number for that corner, late for maxima and early for minima. The parent must
propagate its clocks, since the views give the block's insertion as part of their arcs. The
block's derates stay in the SDC, and constraints on its inner cells do not.

Read back in a parent that holds only ``tcc_top``, the views give the port slack of the top's
sign-off run within 2.6 ps at SS and FF in the first revision and within 1.2 ps in the second,
against the 5 ps that ``make handoff-readback`` allows, and leave no endpoint unconstrained
(run release_1_1).

Pins
----

Every signal pin of the top is 0.024 um wide and 0.084 um deep, on M4 on the west and east edges
and on M5 on the north and south edges.

=====  =====  =====  ============================================================================
edge   layer  pins   ports
=====  =====  =====  ============================================================================
west   M4     154    update link: ``upd_*``
east   M4     259    export stream: ``exp_*``
north  M5     131    time of day ``tod_ns``, APB with ``apb_clk`` and ``apb_rst_n``
south  M5     84     ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
                     ``scan_out``
=====  =====  =====  ============================================================================

The outline is 428.544 x 240.840 um in the first revision and 428.544 x 233.010 um in the
second. In the second revision every north pin is 7.830 um lower, with its x, layer and shape
unchanged, so the order along the edge is kept. Every west, east and south pin stays exactly in
place (``scripts/compare_pins.py``, 628 pins). ``pins.txt`` gives each
pin's lower left corner and size.

Clocks
------

=============  =====  ========  ==========================================================
clock          edge   period    insertion to the registers' mean (SS, TT, FF)
=============  =====  ========  ==========================================================
``core_clk``   south  943 ps    428, 327, 270 ps (first revision); 427, 327, 271 ps (second)
``apb_clk``    north  10 ns     61, 46, 38 ps (first revision); 62, 46, 38 ps (second)
=============  =====  ========  ==========================================================

The insertion is sign-off's mean arrival at the rising-edge registers with the port driven by
``BUFx4_ASAP7_75t_L``. The two clocks are asynchronous. The registers on port paths lie within
27.2 ps of the mean in the first revision and 42.7 ps in the second, against the
specification's 5% of the period (47.2 ps), at the worst corner. Across each bank boundary the
registers on both sides lie within 24.9 ps of each other at SS and at FF in the first revision,
and within 29.0 ps in the second (flat timing, the project's scripts). Every clock-path pin of
both levels is held to 100 ps (89.6 ps at SS in the first revision, 91.3 ps in the second).

Port budgets
------------

The parent must meet these budgets, counted from the block's mean register clock arrival. Every
input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF. Every minimum is 0.

==================================  =========================  ===========  ===========
ports                               clock                      func         shift
==================================  =========================  ===========  ===========
update link in and out              ``core_clk``               380 ps       4.0 ns
``tod_ns``                          ``core_clk``               420 ps       4.0 ns
export stream in and out            ``core_clk``               470 ps       4.0 ns
APB in and out                      ``apb_clk``                4.0 ns       4.0 ns
``scan_in``, ``scan_out`` [38:0]    ``core_clk``               283 ps       4.0 ns
``scan_in``, ``scan_out`` [39]      ``apb_clk``                3.0 ns       4.0 ns
``scan_en``, ``test_mode``          ``core_clk``               held low     held high
==================================  =========================  ===========  ===========

In the shift mode both clocks run at 10 ns. The setup uncertainty is 30 ps on ``core_clk`` and 300 ps on
``apb_clk``, and the hold uncertainty 8 ps on both.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins, and each enters a
synchronizer in its own domain. Their paths are bounded at 943 ps with no hold check. Each reset
must be held low for the longer of 5 ``apb_clk`` cycles and 64 ``core_clk`` cycles (60.4 ns at
the nominal periods) with both clocks running, as the specification derives in section Reset.

Scan
----

=====================  =======  ===========  ==========================
``scan_in``/``out``    chains   flops each   clock
=====================  =======  ===========  ==========================
[8b+7:8b], b = 0 to 3  32       971 or 972   ``core_clk`` (bank b)
[38:32]                7        947          ``core_clk``
[39]                   1        138          ``apb_clk``
=====================  =======  ===========  ==========================

A chain is shifted with ``scan_en`` and ``test_mode`` high and both clocks at 10 ns. No chain
mixes clock domains. Every chain was flushed in simulation on the final netlists of both
revisions (run release_1_1, project scripts).

Supplies
--------

The supplies are ``VDD`` and ``VSS``. The block carries its own grid up to M9 and is fed at a
bump array on M9: 16 um pads on a 40 um grid for each rail, the ``VSS`` array offset from the
``VDD`` array by half a pitch in x and y, each pad joined to every M9 strap of its net beneath
it. The feed points are written by ``scripts/bumps.py`` from the top's final DEF into
``signoff/tcc_top.bumps.toml`` and, for the second revision, ``signoff/rev2/tcc_top.bumps.toml``,
where the pattern keeps its place against the banks' middle.

The specification's 3% static drop a rail is shared as 2.0% for the top (bumps to the bank pins
and the top's cells) and 1.0% inside a bank. Inside the block the drop was 2.08% for both levels together in the
first revision (bank 0.30% and 0.34%, top 1.78% and 1.74% on ``VDD`` and ``VSS``), and
0.28% + 1.86% on ``VDD`` and 0.44% + 1.78% on ``VSS`` in the second (run release_1_1), so the parent's bumps and package have the rest
of the 3%. These figures assume the macro powers of the specification: 3 mW for each 256x128,
2 mW for each 256x64 and 6 mW for the 256x256, which is 16 mW a bank and 9 mW in the top.

Routing layers
--------------

The banks route on M1 to M5, and the top routes signals on M1 to M7, over the banks on M6 and
M7. M8 and M9 carry the block's power. The abstract blocks every layer that the block uses over
its whole outline, so the parent routes around the block and reaches its pins at the edges.

Revisions
---------

Both revisions hold the same netlists, ports, constraints, budgets and clocks. The top's scan
chains are the first revision's, flop for flop; the bank's chains follow each revision's own
placement, so a bank's test patterns are per revision. The second revision removes a 7.830 um
strip (29 rows) along the north side of each bank and of the top, so the outline is that much
lower, every north pin moves down by it, and the bump pattern is written again for the new
grid. Insertion delays, port slack and drop differ between the two layouts as the tables above
give.

Open items
----------

The first revision is signed off as a whole in release 1.1 (run release_1_1): both levels are
SIGNOFF PASS with ``signoff run --release``, and the flat timing across the hierarchy meets the
30 ps boundary-skew target and the 100 ps clock-path limit. The second revision meets both of
those as well, and every sign-off check of both its levels passes but one: its bank's logic
differs from the first revision's (7,706 registers in the frozen logic item, ``signoff/pending``),
so its bank fails at the release bars and its top fails the levels item on the bank's verdict.
Its banks need test patterns of their own. The shift mode has SDC files but no timing view of
its own, and was not read back.
