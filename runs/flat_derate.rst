flat_derate
===========

Date 2026-12-27. Layouts of both revisions rebuilt on this machine from commit ``db74e25``
(``make bank top-final``, then ``make REVISION=2 bank top-final``, eight threads for the bank and
four for the top, build folder empty at the start); flat timing with the scripts of commit
``fb5ecfb``, and again at commit ``5625c9e``, which moves the procedures that carry the bank's
constraints into a shared file, with the same reports.

Cause
-----

The flat sessions read the top's constraints alone. The top derates ``fakeram7_256x256`` and
``fakeram_256x128`` by 10%, because their views are typical only, but not ``fakeram_256x64``,
since the top's own flow loads no 256x64 view. The bank's constraints derate both bank SRAMs by
10%. In every flat session the eight tag macros (``u_tag0`` and ``u_tag1`` of each bank copy)
were therefore timed with the generic 5% (1.05 late, 0.95 early), about 11 ps short of 10% on
their 218 ps clock-to-output arc. The paths that they launch are the tag read, the tag compare
and the victim choice into the merge and write registers.

Fix
---

``flat_timing.tcl`` applies the bank's library-cell derates to those cells' instances inside
every bank copy, requires the bank's global derate to equal the top's, and stops on a bank derate
or timing exception that it cannot carry. Each session then measures, for every SRAM instance,
the derated step from its clock pin to each output over the arc's own delay, and
``flat_check.py timing`` requires 1.10 late and 0.90 early. The session is run as it was before
the fix by giving it an empty set of bank constraints (the self-test's first new case).

Results
-------

Both rebuilt revisions gave the release's final DEFs (MD5 ``fbb22f1a``, ``d7db5aa3``,
``973bed93``, ``e385fcc2``), so the runs below read the layouts of release 1.1.

=====================================  =================  =================  =================  =================
figure                                 first, before      first, after       second, before     second, after
=====================================  =================  =================  =================  =================
tag macro derate, late and early       1.05, 0.95         1.10, 0.90         1.05, 0.95         1.10, 0.90
typical-derate items missed            4 of 4 sessions    0                  4 of 4 sessions    0
worst setup from a tag macro, SS       +70.7 ps           +59.8 ps           +157.0 ps          +146.1 ps
worst hold from a tag macro, FF        +193.4 ps          +182.5 ps          +206.7 ps          +195.8 ps
worst setup into a tag macro, SS       +268.8 ps          +268.8 ps          +145.1 ps          +145.1 ps
worst hold into a tag macro, FF        +25.3 ps           +25.3 ps           +16.6 ps           +16.6 ps
flat setup, func SS                    +12.8 ps           +12.8 ps           +1.3 ps            +1.3 ps
flat hold, func FF                     +3.7 ps            +3.7 ps            +3.5 ps            +3.5 ps
=====================================  =================  =================  =================  =================

Excerpts of the reports are in ``runs/flat_derate.txt``. The worst tag-macro paths end at ``u_rmw.read_hit`` (setup, first revision
``u_bank2/u_tag1.u_macro/rd_out[30]``, second ``u_bank3/u_tag1.u_macro/rd_out[42]``) and at
``u_rmw.read_tag`` (hold). Their slack fell by 10.9 ps, as the derate predicts, and no path
failed, so no repair was needed. The worst flat paths do not start at a tag macro: the first
revision's setup path runs from ``u_bank2/u_rmw.write_tag[25]`` through the same-set bypass into
``read_hit[1]``, the second's from ``u_bank0/u_inq.head[154]`` to ``u_preagg.drain[83]``, and the
hold paths are ``u_regs_core.age_threshold[6]`` to ``[20]`` (first) and ``u_export_arb.out_q[37]``
into the arbiter's slot register (second).

The SRAM derate acts on cell delays of data paths, not on clock arrivals, so the clock items
read the same as in release 1.1: boundary skew -23.4 to +17.8 ps at SS and -20.0 to +24.9 ps
at FF in the first revision, -24.1 to +29.0 and -27.4 to +20.3 ps in the second, all 32 items
met; clock-path transition 89.6 ps (first) and 91.3 ps (second) at SS; ``make
signoff-clock-levels`` passed for both.

``make signoff-flat-timing-broken`` passed for both revisions: the short period, the boundary
skew report, the bank's constraints left out (four typical-derate misses), the SRAM derate cut
to 5% (two misses, both bank SRAM types), the bank's global late derate made 1.08 and a false
path added to the bank's constraints each failed as they must.

Not run
-------

No level was signed off again, since no layout changed and no path failed. The sign-off
command, the scan, four-state and IR scripts were not run again here. The diagnostic
``scripts/diagnostics/boundary_clocks.tcl``, the other flat session of the project, carries the
bank's constraints through the same procedures (``scripts/signoff/flat_constraints.tcl``) and was
run once on the first revision to see it complete; it judges nothing.
