clock_ratio
===========

Date 2026-12-27, commit ``db74e25``, RTL of commit ``ca2bebf``.

The specification gave the lowest clock ratio of the configuration and status
crossing as "about three times", which neither an integrator nor a testbench
can hold to. Every run of the top-level testbench that ``design.json`` lists
(the twelve runs of ``make bench-checks``, with the read-modify-write checker
bound in) was run in the simulator again with the core period raised by
``+period_ns`` and ``apb_clk`` left at 10 ns.

==============  ========  ==================================================
core period     ratio     result
==============  ========  ==================================================
0.943 ns        10.6      12 of 12 BENCH PASS (``make bench-checks``, CI)
2.5 ns          4.0       12 of 12 BENCH PASS
3.333 ns        3.0       12 of 12 BENCH PASS
==============  ========  ==================================================

The figures of the workload run scale with the period (400 M updates/s at
2.5 ns, 1.9995 cycles a record). The specification, Configuration and status
crossing, now asks for a ratio of at least 4, which was run with the ratio of
3.0 below it also passing. Ratios below 3 were not run. These runs are not part
of CI, which runs the testbench at the nominal periods only.
