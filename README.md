# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7, with two hardened fold lanes, sixteen 256x128 slice banks and four
256x64 inverse memories in an L-shaped outline. It comes in two speed
grades with the same function, ports and outline: the released grade at
680 ps (1.47 GHz at SS, 0.63 V, 100 C) and grade 1600 at 625 ps (1.6 GHz
at SS).

![Routed top of grade 1600: the L with the notch at the north-east, both lanes along the south edge](doc/images/carlow_fri_1600.png)

| target | specification | 680 ps (release 1.2) | 1600 (625 ps) | run |
|---|---|---|---|---|
| fold rate, arity 8 | at most 66 cycles per coset per lane | 64.0 | 64.0 | runs 82 and 83; runs 107 and 108 |
| fold rate, arity 4 | at most 33 | 32.0 | 32.0 | runs 82 and 83; runs 107 and 108 |
| setup, lane | 0 ps or better, every mode and corner | +6.4 ps (SS) | +17.5 ps (SS) | run 82; run 107 |
| hold, lane | 0 ps or better | +6.3 ps (FF) | +7.2 ps (FF) | run 82; run 107 |
| setup, top | 0 ps or better, every mode and corner | +5.3 ps (SS) | +2.5 ps (SS) | run 83; run 108 |
| hold, top | 0 ps or better | +7.7 ps (FF) | +11.0 ps (FF) | run 83; run 108 |
| flat timing | 0 ps or better | setup +3.9 ps (top) and +4.2 ps (in a lane) at SS, hold +7.1 ps at FF (in a lane) | setup +1.4 ps (top) and +12.4 ps (in a lane) at SS, hold +7.0 ps at FF (in a lane) | `make flat-timing-eco2`, commit 03613af; `make 1600-signoff`, commit a08b6b2 |
| slew, top | at most 320 ps | 296 ps worst (SS), no pin over | 317 ps worst (SS), no pin over | run 83; run 108 |
| routing | no router markers | 0 at both levels | 0 at both levels | runs 82 and 83; runs 107 and 108 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.30%; top 2.06% VDD, 2.30% VSS | lane 0.41%; top 1.66% VDD, 1.79% VSS | runs 82 and 83; runs 107 and 108 |
| power (workload, TT) | none | lane 11.58 mW; top 60.59 mW with both lanes and the SRAM estimates | lane 13.02 mW; top 64.16 mW | runs 82 and 83; runs 107 and 108 |
| outline | 84,480 to 86,010 um2 (56% start) | 307.638 x 278.64 um, 85,720 um2 | 307.638 x 278.64 um, 85,720 um2 | run 83; run 108 |
| utilization of the L | 0.555 to 0.565 at the floorplan | 0.556 at the floorplan; 0.591 routed with the 1.1 lanes | 0.558 at the floorplan, 0.591 routed | `make check-usage` at commit b9b840d, `make check-usage-eco1` at commit 9055298; `make 1600-signoff`, commit a08b6b2 |
| cells synthesized | about 80,000 over both levels (680 ps); at most 40,000 a level (1600) | lane 26,324, top 21,625 | lane 27,148, top 21,701 | runs 82 and 83; runs 107 and 108 |
| SLVT share of cells | at most 32% per level and overall | lane 12.2%, top 5.8%, overall 9.8% | lane 30.8%, top 7.7%, overall 22.5% | `make check-usage-eco2` at commit 03613af (top as in ECO 1, commit 9055298); `make 1600-signoff`, commit a08b6b2 |
| scan chains | at most 800 flops a chain | lane 8 of at most 785, top 16 of at most 664; all 32 shift through | the released 32 chains: lane 8 of at most 785, top 16 of at most 664; all 32 shift through | `make scan-shift-eco2`, commit 03613af; `make 1600-signoff`, commit a08b6b2 |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 28 and 16, lane 29 and 18; the 9 survivors stand on 8 formal properties of the RTL | lane 29 of 30 and 18 of 20, top 28 of 30 and 16 of 20 (survivors as in 1.2); the 8 formal properties pass on the RTL | runs 45 and 59, passed again in runs 82 and 83, `make proofs`; runs 107 and 108, `make 1600-proofs` |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and `--release` passes at both | PASS at both levels | runs 82 to 85; runs 107 and 108 |

## Releases and sign-off

Release 1.0 is the first release, release 1.1 adds the CLEAR packet
(ECO 1) and release 1.2 recovers cells, area and leakage from the lane
without a change of function, ports or top (ECO 2). The ECO 1 and ECO 2
notes give each ECO's change, goals and results.

**Version 1.3**: release 1.2 at 680 ps, unchanged, and speed grade 1600
at 625 ps, signed off. The grade is built from synthesis on, from the RTL
of release 1.2, with constraints, layout folders and sign-off
configurations of its own (specification, section Speed grade 1600). Its
lane keeps the released lane's outline and pins, its lane input budgets
come from the grade's own tops, and its grid adds M8 over the lanes.

Release 1.3 was signed off in two clean checkouts beside the lock folder,
each with `build/` empty. `make 1600-signoff` at commit a08b6b2 gave
SIGNOFF PASS for `fold_lane_1600` and `carlow_fri_1600` (runs 107 and
108), and every own check of the grade passed on that build: slack and
router markers, scan shift through all 32 chains, utilization and SLVT,
flat timing, the floorplan and scan check, equivalence of both netlists,
the lane input budgets, the eight formal properties and the four-state and
random-start runs. `signoff run --release` passed on both grade
configurations on that build (runs 109 and 110), and `make 1600-handoff`,
`1600-check-handoff` and `1600-compare-models` read its views back
(`runs/handoff_1600.txt`). `make signoff GRADES=` (the grade left
out) at commit b79dc98, whose released inputs are those of every later
commit, gave SIGNOFF PASS for the five released configurations with the figures of runs 79 to 83 (runs 111
to 115) and passed every own check of the released levels and ECOs.
Nothing is listed in `signoff/pending`.

Release 1.2 was signed off by `make signoff` from a clean checkout of
commit 03613af (runs 79 to 85), and releases 1.0 and 1.1 as they were
(runs 45 to 48 at commit b9b840d, runs 57 to 61). The 680 ps column comes
from release 1.2's build unless the table names another commit.

The RTL of release 1.0 is frozen at commit 697773e and ECO 1's patch at
commit bc366fc, with the testbench, model and case patches of commit
a51c4e7. ECO 2 and grade 1600 change no RTL. A further RTL change needs a
reason from a report, a review finding or a failing test, and would be
another ECO.

## What is open

- The top of grade 1600 has +2.5 ps of setup at SS at sign-off, under the
  grade's 10 ps aim for a later ECO. Its worst path enters a sequencer
  clock gate that is clocked 194 ps ahead of the launching register
  (specification, Results of the grade). The lane has +17.5 ps.
- The grade's global route ends 544 tracks over the adjusted capacity,
  mostly at the mouth of the merge column, whose strip the frozen outline
  fixes at 20 um. Detailed routing closes with no marker.
- The grade's lane input budgets follow the top's layout. A later change of
  the top must keep the arrivals that the integration notes give, and
  `make 1600-budgets` checks them.
- Limits of the released grade that sign-off does not cover or that rest
  on estimates are in the integration notes, section Known limits of the
  released grade. The ECO 1 and ECO 2 notes hold each ECO's goals and
  figures.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, the ECO 1 and ECO 2 notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the top and the lane (`rtl/*.f` list the files) |
| `sim/models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench and the formal proofs |
| `tests/cases/` | generated stimulus and expected outputs |
| `eco/` | ECO 1's patches of the RTL, testbench, model and cases, and ECO 2's patch of the lane's constraints, each applied to a copy under `build/` |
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
- the model's checks and the comparison of the generated cases
- the formal proofs on the released RTL and on the grade's.

The released levels' layouts and ECO stages, and sign-off's layout checks
on them, left CI for `make signoff` alone. Their inputs are frozen, so
they no longer change, and with them CI took 37 minutes against the 30
aimed at (commit 1c3df43, runs record, CI runs). Now CI passed in 1,263 s
(21 minutes) at commit 75307b2 on an otherwise idle machine, its longest
part the lane's sign-off layout check (17 minutes). `.ci/run` calls
`make ci`.
Clock slew is judged by sign-off's clocks check, since the SDC sets no
clock slew limit.

## Other targets

- `make sim` (testbench in Verilator), `make sim-states` (four-state and
  random-start runs), `make model`, `make proofs`, `make help` for the rest.
- `make handoff` (GDS, abstract, SS, TT and FF timing views, netlists, SPEF
  and SDC in `build/handoff`), `make check-handoff` (reads each view back),
  `make compare-models` (the models against the block's own timing). The
  hand-off is release 1.2's, `HANDOFF_FROM=eco1` gives 1.1 and
  `HANDOFF_FROM=release` the 1.0 top.
- `make signoff` rebuilds every released level and ECO from a clean
  checkout, runs sign-off with `--record` on each and the own checks, then
  the 1600 grade. From a clean checkout its released part took 176
  minutes at commit b79dc98 beside other runs (73 minutes alone for release
  1.1, runs 57 to 59), and `make 1600-signoff` 62 minutes at commit
  a08b6b2.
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
