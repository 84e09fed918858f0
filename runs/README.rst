Runs
====

Each run that decided something has a record beside this file. Figures before routing rest on
placement wires and ideal clocks, and every timing figure rests on the SRAMs' typical-only views,
so all are estimates. Slack is at SS in the functional mode. Overflow counts the global router's
cells over capacity after placement. Area is standard-cell area, taps included, macros out.

===========================  ==========  ================  ========  ======  =======  ========  ===  ========
run                          date        stage reached     WNS ps    TNS ps  hold ps  overflow  DRC  area um2
===========================  ==========  ================  ========  ======  =======  ========  ===  ========
`tcc_bank_first_synthesis`_  2026-12-25  synthesis         -40 est.  --      --       --        --   3,475
`tcc_bank_outline`_ first    2026-12-25  placement         +47.8     0       +0.0     545       --   4,224
`tcc_bank_outline`_ second   2026-12-25  placement         +47.6     0       +0.3     0         --   4,231
`tcc_bank_equivalence`_      2026-12-25  scan stitch       --        --      --       --        --   --
`tcc_bank_ci_checks`_        2026-12-25  global placement  --        --      --       --        --   --
`tcc_bank_placement`_        2026-12-25  placement         +41.3     0       +0.2     0         --   4,225
`tcc_bank_early`_            2026-12-25  placement         --        --      --       --        --   --
===========================  ==========  ================  ========  ======  =======  ========  ===  ========

DRC is not counted before detailed routing. The first placement's overflow is the count of gcell
edges short of tracks that the global router reported, the later ones its congestion report.

.. _tcc_bank_first_synthesis: tcc_bank_first_synthesis.rst
.. _tcc_bank_outline: tcc_bank_outline.rst
.. _tcc_bank_equivalence: tcc_bank_equivalence.rst
.. _tcc_bank_ci_checks: tcc_bank_ci_checks.rst
.. _tcc_bank_placement: tcc_bank_placement.rst
.. _tcc_bank_early: tcc_bank_early.rst
