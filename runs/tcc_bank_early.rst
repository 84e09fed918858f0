tcc_bank: early sign-off of the placed bank
===========================================

``signoff run signoff/tcc_bank.toml --early`` was run on the placed bank (``5_3_place.def``), which
holds the constraints of both modes and the taps to their limits with ideal clocks.

With the sign-off configuration as it stood, every port failed the sdc check, since the
configuration gave no port budgets for the bank::

   FAIL  sdc          12 of 20 items passed, 128 s
         fail input_delay/func: bex_credit, cfg_residence[0], ... no [[timing.port]] gives input_ns
         fail driver/func: ... driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The budgets belong in the bank's configuration, as its limits file leaves them to the
implementation. With four ``[[timing.port]]`` entries that restate the constraints (inputs 0 to
0.410 ns and outputs 0 to 0.390 ns in the functional mode, scan ports 0 to 30% of the period,
every port 0 to 4.0 ns in shift mode, BUFx4_ASAP7_75t_L drivers and 5 fF loads), a copy of the
configuration passed everything the early run judges:

=============  =========================  =========================
group          without port budgets       with port budgets
=============  =========================  =========================
lock           pass                       pass
placement      pass (taps)                pass (taps)
exceptions     pass                       pass
constrained    pass (19 items)            pass (19 items)
sdc            fail (12 of 20)            pass (20 of 20)
verdict        SIGNOFF FAIL               SIGNOFF PARTIAL
=============  =========================  =========================

The run takes about 2.5 minutes. Slack, the clock tree, parasitics and routing are not judged by
an early run.
