tcc_top: the precondition of survivor 18 checked in every bench run
===================================================================

Top survivor 18 of the mutant check inverts bit 2 of the constant in ``walk_need == '0`` on line
122 of ``rtl/tcc_rmw.sv``, in ``u_bank0``. Since ``walk_need`` is only 0 or 2, the changed term is
always false, and the change alters ``issue_walk`` exactly when the pipeline is out of reset, in
its issue slot, a clear operation is offered (``walk_fits`` with ``walk_need`` = 0), the walk
operation is not starved, and a drain is valid without export room (``drain_valid`` high,
``drain_fits`` low). The specification argued that this never happens at the top, because clear
operations are sent only in the store clear after a core reset, while the buffers are empty and
``upd_ready`` is low. That argument was not checked by any run.

The condition is now the assertion ``clear_beside_waiting_drain`` of ``tb/tcc_rmw_checks.sv``,
bound into every ``tcc_rmw``. It was first added to the bench files of ``design.json``, where
sign-off's bench check passed all 16 items with it, but the design check refused it::

   FAIL  design       13 of 14 items passed, 32 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/tcc_rmw_checks.sv:34 bind tcc_rmw
   PASS  bench        16 of 16 items passed, 69 s

The sign-off bench therefore stays as it was, and ``make bench-checks`` runs the testbench in the
simulator once for each of the twelve runs in ``design.json`` with the checker added. It runs in
``make ci``. ``make bench-checks-broken`` adds ``tests/bench/tcc_rmw_clear_room_broken.sv``, which
holds ``drain_valid`` high and ``drain_fits`` low in ``u_bank0`` for the first issue slot of the
store clear in the ``workload`` run, and passes only when that run fails with the checker's
message.

Results
-------

The runs below used the frozen RTL and the checker and targets of commit ``613a0c6``. Verilator
built the bench with the options of sign-off's bench check, once with the checker and once with the
broken stimulus as well. The last row is the twelve runs in the simulator on a copy of the RTL with
the change of survivor 18 made in every bank. Sign-off of ``tcc_top`` was run with ``--only
design,bench``, where the bench without the checker passed (``PASS design 14 of 14``, ``PASS bench
16 of 16``), and with ``--only mutants,coverage``.

==========================================  ===========  ==========================================
run                                         simulator    result
==========================================  ===========  ==========================================
``make bench-checks``                       project's    12 of 12 runs ``BENCH PASS``, no error
``make bench-checks-broken``                project's    the run fails (exit 1) at 69.31 ns
twelve runs, checker only                   Verilator    12 of 12 runs ``BENCH PASS``, no error
``workload`` with the broken stimulus       Verilator    the run stops at the assertion, at 69 ns
twelve runs, survivor 18 in all four banks  project's    12 of 12 runs ``BENCH PASS``, no error
==========================================  ===========  ==========================================

The failing lines of the broken case, in the simulator and in Verilator::

   ERROR: tb/tcc_rmw_checks.sv:30: tcc_tb.dut.u_bank0.u_rmw.u_checks.clear_beside_waiting_drain: a clear operation is offered while a drain waits for export room
          Time: 69310  Scope: tcc_tb.dut.u_bank0.u_rmw.u_checks.clear_beside_waiting_drain
   bench-checks-broken: failed as expected, exit 1

   [69000] %Error: tcc_rmw_checks.sv:30: Assertion failed in tcc_tb.dut.u_bank0.u_rmw.u_checks.clear_beside_waiting_drain: tcc_tb.dut.u_bank0.u_rmw.u_checks.clear_beside_waiting_drain: a clear operation is offered while a drain waits for export room

Apart from the checker's line, the broken run in the simulator ends in ``BENCH PASS``, since the
drain is shown for one slot only, and the error alone fails it.

Sign-off of the mutants and coverage of ``tcc_top`` was run again afterwards. Its results are those
of the sign-off before, mutant by mutant:

==========================  ==================  ==================
figure                      before              after
==========================  ==================  ==================
mutants caught              29 of 30, 96.7%     29 of 30, 96.7%
control mutants caught      20 of 20            20 of 20
survivors                   18                  18
line coverage               760 of 761          760 of 761
branch coverage             312 of 313          312 of 313
==========================  ==================  ==================

Survivor 18 still stands, as expected: the mutant check runs the sign-off bench, which does not
hold the checker, and the checker looks at the change's precondition rather than its effect. It now
stands with that precondition checked in every run of the bench. No proof of the top was attempted,
and the bank's own bench, which is unchanged, was not run again.
