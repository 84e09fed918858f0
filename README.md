# Sundsvall-TCC

Sundsvall-TCC is the in-band telemetry flow-context cache of a 2x400G NIC. It keeps one
record for each watched flow, merges one update per cycle into those records, and exports a
record to the host when it is evicted, aged out or flushed, or when a counter reaches half
its range. It is built in ASAP7 for a core clock of 1.06 GHz (943 ps) as a top level,
`tcc_top`, with four copies of one hardened partition, `tcc_bank`, 26 SRAM macros in all.
The design is described in [doc/specification.rst](doc/specification.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

![routed tcc_top, M6 and M7 over the four banks](doc/tcc_top_routed.png)

**Status: not signed off.** Both levels reach a routed GDS with scan, clock trees and a
scripted ECO. The bank's whole sign-off fails one slew pin and the top's whole sign-off
is not clean yet (see Open items). RTL freeze is not declared.

## Targets and results

Figures come from the runs named in the last column, on the layout built from commit
`259ec65` (the layout scripts of that commit rebuild the same databases). Timing is at SS
with 5% OCV unless noted; paths that touch the SRAMs rest on their typical-only views and
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| hot-flow update rate | at least 1,060 M updates/s | 1,060.4 (`FIGURE update_mups`) | bench `test=workload`, signoff_final (both levels) |
| export rate on a flush | at most 2.0 cycles a record | 1.9995 (`FIGURE export_cycles_per_record`) | bench `test=workload`, signoff_final |
| bank setup at SS, 943 ps, OCV 5% | slack at least 0 | +13.6 ps func, +5,572 ps shift | signoff_final, tcc_bank |
| bank hold at FF | slack at least 0 | +6.8 ps | signoff_final, tcc_bank |
| top setup at SS (bank by its Liberty view) | slack at least 0 | -110 ps on one endpoint (`scan_in[32]` to an SI pin), all else met; the top's whole run was cut short before drc ended | signoff_final, tcc_top |
| top hold at FF | slack at least 0 | met (slack check passed every hold item) | signoff_final, tcc_top |
| flat timing, top with four extracted banks | slack at least 0 | setup -85.1 ps func SS (same scan path), hold +3.2 ps FF | signoff_final, own scripts |
| bank registers against the top's, flat | within 30 ps | -38.6 to -48.5 ps SS, -7.6 to -12.2 ps FF | signoff_final, own scripts |
| bank cells after synthesis, `DEPTH` = 10 | about 24,000 | 23,632 | signoff_final, tcc_bank |
| top's own cells after synthesis | about 15,000 | 17,719 | tcc_top synthesis in CI |
| bank utilization (own definition) | 53% at freeze | 52.6% | tcc_bank_signoff |
| bank outline | from measured area | 75.870 x 219.780 um | tcc_bank_signoff |
| top outline, near 2:1 | channels at most 12 um | 428.544 x 240.840 um (1.78:1), channels 10.098 um | tcc_top_routed_bank_views |
| SLVT share | at most 25% | bank 6.7%, top 13.3% | signoff_final, own scripts |
| register clock-pin slew at TT | at most 60 ps | bank 52.4 ps; top passed sign-off's clocks check | signoff_final |
| static IR drop | bank 1.0%, top 2.0%, 3% together | bank 0.26%; top 5.55% VDD, 5.95% VSS | signoff_final |
| mutants | 26 of 30 and 14 of 20 | top 28 and 20, bank 29 and 17 | signoff_final |
| line and branch coverage | 90% | top 99.9% and 99.7%, bank 100% and 100% | signoff_final |
| routing, DRC, LVS | no marker | bank clean; top routing and LVS clean, DRC clean on the previous routed top | signoff_final, tcc_top_signoff |

## Closed and open

Closed: the specification, interface and review documents; the Murphi models
(`make model`, `make model-faults`); the RTL of both levels at full size with 26 macros; the
testbench with both figures; mutants and coverage at both levels; both levels placed with
setup slack at SS of +47.6 ps (bank) and +70.0 ps (top) after placement; `--early` with no
FAIL at both levels; both levels routed to GDS with scan chains, clock trees and a scripted
ECO stage; a whole `signoff run` at both levels; the project's own sign-off scripts.

Open, each in [signoff/pending](signoff/pending) with its figure:

- the bank's one slew pin (0.377 ns against 0.32 ns), so the bank's verdict is SIGNOFF FAIL
  and the top's levels check cannot pass;
- the top's one setup miss on the scan input of chain 32 in the functional mode (-110 ps);
- the top's static IR drop, 5.6% and 6.0% against 2.0%, with no bump array given as
  `power.sources` yet;
- flat timing: the same scan path, and the bank registers 39 to 49 ps early against the
  top's mean at SS;
- RTL freeze is not declared; the bank's layout asks for one write register per way to ease
  the channel mouths, and the outline is frozen only at RTL freeze;
- the top's last whole sign-off run was killed for memory while its drc ran, so it wrote no
  verdict; drc and levels were started again alone and had not finished, so the top's drc is
  judged only on the previous routed top (passed), and the scan flush of the final layouts did not
  complete (its simulator build spawned about 15,000 processes);
- the second revision (north strip removed, pins compared) is not built;
- two mutants survive at the top and one of 30 at the bank, each where no specified output
  changes (a repeated walk operation during a flush, a clear issued ahead of a waiting drain,
  which no input reaches); they are within the bars and listed in runs/signoff_final.rst.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (about 20 minutes): `signoff run --only lock,design,bench,mutants` at both levels, the bank through global placement with its flow checks, the equivalence proof of that netlist, the floorplan check and its broken-input case, and `signoff run --early` at both levels |
| `make bank` | the bank to GDS, with its LEF and one Liberty view per corner |
| `make top-final` | the top to GDS, with the bank's GDS merged |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on the bank and then the top, and the project's own sign-off scripts |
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
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | the tool layer |
| `tests/` | test inputs and the four-state reset bench |
