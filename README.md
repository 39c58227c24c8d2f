# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7, with two hardened fold lanes, sixteen 256x128 slice banks and four
256x64 inverse memories in an L-shaped outline. It comes in two speed
grades with the same ports and outline: the released grade at 680 ps
(1.47 GHz at SS, 0.63 V, 100 C), whose release 1.4 is a tapeout base with
spare cells and drops packets marked by the chip's network, and grade 1600
at 625 ps (1.6 GHz at SS), which keeps release 1.3's function.

![Release 1.4's top as a floorplan: the bank rows in the west leg, both lanes on the south edge with the merge column between them, the inverse memories under the notch, spare cells in green](doc/images/carlow_fri_spares.png)

| target | specification | 680 ps (release 1.4) | 1600 (625 ps) | run |
|---|---|---|---|---|
| fold rate, arity 8 | at most 66 cycles per coset per lane | 64.0 | 64.0 | run 129; run 108 |
| fold rate, arity 4 | at most 33 | 32.0 | 32.0 | run 129; run 108 |
| setup, lane | 0 ps or better, every mode and corner | +6.4 ps (SS) | +17.5 ps (SS) | run 126; run 107 |
| hold, lane | 0 ps or better | +6.3 ps (FF) | +7.2 ps (FF) | run 126; run 107 |
| setup, top | 0 ps or better, every mode and corner | +5.2 ps (SS); tapeout base +5.3 ps | +2.5 ps (SS) | runs 129 and 128; run 108 |
| hold, top | 0 ps or better | +7.7 ps (FF) | +11.0 ps (FF) | run 129; run 108 |
| flat timing | 0 ps or better | setup +4.0 ps (top) and +4.2 ps (in a lane) at SS, hold +7.1 ps at FF (in a lane) | setup +1.4 ps (top) and +12.4 ps (in a lane) at SS, hold +7.0 ps at FF (in a lane) | `make flat-timing-eco3` in the make signoff of runs 123 to 131; `make 1600-signoff`, commit a08b6b2 |
| slew, top | at most 320 ps | 296 ps worst (SS), no pin over | 317 ps worst (SS), no pin over | run 129; run 108 |
| routing | no router markers | 0 at both levels | 0 at both levels | runs 126 and 129; runs 107 and 108 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.30%; top 2.06% VDD, 2.30% VSS | lane 0.41%; top 1.66% VDD, 1.79% VSS | runs 126 and 129; runs 107 and 108 |
| power (workload, TT) | none | lane 11.58 mW; top 60.59 mW with both lanes and the SRAM estimates | lane 13.02 mW; top 64.16 mW | runs 126 and 129; runs 107 and 108 |
| outline | 84,480 to 86,010 um2 (56% start) | 307.638 x 278.64 um, 85,720 um2 | 307.638 x 278.64 um, 85,720 um2 | run 129; run 108 |
| utilization of the L | 0.555 to 0.565 at the floorplan | 0.556 at the floorplan, 0.587 routed | 0.558 at the floorplan, 0.591 routed | `make check-floorplan-eco3 check-usage-eco3` in the make signoff of runs 123 to 131; `make 1600-signoff`, commit a08b6b2 |
| cells synthesized | about 80,000 over both levels (680 ps); at most 40,000 a level (1600) | lane 26,324, top 21,568 | lane 27,148, top 21,701 | runs 126 and 129; runs 107 and 108 |
| spare cells | about 1% of the top's logic cells | 368 spares and 23 tie cells in 23 groups over 13 regions (1.0% of 36,684); 356 left after ECO 3 | none | run 128; ECO 3 note |
| SLVT share of cells | at most 32% per level and overall | lane 12.2%, top 5.7%, overall 9.8% | lane 30.8%, top 7.7%, overall 22.5% | `make check-usage-eco3` in the make signoff of runs 123 to 131; `make 1600-signoff`, commit a08b6b2 |
| scan chains | at most 800 flops a chain | lane 8 of at most 785, top 16 of at most 664; all 32 shift through | the released 32 chains: lane 8 of at most 785, top 16 of at most 664; all 32 shift through | `make scan-shift-eco3` in the make signoff of runs 123 to 131; `make 1600-signoff`, commit a08b6b2 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 28 and 16 on ECO 3's RTL with ECO 4's, lane 29 and 18; the survivors stand on 8 formal properties of the RTL, which pass on ECO 3's | lane 29 of 30 and 18 of 20, top 28 of 30 and 16 of 20 (survivors as in 1.2) with ECO 4's RTL; the 8 formal properties pass on the RTL | runs 126 and 136, `make eco3-proofs`; runs 135 and 137, `make 1600-proofs` |
| sign-off | SIGNOFF PASS at every level | PASS for the tapeout base and ECO 3, and `--release` passes at both before ECO 4; ECO 3 with ECO 4's RTL passes | PASS at both levels with ECO 4's RTL | runs 128, 129, 132, 133 and 136; runs 135 and 137 |

## Releases and sign-off

Release 1.0 is the first release, release 1.1 adds the CLEAR packet
(ECO 1) and release 1.2 recovers cells, area and leakage from the lane
without a change of function, ports or top (ECO 2). Release 1.3 adds speed
grade 1600 at 625 ps. The ECO notes give each ECO's change, goals and
results.

**Version 1.4**: the tapeout base and ECO 3 at 680 ps, signed off, and
speed grade 1600 as released in 1.3. The tapeout base is release 1.2's top
with 368 spare gates and 23 tie cells in its free sites, placed by region
and every released cell and connection kept (`carlow_fri_spares`). On it,
ECO 3 makes a header whose bits 15:7 are not all 0 a dropped packet, from
12 of the spares and metal alone (`carlow_fri_eco3`). This changes the
interface: bits 15:7 must be 0 on every header from release 1.4, and
traffic that was legal in 1.2 with them set is dropped. Speed grade 1600
keeps release 1.3's function and ignores the bits until its own tapeout
base carries the patch. The ECO 3 note gives the plan, the spares, both
stages and their targets, and the integration notes the spares left for
the chip's later fixes.

ECO 4 keeps the RTL's assertions quiet through scan shift: each is off
from the edge at which `scan_en` rises until its own unit has taken the
reset that follows the scan test, so that a chip-level RTL simulation of a
scan test runs on. Its patches apply to release 1.4's sources after ECO
3's and to the grade's after ECO 1's. They change simulation code alone:
the patched sources synthesize to the released netlists byte for byte
(`runs/eco4.rst`), so no layout, netlist or view changes. The bench's new `scan` run shifts
while both slots hold slices and then checks a slice after the minimum
reset; it fails on the sources before the patch. The ECO 4 note gives the
change.

Release 1.4 was signed off by `make signoff` from a clean checkout of
commit 984709b beside the lock folder, with `build/` empty, which ran the
released chain, the grade and the two new stages side by side: SIGNOFF
PASS for all nine configurations (runs 123 to 131), and every own check
passed on that build. A first run from commit 1318ca2 had stopped at the
recovery check, which then ran ahead of the sign-off runs whose reports it
reads. `signoff run --release` passed on both new
configurations (runs 132 and 133). `make handoff`, `check-handoff` and
`compare-models` read release 1.4's views back, and the models agree with
the top's own timing (`runs/handoff_1.4.txt`). Nothing is listed in
`signoff/pending`.

With ECO 4's patches (commit 678adba) the three configurations whose RTL
they change, `carlow_fri_eco3`, `fold_lane_1600` and `carlow_fri_1600`,
were signed off again on a build rebuilt from empty: SIGNOFF PASS (runs
135 to 137), with every figure of runs 129 to 131. Their `--release` runs
were not repeated. `make signoff` from a clean checkout of that commit
built every layout and passed the grade's sign-off, the released lane's,
top's and ECO 1's and the ECO 2 lane's (runs 138 to 143) and every own
check that it reached, ECO 3's equivalence with the patched RTL among
them. It was stopped before the sign-off of the ECO 2 top, the tapeout
base and ECO 3 had finished (`runs/eco4.rst`).

Release 1.3 was signed off in two clean checkouts, `make 1600-signoff` at
commit a08b6b2 (runs 107 to 110) and `make signoff GRADES=` at commit
b79dc98 (runs 111 to 115), release 1.2 by `make signoff` at commit 03613af
(runs 79 to 85), and releases 1.0 and 1.1 as they were (runs 45 to 48 at
commit b9b840d, runs 57 to 61).

The RTL of release 1.0 is frozen at commit 697773e and ECO 1's patch at
commit bc366fc, with the testbench, model and case patches of commit
a51c4e7. ECO 3's patches are in `eco/eco3`, and ECO 4's, which release
1.4 and the grade both take, in `eco/eco4`. ECO 2 changes no RTL. A
further RTL change needs a reason from a report, a review finding or a
failing test, and would be another ECO.

## What is open

- ECO 4's mend is in release 1.4's sources (ECO 3's) and the grade's. The
  tapeout base's configuration is signed off on ECO 1's sources and the
  ECO 2 lane's on the released lane RTL, whose assertions stay as before.
  The `--release` runs of the three configurations that ECO 4 changes were
  not repeated.
- ECO 3 leaves 356 spares, 20 of them beside the parser's decode
  registers; the lanes carry none, so a fix inside a lane cannot be made
  in metal. There are no spare flops.
- ECO 3's setup at SS is +5.2 ps, 0.18 ps under the tapeout base's, from
  its new wires beside the clock nets of the parser's decode gate. A later
  metal fix has about 5 ps at the top's worst path and cannot repair.
- The top of grade 1600 has +2.5 ps of setup at SS at sign-off, under the
  grade's 10 ps aim for a later ECO. Its worst path enters a sequencer
  clock gate that is clocked 194 ps ahead of the launching register
  (specification, Results of the grade). The lane has +17.5 ps. The grade
  has no spares and ignores the marking of header bits 15:7.
- The grade's global route ends 544 tracks over the adjusted capacity,
  mostly at the mouth of the merge column, whose strip the frozen outline
  fixes at 20 um. Detailed routing closes with no marker.
- The grade's lane input budgets follow the top's layout. A later change of
  the top must keep the arrivals that the integration notes give, and
  `make 1600-budgets` checks them.
- Limits of the released grade that sign-off does not cover or that rest
  on estimates are in the integration notes, section Known limits of the
  released grade. The ECO notes hold each ECO's goals and figures.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, the ECO 1, ECO 2, ECO 3 and ECO 4 notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the top and the lane (`rtl/*.f` list the files) |
| `sim/models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench and the formal proofs |
| `tests/cases/` | generated stimulus and expected outputs |
| `eco/` | ECO 1's, ECO 3's and ECO 4's patches of the RTL, testbench, model and cases (ECO 4's also of a proof), and ECO 2's patch of the lane's constraints, each applied to a copy under `build/` |
| `constraints/` | SDC of each level, both modes, released and grade 1600 (`LEVEL_1600.sdc`) |
| `flow/` | layout scripts over OpenROAD commands, the grade's in `flow/LEVEL_1600` (`flow/README.rst`) |
| `tools/` | synthesis script and the make include of the tools (`tools/README.rst`) |
| `signoff/` | sign-off configurations and locked limits of the releases and the grade, and the list of open items |
| `scripts/` | own checks: floorplan and scan, slack and markers, utilization and SLVT, scan shift, flat timing, lane input budgets, hold cells, leakage and recovery figures |
| `runs/` | table of runs and records of the runs that decided something |

## Required tools

The installed `signoff` command is the project's sign-off and a required
tool. `tools/README.rst` lists the other tools, with their versions and the
steps that each runs. Python 3 runs the model and the checks, and the ASAP7
platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

CI runs these side by side:

- grade 1600's two levels through detailed routing, the top through its
  ECO stage, with sign-off's early check, the floorplan and scan check,
  equivalence, the slack and router marker check, sign-off's layout checks
  (constrained, exceptions, macros, grid, routing), scan shift, utilization
  and SLVT, flat timing and the lane input budget check
- sign-off's lock, design, bench, coverage and mutant checks on both grade
  configurations
- sign-off's lock and design checks of the five released configurations,
  with the bench check on the three that have a bench of their own (ECO 2's
  two share the lane's and ECO 1's)
- sign-off's lock, design and bench checks of release 1.4's two
  configurations, the tapeout base and ECO 3, and the patched model's
  checks
- the model's checks and the comparison of the generated cases
- the formal proofs on the released RTL and on the grade's.

The released levels' layouts and ECO stages, and sign-off's layout checks
on them, left CI for `make signoff` alone, and so do the stages of release
1.4, which build on the released top. Their inputs are frozen, so
they no longer change, and with them CI took 37 minutes against the 30
aimed at (commit 1c3df43, runs record, CI runs). Now CI passed in 1,263 s
(21 minutes) at commit 75307b2 on an otherwise idle machine, its longest
part the lane's sign-off layout check (17 minutes). With release 1.4's
checks it passed in 1,957 s at commit 201191a, at low priority beside two
whole sign-off runs, and with ECO 4's in 2,288 s at commit b744c48, beside
a whole `make signoff` at low priority. `.ci/run` calls
`make ci`.
Clock slew is judged by sign-off's clocks check, since the SDC sets no
clock slew limit.

## Other targets

- `make sim` (testbench in Verilator), `make sim-states` (four-state and
  random-start runs), `make model`, `make proofs`, `make help` for the rest.
- `make handoff` (GDS, abstract, SS, TT and FF timing views, netlists, SPEF
  and SDC in `build/handoff`), `make check-handoff` (reads each view back),
  `make compare-models` (the models against the block's own timing). The
  hand-off is release 1.4's, `HANDOFF_FROM=eco2` gives 1.2,
  `HANDOFF_FROM=eco1` 1.1 and `HANDOFF_FROM=release` the 1.0 top.
- `make signoff` rebuilds every released level and ECO, both stages of
  release 1.4 and the 1600 grade from a clean checkout, runs sign-off with
  `--record` on each and the own checks. The released chain, the grade and
  release 1.4 run side by side (`SIGNOFF_JOBS`, 3 recipes at a time, each
  sign-off run on `SIGNOFF_RUN_CORES`, 5); a top's sign-off waits for its
  lane's. From a clean checkout it took 94 minutes at commit 984709b
  (runs 123 to 131); at release 1.3 its released part alone had taken
  176 minutes and the grade 62, one after the other.
- Release 1.4 (`eco3-src` also takes ECO 4's patches): `make spares-layout`, `spares`, `eco3-src`, `eco3-sim`,
  `eco3-sim-states`, `eco3-model`, `eco3-proofs`, `eco3-synth`,
  `eco3-layout`, `eco3`, `eco3-pictures`, and for each stage (`spares`,
  `eco3`) `STAGE-results`, `equiv-STAGE`, `scan-shift-STAGE`,
  `flat-timing-STAGE`, `check-usage-STAGE`, `check-floorplan-STAGE`,
  `budgets-STAGE`, `early-STAGE` and `STAGE-checks`.
- ECO 1: `make eco1-src`, `eco1-sim`, `eco1-sim-states`, `eco1-synth`,
  `eco1-patch`, `eco1-layout`, `eco1`, `eco1-results`, `equiv-eco1`,
  `scan-shift-eco1`, `flat-timing-eco1`, `check-usage-eco1`,
  `check-floorplan-eco1`, `early-eco1`, `eco1-proofs`, `eco1-pictures`.
- ECO 2: `make eco2-src`, `lane-arrivals`, `eco2-layout`, `eco2`,
  `eco2-results`, `check-budgets`, `equiv-eco2`, `scan-shift-eco2`,
  `flat-timing-eco2`, `check-usage-eco2`, `check-floorplan-eco2`,
  `check-eco2-top`, `early-eco2`, `eco2-figures`, `eco2-estimate`,
  `check-recovery`.
- Grade 1600: `make GRADE=1600 TARGET` for any level target in
  `build/1600`, and `make 1600-flow`, `1600-checks`, `1600-ci`,
  `1600-signoff`, `1600-handoff`, `1600-check-handoff`,
  `1600-compare-models`, `1600-budgets`, `1600-arrivals`, `1600-proofs`,
  `1600-sim-states`.
