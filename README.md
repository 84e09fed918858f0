# Sundsvall-TCC

Sundsvall-TCC is the in-band telemetry flow-context cache of a 2x400G NIC. It keeps one
record for each watched flow, merges one update per cycle into those records, and exports a
record to the host when it is evicted, aged out or flushed, or when a counter reaches half
its range. It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as a top level,
`tcc_top`, with four copies of one hardened partition, `tcc_bank`, 26 SRAM macros in all.
The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the hand-off views and how to integrate the
block in [doc/integration.rst](doc/integration.rst).

![routed tcc_top, M6 and M7 over the four banks](doc/tcc_top_routed.png)

*The routed top of run signoff_fourth (layouts of commit `c44a768`), drawn by `make top-routed-picture`.*

**Status: the first revision is signed off as a whole**: both levels are SIGNOFF PASS (run
signoff_fourth, layouts of commit `c44a768`) and every sign-off script of the project passes on
the same layouts, flat timing with the 30 ps boundary-skew target included. **The second
revision is not signed off**: its flat timing misses the boundary-skew target on 16 of 32 items,
which stands in [signoff/pending](signoff/pending) with its cause, although both of its levels are
SIGNOFF PASS (run signoff_fourth, layouts of commit `3058a1e`). The RTL is frozen.

## Targets and results

Figures come from run signoff_fourth ([runs/signoff_fourth.rst](runs/signoff_fourth.rst)): both
levels of the first revision built to GDS from commit `c44a768`, signed off whole, and the
project's own scripts run on the same final netlists and parasitics. A clean checkout of the same
layout code rebuilt both levels with the same final DEFs. The boundary-skew closure is recorded in
[runs/boundary_skew.rst](runs/boundary_skew.rst). Timing is at SS with 5% OCV unless noted;
paths that touch the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hot-flow update rate | at least 1,060 M updates/s | 1,060.4 (`FIGURE update_mups`) | bench `test=workload`, signoff_fourth (both levels) |
| export rate on a flush | at most 2.0 cycles a record | 1.9995 (`FIGURE export_cycles_per_record`) | bench `test=workload`, signoff_fourth |
| bank setup at SS, 943 ps | slack at least 0 | +20.4 ps func, +5,523 ps shift | signoff_fourth, tcc_bank |
| bank hold at FF and SS | slack at least 0 | +4.1 ps FF, +16.6 ps SS | signoff_fourth, tcc_bank |
| top setup at SS (bank by its Liberty view) | slack at least 0 | +33.8 ps func, +423 ps shift | signoff_fourth, tcc_top |
| top hold at FF and SS | slack at least 0 | +5.2 ps FF, +27.0 ps SS | signoff_fourth, tcc_top |
| flat timing, top with four extracted banks | slack at least 0 | setup +3.4 ps func SS; hold +4.3 ps FF | signoff_fourth, own scripts |
| bank registers against the top's mean, flat | within 30 ps | -3.3 to +5.7 ps SS, -3.9 to +3.1 ps FF | signoff_fourth, own scripts |
| registers across a bank boundary, flat | within 30 ps | -20.8 to +17.3 ps SS, -18.3 to +13.0 ps FF; all 32 items met | signoff_fourth, own scripts |
| bank cells after synthesis, `DEPTH` = 10 | about 24,000 | 23,632 | signoff_fourth, tcc_bank |
| top's own cells after synthesis | about 15,000 | 17,712 (sign-off's count) | signoff_fourth, tcc_top |
| placed cells, all levels | about 111,000 | 112,195 | signoff_fourth, tcc_top |
| bank utilization (own definition) | 53% at freeze | 53.01% | signoff_fourth, own scripts |
| bank outline | at most 16,675 um2 (locked) | 75.870 x 219.780 um, 16,674.7 um2 | signoff_fourth, tcc_bank goals |
| top outline, near 2:1 | at most 103,211 um2 (locked), channels at most 12 um | 428.544 x 240.840 um (1.78:1), 103,210.5 um2, channels 10.098 um | signoff_fourth, tcc_top goals and own scripts |
| SLVT share | at most 25% | bank 5.8%, top 14.1% | signoff_fourth, own scripts |
| register clock-pin slew at TT | at most 60 ps | bank 34.2 ps, top 38.0 ps | signoff_fourth |
| static IR drop | bank 1.0%, top 2.0%, 3% together | bank 0.30%, top 1.78% VDD and 1.74% VSS, 2.08% together | signoff_fourth |
| mutants | 26 of 30 and 14 of 20 | bank 29 and 18, top 29 and 20 | signoff_fourth |
| line and branch coverage | 90% | bank 100% and 100%, top 99.9% and 99.7% | signoff_fourth |
| scan | every chain shifts | 8 bank chains and 40 top chains flush | signoff_fourth, own scripts |
| routing, DRC, LVS | no marker | both levels routed, DRC and LVS clean | signoff_fourth |

### Second revision

The second revision lays out the same netlists with each bank's north strip of 29 rows removed,
sized from the first revision's measured placement (`make REVISION=2`,
[runs/second_revision_strip.rst](runs/second_revision_strip.rst)); figures from the layouts of
commit `3058a1e` in the working build (run signoff_fourth).

| target | specification | measured |
|---|---|---|
| outlines | bank and top lower by the strip | bank 75.870 x 211.950 um, top 428.544 x 233.010 um (7.830 um lower) |
| bank utilization (own definition) | 56% | 56.35% |
| kept pins | west, east and south in place, north moved with the edge | 597 bank and 628 top signal pins, all as required (`scripts/compare_pins.py`) |
| same netlist | frozen against the first revision | ports, pins and pin order kept (the north pins excepted), run second_revision_strip |
| level sign-off | SIGNOFF PASS | both levels, frozen tables included; bank setup +41.2 ps SS, hold +0.8 ps FF; top setup +7.2 ps SS, hold +1.2 ps FF |
| static IR drop | 3% together | VDD 0.28% + 1.86%, VSS 0.44% + 1.77% |
| flat setup SS, hold FF | slack at least 0 | +9.1 ps, +4.6 ps |
| registers across a bank boundary, flat | within 30 ps | 16 of 32 items over: -56.5 to +30.4 ps SS, -32.3 to +12.6 ps FF |

## Closed and open

Closed: the specification, interface, review and integration documents; the Murphi models
(`make model`, `make model-faults`); the RTL of both levels at full size with 26 macros, frozen
at commit `ca2bebf`; the testbench with both figures; mutants and coverage at both levels, and
for each surviving mutant a proof, a bounded proof or its reason (specification, Cases from the
mutant check; `make mutant-proofs`); both levels routed to GDS with scan chains, clock trees
balanced at both corners and a scripted ECO stage; the first revision signed off as a whole
(signoff_fourth); the project's own sign-off scripts, each seen to fail on a bad input
(`make signoff-scripts-selftest`); the hand-off views of both revisions with their checks and
an integrator's read-back (`make handoff`, `make handoff-readback`,
[runs/handoff_readback.rst](runs/handoff_readback.rst)); the second revision's strip and
frozen tables.

Open:

- the second revision's flat boundary skew, 16 of 32 items over 30 ps (-56.5 ps worst, bank
  outputs into the top's export registers), which stands in [signoff/pending](signoff/pending)
  with its cause; the second revision is therefore not signed off;
- `make signoff` and `make REVISION=2 signoff` were not both completed from one clean checkout
  in this pass: the first revision's clean-checkout run rebuilt identical layouts and passed
  every check of the bank but the record of its moved figures, and was stopped; `signoff run
  --release` was not run;
- two surviving mutants without a killing test or a full proof (bank 94, whose flush timing the
  specification leaves free, and top 18), and bank 5, proved equal only over a bounded window;
- the widest clock edge inside a bank, 181.5 ps at SS at one leaf buffer's input, where the
  constraints set no limit.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (about 10 minutes on this machine): `signoff run --only lock,design,bench,coverage,mutants` at both levels, every bench run again with the checker of the read-modify-write pipeline bound in (`make bench-checks`), the bank through detailed placement with its flow checks, the equivalence proof of that netlist, the floorplan check and its broken-input cases, and `signoff run --early` at both levels |
| `make bank` | the bank to GDS, with its LEF and one Liberty view per corner |
| `make top-final` | the top to GDS, with the bank's GDS merged |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the bank and then the top, and the project's own sign-off scripts |
| `make REVISION=2 bank top-final` | the second revision of both levels, from the first revision's netlists, in `build/rev2` |
| `make REVISION=2 signoff` | the same, then `signoff run` with `signoff/rev2/`, the project's scripts and the pin comparison against the first revision |
| `make model` | the Murphi models of the bank's protocol and pipeline (outside CI; needs the `rumur` package, `make model-tools` installs it) |

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs a level off),
Verilator, Yosys, OpenROAD, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The synthesis, layout, simulation and equivalence tools of the flow, their
versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | the top-level testbench, the reference model, and simulation models of the SRAMs and the clock gate |
| `models/murphi/` | protocol models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts, one per stage, and their make includes |
| `scripts/` | floorplan checks and the project's own sign-off scripts |
| `signoff/` | sign-off configuration of each level (the second revision's in `signoff/rev2/`), the specification's locked limits, and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer |
| `tests/` | test inputs and the four-state reset bench |
