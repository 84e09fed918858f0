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

*The routed top of runs signoff_second and signoff_third (its layout is the same at commits `71934c8` and `07e11e7`), drawn by `make top-routed-picture`.*

**Status: both levels of the first revision are SIGNOFF PASS** (run signoff_third, layouts of
commit `07e11e7`, and again in the release run from a clean checkout of commit `fb5c560`). **The
second revision is SIGNOFF PASS at both levels too** (run second_revision, the bank at commit
`fb5c560` and the top at `f40e9fe`), with every kept pin in place. The design is not yet signed
off as a whole: the project's own flat timing across the hierarchy still misses the 30 ps
boundary-skew target on 14 of 32 items in the first revision and 10 in the second, which stands
in [signoff/pending](signoff/pending), so `make signoff` ends in FAIL on its scripts. The RTL is
frozen.

## Targets and results

Figures come from run signoff_third ([runs/signoff_third.rst](runs/signoff_third.rst)): both
levels built to GDS from commit `07e11e7`, signed off whole, and the project's own scripts run on
the same final netlists and parasitics. Its layouts differ from those of signoff_second (commit
`71934c8`) only in the M4 pads of the bank's supply vias on the SRAM pins, and every figure but
the top's DRC count equals signoff_second's. The release run, `make signoff` in a clean checkout
of commit `fb5c560`, rebuilt the same layouts and gave the same figures, and the mutant figures
below come from it; its check lines stand in
[runs/signoff_third_release.txt](runs/signoff_third_release.txt). Timing is at SS with 5% OCV
unless noted; paths that touch the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hot-flow update rate | at least 1,060 M updates/s | 1,060.4 (`FIGURE update_mups`) | bench `test=workload`, signoff_third (both levels) |
| export rate on a flush | at most 2.0 cycles a record | 1.9995 (`FIGURE export_cycles_per_record`) | bench `test=workload`, signoff_third |
| bank setup at SS, 943 ps | slack at least 0 | +45.3 ps func, +5,545 ps shift | signoff_third, tcc_bank |
| bank hold at FF and SS | slack at least 0 | +4.9 ps FF, +20.0 ps SS | signoff_third, tcc_bank |
| top setup at SS (bank by its Liberty view) | slack at least 0 | +20.8 ps func, +391 ps shift | signoff_third, tcc_top |
| top hold at FF and SS | slack at least 0 | +6.3 ps FF, +34.0 ps SS | signoff_third, tcc_top |
| flat timing, top with four extracted banks | slack at least 0 | setup +18.9 ps func SS; hold +5.0 ps FF | signoff_third, own scripts |
| bank registers against the top's mean, flat | within 30 ps | -7.5 to -0.6 ps SS, +11.1 to +16.4 ps FF | signoff_third, own scripts |
| registers across a bank boundary, flat | within 30 ps | -29.7 to +49.2 ps SS, -35.3 to +33.4 ps FF; 14 of 32 items over | signoff_third, own scripts |
| bank cells after synthesis, `DEPTH` = 10 | about 24,000 | 23,632 | signoff_third, tcc_bank |
| top's own cells after synthesis | about 15,000 | 17,697 (sign-off's count) | signoff_third, tcc_top |
| placed cells, all levels | about 111,000 | 112,180 | signoff_third, tcc_top |
| bank utilization (own definition) | 53% at freeze | 53.0% | signoff_third, own scripts |
| bank outline | from measured area | 75.870 x 219.780 um | signoff_third, tcc_bank goals |
| top outline, near 2:1 | channels at most 12 um | 428.544 x 240.840 um (1.78:1), channels 10.098 um | signoff_third, tcc_top goals and own scripts |
| SLVT share | at most 25% | bank 5.9%, top 15.0% | signoff_third, own scripts |
| register clock-pin slew at TT | at most 60 ps | bank 36.8 ps, top 35.6 ps | signoff_third |
| static IR drop | bank 1.0%, top 2.0%, 3% together | bank 0.32%, top 1.78% VDD and 1.74% VSS, 2.08% together | signoff_third |
| mutants | 26 of 30 and 14 of 20 | bank 29 and 18, top 29 and 20 | signoff_third release |
| line and branch coverage | 90% | bank 100% and 100%, top 99.9% and 99.7% | signoff_third |
| scan | every chain shifts | 8 bank chains and 40 top chains flush | signoff_third, own scripts |
| routing, DRC, LVS | no marker | both levels routed, DRC and LVS clean (the deck on 36 of 176 bank windows and 215 of 1,075 top windows) | signoff_third |

### Second revision

The second revision lays out the same netlists with each bank's north strip of 25 rows removed
(`make REVISION=2`); figures from run second_revision
([runs/second_revision.rst](runs/second_revision.rst)), signed off on the working build (the bank at
commit `fb5c560`, the top at `f40e9fe`), not from a clean checkout.

| target | specification | measured |
|---|---|---|
| outlines | bank and top lower by the strip | bank 75.870 x 213.030 um, top 428.544 x 234.090 um (6.750 um lower) |
| bank utilization (own definition) | 56% | 55.8% |
| kept pins | west, east and south in place, north moved with the edge | 597 bank and 628 top signal pins, all as required (`scripts/compare_pins.py`) |
| setup at SS | slack at least 0 | bank +42.9 ps, top +18.6 ps, flat +11.6 ps |
| hold at FF | slack at least 0 | bank +2.4 ps, top +9.2 ps, flat +2.1 ps |
| static IR drop | bank 1.0%, top 2.0%, 3% together | VDD 0.25% + 1.87%, VSS 0.39% + 1.79% |
| sign-off | SIGNOFF PASS | both levels; DRC and LVS clean |
| registers across a bank boundary, flat | within 30 ps | 10 of 32 items over, -51.3 ps worst (bank outputs into the arbiter) |

## Closed and open

Closed: the specification, interface and review documents; the Murphi models
(`make model`, `make model-faults`); the RTL of both levels at full size with 26 macros, frozen
at commit `ca2bebf` with the outlines above; the testbench with both figures; mutants and
coverage at both levels, coverage in continuous integration, and a killing check or an analysis
for each surviving mutant (specification, Cases from the mutant check); both levels routed to
GDS with scan chains, clock trees and a scripted ECO stage; SIGNOFF PASS at both levels of the
first revision (signoff_third); `make signoff` from a clean checkout; the project's own sign-off
scripts, each seen to fail on a bad input (`make signoff-scripts-selftest`); the second revision
built from the first revision's netlists with every kept pin in place at both levels
(runs/second_revision.rst) and signed off at both levels.

Open (the first stands in [signoff/pending](signoff/pending) with its figures):

- flat boundary skew: 14 of 32 items over 30 ps in the first revision, at SS only bank 2's
  outputs (up to +49.2 ps, into arbiter slots whose clock gates took a delay buffer), at FF six
  items by 0.2 to 5.3 ps. Buffers on the bank clock pins alone reach at best 37.6 ps
  (runs/signoff_third.rst). In the second revision 10 items miss, all on the bank outputs into
  the arbiter's slots (-30.1 to -51.3 ps);
- three surviving mutants of the bank's draws and one of the top's, which no test kills: three
  were shown to change nothing at the ports, and one (the drain gate's enable in the flush
  register's load) moves a flush's records two cycles earlier, which the specification does not
  fix (specification, Cases from the mutant check);
- the second revision's release run from a clean checkout (`make REVISION=2 signoff`) was not
  made; its sign-off runs were made on the working build.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (about 10 minutes on this machine): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank through global placement with its flow checks, the equivalence proof of that netlist, the floorplan check and its broken-input case, and `signoff run --early` at both levels |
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
