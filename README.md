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

*The routed top of release 1.1 (run release_1_1, layouts of commit `dc0e262`), drawn by `make top-routed-picture`.*

**Status: release 1.1 is commit `dc0e262`.** The first revision is signed off as a whole: both
levels are SIGNOFF PASS with `signoff run --release` on its layouts, built in a clean checkout (run
release_1_1), and every sign-off script of the project passes on the same layouts, flat timing
with the 30 ps boundary-skew target and the 100 ps clock-path transition limit included. The
second revision now meets both of those too (all 32 boundary items within 30 ps, clock paths at
91.3 ps), and every check of both its levels passes but one: **its bank's logic is not the first
revision's** (7,706 registers differ in the frozen logic item), so at the release bars its bank
fails and its top fails the levels item on the bank's verdict. That item stands in
[signoff/pending](signoff/pending) with its cause. A bank shared the other way round (the first
revision's made from the second's layout) routed and held one netlist, but the second revision's
top then did not route, so it stays an option, off (run shared_bank, working builds, the bank on the scripts of commit `c271ff9`, the tops on working versions of the steps that commit `d5eae55` keeps behind options). The RTL is frozen.

## Targets and results

Figures come from run release_1_1 ([runs/release_1_1.rst](runs/release_1_1.rst)): both levels
of the first revision built to GDS in a clean checkout of commit `e79a792`, whose layouts commit
`dc0e262` reproduces byte for byte, signed off whole with `--release`, and the project's own scripts run on the same final netlists and parasitics. The
bank's final DEF is that of release 1.0 (same MD5 sum); the top's differs by its ECO's boundary
step (runs/boundary_skew.rst, attempt d). Timing is at SS with 5% OCV unless noted; paths that
touch the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hot-flow update rate | at least 1,060 M updates/s | 1,060.4 (`FIGURE update_mups`) | bench `test=workload`, release_1_1 (both levels) |
| export rate on a flush | at most 2.0 cycles a record | 1.9995 (`FIGURE export_cycles_per_record`) | bench `test=workload`, release_1_1 |
| bank setup at SS, 943 ps | slack at least 0 | +15.6 ps func, +5,545 ps shift | release_1_1, tcc_bank |
| bank hold at FF and SS | slack at least 0 | +7.1 ps FF, +22.9 ps SS | release_1_1, tcc_bank |
| top setup at SS (bank by its Liberty view) | slack at least 0 | +20.7 ps func, +411 ps shift | release_1_1, tcc_top |
| top hold at FF and SS | slack at least 0 | +0.6 ps FF, +26.4 ps SS | release_1_1, tcc_top |
| flat timing, top with four extracted banks | slack at least 0, every SRAM derated 10% | setup +12.8 ps func SS; hold +3.7 ps FF; all 26 SRAMs at 1.10 and 0.90 | flat_derate (release layouts, scripts of `fb5ecfb`), own scripts |
| bank registers against the top's mean, flat | within 30 ps | +3.7 to +11.6 ps SS, +8.2 to +15.0 ps FF | release_1_1, own scripts |
| registers across a bank boundary, flat | within 30 ps | -23.4 to +17.8 ps SS, -20.0 to +24.9 ps FF; all 32 items met | release_1_1, own scripts |
| clock-path transition, every clock pin, flat | at most 100 ps | 89.6 ps SS, 86.1 ps FF | release_1_1, own scripts |
| bank cells after synthesis, `DEPTH` = 10 | about 24,000 | 23,632 | release_1_1, tcc_bank |
| top's own cells after synthesis | about 15,000 | 17,573 (sign-off's count) | release_1_1, tcc_top |
| placed cells, all levels | about 111,000 | 112,056 | release_1_1, tcc_top |
| bank utilization (own definition) | 53% at freeze | 53.01% | release_1_1, own scripts |
| bank outline | at most 16,675 um2 (locked) | 75.870 x 219.780 um, 16,674.7 um2 | release_1_1, tcc_bank goals |
| top outline, near 2:1 | at most 103,211 um2 (locked), channels at most 12 um | 428.544 x 240.840 um (1.78:1), 103,210.5 um2, channels 10.098 um | release_1_1, tcc_top goals and own scripts |
| SLVT share | at most 25% | bank 5.0%, top 14.8% | release_1_1, own scripts |
| register clock-pin slew at TT | at most 60 ps | bank 37.0 ps, top 46.8 ps | release_1_1 |
| static IR drop | bank 1.0%, top 2.0%, 3% together | bank 0.30% VDD and 0.34% VSS, top 1.78% and 1.74%, 2.08% together | release_1_1 |
| mutants | 26 of 30 and 14 of 20 | bank 29 and 18, top 29 and 20 | release_1_1 |
| line and branch coverage | 90% | bank 100% and 100%, top 99.9% and 99.7% | release_1_1 |
| scan | every chain shifts | 8 bank chains and 40 top chains flush | release_1_1, own scripts |
| routing, DRC, LVS | no marker | both levels routed, DRC and LVS clean | release_1_1 |

### Second revision

The second revision lays out the same netlists with each bank's north strip of 29 rows removed,
sized from the first revision's measured placement (`make REVISION=2`,
[runs/second_revision_strip.rst](runs/second_revision_strip.rst)). The top stitches the first
revision's scan chains in their order and keeps its logic in repair. Figures from run
release_1_1 (layouts of commit `dc0e262`, in the same clone as the first revision's).

| target | specification | measured |
|---|---|---|
| outlines | bank and top lower by the strip | bank 75.870 x 211.950 um, top 428.544 x 233.010 um (7.830 um lower) |
| bank utilization (own definition) | 56% | 56.35% |
| kept pins | west, east and south in place, north moved with the edge | 597 bank and 628 top signal pins, all as required (`scripts/compare_pins.py`) |
| same netlist | frozen against the first revision | ports, pins and pin order kept at both levels (the north pins excepted); logic kept at the top (frozen table with logic PASS); the bank's logic differs (7,706 registers: its chains follow its own placement and its repair rebuilds other cones), in `signoff/pending` |
| level sign-off | SIGNOFF PASS | with `--release`, bank SIGNOFF FAIL on its open frozen logic item alone, setup +17.2 ps SS, hold +2.5 ps FF; top SIGNOFF FAIL on its levels item alone (the bank's verdict), setup +16.2 ps SS, hold +3.4 ps FF |
| clock-path transition, flat | at most 100 ps | 91.3 ps SS, 88.0 ps FF (`u_bank0/u_expq.u_head_gate.u_icg/CLK`) |
| static IR drop | 3% together | VDD 0.28% + 1.86% = 2.15%, VSS 0.44% + 1.78% = 2.22% |
| flat setup SS, hold FF | slack at least 0, every SRAM derated 10% | +1.3 ps (inside the bank), +3.5 ps; all 26 SRAMs at 1.10 and 0.90 (run flat_derate, scripts of `fb5ecfb`) |
| registers across a bank boundary, flat | within 30 ps | -24.1 to +29.0 ps SS, -27.4 to +20.3 ps FF; all 32 items met |
| scan | every chain shifts | 8 bank chains and 40 top chains flush; the top's chains are the first revision's, flop for flop |

## Release 1.1

Release 1.1 is commit `dc0e262`, built in one clone with an empty build folder and signed off in
run release_1_1 ([runs/release_1_1.rst](runs/release_1_1.rst)). At commit `e79a792`: `make signoff
SIGNOFF_ARGS=--release` for the first revision; `make REVISION=2 signoff SIGNOFF_ARGS=--record`,
which renewed the second revision's rows of `runs/signoff.csv`, and `signoff run --release` on its
bank; `make handoff` and its read-back. That sign-off found one data pin of the second revision's
top over its slew limit (a router detour), which commit `dc0e262` mends in the top's ECO. The clone
was moved to that commit and make redid the changed stages: every layout but the second
revision's top came out byte for byte the same (MD5), and that top was signed off again with
`signoff run --release`, its scripts run again, and `make REVISION=2 handoff` and its read-back
made from it. Release 1.1 supersedes release 1.0 (commit `778be9d`, run release_1_0_final,
[runs/release_1_0_final.rst](runs/release_1_0_final.rst)), whose second revision missed the
boundary skew on 12 of 32 items and the clock-path transition at 150.5 ps; the first revision's
bank is byte for byte that of release 1.0. Commit `f7aa4ff` after it only restructures the bank ECO
script; both banks rebuilt at that commit gave the release's final DEFs (same MD5). Commit
`3f586eb` adds an option, left off, for a bank derived from the first revision's final layout
(run second_revision_derived_netlist); both revisions' banks rebuilt with its scripts again gave
the release's final DEFs, and the tops do not read those scripts. Commits `c271ff9` and `d5eae55`
add the option `BANK_FROM_SECOND` (the first revision's bank made from the second revision's final
layout) and two top steps behind options that follow it, all off by default (run shared_bank);
both revisions' levels rebuilt at commit `d5eae55` from a copy of the release build gave the
release's four final DEFs again (same MD5). Commit `fb5ecfb` makes the flat timing carry the bank's
10% derate on its SRAMs, which the sessions had read from the top's constraints alone, so the tag
macros had 5%. Both revisions rebuilt from an empty build folder at commit `db74e25` gave the
release's four final DEFs again, and on them the flat slack, boundary skew and clock-path
transition are those above, with the worst path from a tag macro 10.9 ps lower and still met
(+59.8 ps and +146.1 ps setup at SS, run flat_derate,
[runs/flat_derate.rst](runs/flat_derate.rst)).

| revision | signed off | open, with its figure |
|---|---|---|
| first | `tcc_bank` and `tcc_top` SIGNOFF PASS at the release bars; every project script passes, flat boundary skew (all 32 items within 30 ps) and clock-path transition (89.6 ps) included | none |
| second | no: at the release bars the bank fails its frozen logic item (open, 7,706 registers differ) and the top its levels item, on the bank's verdict alone; every other check of both levels and every project script passes, flat boundary skew (all 32 items) and clock-path transition (91.3 ps) included | the bank's frozen logic |

Hand-off views, in `build/handoff/` and `build/rev2/handoff/` (`make handoff`, `make REVISION=2 handoff`,
described in [doc/integration.rst](doc/integration.rst)): the abstract LEF of each level, a
Liberty view and a SPEF of sign-off's extraction a corner (SS, TT, FF), the constraints of each
mode and corner with the port budgets made absolute, the final netlist and GDS, and the bank's
pin tables. Read back in a parent that holds only `tcc_top`
(`make handoff-readback`), the first revision's views give every port group within 2.6 ps of
sign-off at SS and FF, and the second revision's within 1.2 ps, with no unconstrained endpoint (run release_1_1, views written in the same clone from
the release layouts).

## Closed and open

Closed: the specification, interface, review and integration documents; the Murphi models
(`make model`, `make model-faults`); the RTL of both levels at full size with 26 macros, frozen
at commit `ca2bebf`; the testbench with both figures, and a checker bound into the
read-modify-write pipeline in every bench run (`make bench-checks`, broken case
`make bench-checks-broken`); mutants and coverage at both levels, and for each surviving mutant a
proof, a bounded proof, a checked precondition or its reason (specification, Cases from the
mutant check); both levels routed to GDS with scan chains, clock trees balanced at both corners,
clock paths held to 100 ps, and a scripted ECO stage; the first revision signed off as a whole
in release 1.1; the project's own sign-off scripts, each seen to fail on a bad input (`make
signoff-scripts-selftest`), the flat timing with every partition derate carried; the hand-off views with their checks and an integrator's read-back;
the second revision's strip, its pins and its top's scan chains in the first revision's order;
the second revision's flat boundary skew (each top leaf brought to its own partners inside the
banks, [runs/boundary_skew.rst](runs/boundary_skew.rst), attempt d) and its clock-path
transition (the bank's split clock copy moved halfway toward its gate,
[runs/clock_transition.rst](runs/clock_transition.rst)).

Open:

- the second revision's bank logic: its scan chains follow its own placement and its repair
  rebuilds other cones than the first revision's, since the first revision's chain order
  overflowed its global routes, keeping the logic left the first revision's bank unroutable, and
  a bank laid out from the first revision's whole final logic passed the item but did not route
  ([runs/first_logic.rst](runs/first_logic.rst)), nor did one whose netlist, clock tree and places
  were all derived from the first revision's final layout (16,308 to 86,819 router markers in
  seven trials of working versions of the option committed, left off, as `3f586eb`,
  [runs/second_revision_derived_netlist.rst](runs/second_revision_derived_netlist.rst)). The other
  way round, the first revision's bank made from the second revision's final layout with the
  strip added (`make BANK_FROM_SECOND=1`), both banks routed clean and the second revision's
  frozen table passed with the netlist, clock tree and placement kept; the first revision's top,
  built again on the new bank views, then met setup and hold in sign-off's slack item (+11.2 ps
  and +0.7 ps) and the flat boundary skew (all 32 items, -29.8 ps worst at FF) with two new top
  steps, but the second revision's top left 1,726 router markers in the south margin under the fourth bank, so the option is off and no new release was
  made ([runs/shared_bank.rst](runs/shared_bank.rst), working builds, the bank on the scripts of commit `c271ff9`, the tops on working versions of the steps that commit `d5eae55` keeps behind options). One set of test patterns
  therefore does not serve both revisions' banks;
- top survivor 18 and bank survivor 94 stand without a killing test (top 18's precondition is
  now checked in every bench run), and bank 5 is proved equal only over a bounded window;
- the first revision's top meets hold at FF by 0.6 ps only, and the second revision's flat setup
  at SS by 1.3 ps (inside the bank, behind the moved clock copy).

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
