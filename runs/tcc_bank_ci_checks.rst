tcc_bank: the flow's checks seen to fail
========================================

``make ci-bank`` takes the bank through global placement and scan stitching, proves that netlist
against the RTL, and holds the placed design to the floorplan and scan targets. Each check of the
flow was fed a broken input once, by hand, in a scratch folder, to see it stop the flow.

====================================  =================  ===========================================
broken input                          stopped by         first words of the message
====================================  =================  ===========================================
output delays of ``bex_*`` removed    scan stitch        ``check_setup is not clean``
a false path to ``bex_nothing*``      any stage          ``get_ports bex_nothing* matches nothing``
``u_tag0`` turned, ``u_rec1b`` moved  floorplan check    ``macros: u_rec1b.u_macro is not fixed``
``u_tag1`` VDD pin off its net        power grid check   ``supplies: 1 supply pins unconnected``
grid without the SRAM connections     power grid check   ``supplies: VDD grid is broken``
``u_rec0a`` turned and moved          floorplan targets  ``FAIL orientation rec0a: R90, planned MY``
====================================  =================  ===========================================

The full messages::

   constraints: check_setup is not clean (Warning: There are 323 output ports missing set_output_delay.)
   constraints: get_ports bex_nothing* matches nothing
   macros: u_rec1b.u_macro is not fixed (PLACED); u_rec1b.u_macro lies outside the core;
     u_rec1b.u_macro reaches into the north strip; u_tag0.u_macro is not fixed (PLACED);
     u_tag0.u_macro is turned R90; u_tag0.u_macro lies outside the core; u_tag0.u_macro overlaps u_rec0a.u_macro
   supplies: 1 supply pins unconnected, such as u_tag1.u_macro/VDD
   supplies: VDD grid is broken   (six SRAM parts cut off from the main grid)
   check_floorplan: FAIL orientation rec0a: R90, planned MY
   check_floorplan: FAIL channel west: -55.704 um, at most 12.0
   check_floorplan: FAIL halos: 3472 cells inside a macro's halo

The checks are ``checks_constrained``, ``flow_read_constraints``, ``checks_macros`` and
``checks_supplies`` of the common layout scripts, and ``scripts/check_floorplan.tcl``.

The last row is kept as a make target, which passes only if the check fails on the broken copy.
Moving the tag column above the core with ``BANK_TAG_FOOT = 150`` stopped the floorplan earlier,
in the router's own macro placement.

From a clean build folder ``make ci-bank`` took 54 s on 8 threads, of which global placement took
23 s and the proof 12 s. The early sign-off run (``make bank-early``) adds about 2.5 minutes.
