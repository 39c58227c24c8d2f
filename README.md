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
| fold rate, arity 8 | at most 66 cycles per coset per lane | 64.0 | 64.0 (sign-off's bench, RTL of 1.2) | runs 82 and 83; grade run, see runs/ |
| fold rate, arity 4 | at most 33 | 32.0 | 32.0 (sign-off's bench, RTL of 1.2) | runs 82 and 83; grade run, see runs/ |
| setup, lane | 0 ps or better, every mode and corner | +6.4 ps (SS) | +14.0 ps (SS) | run 82; grade run, see runs/ |
| hold, lane | 0 ps or better | +6.3 ps (FF) | +6.9 ps (FF) | run 82; grade run, see runs/ |
| setup, top | 0 ps or better, every mode and corner | +5.3 ps (SS) | +12.7 ps (SS) | run 83; grade run, see runs/ |
| hold, top | 0 ps or better | +7.7 ps (FF) | +11.1 ps (FF) | run 83; grade run, see runs/ |
| flat timing | 0 ps or better | setup +3.9 ps (top) and +4.2 ps (in a lane) at SS, hold +7.1 ps at FF (in a lane) | setup +6.5 ps (top) and +9.3 ps (in a lane) at SS, hold +7.0 ps at FF (in a lane) | `make flat-timing-eco2`, commit 03613af; grade run, see runs/ |
| slew, top | at most 320 ps | 296 ps worst (SS), no pin over | pending | run 83; grade run, see runs/ |
| routing | no router markers | 0 at both levels | 0 at both levels | runs 82 and 83; grade run, see runs/ |
| static IR drop | 0.5% lane, 2.5% top | lane 0.30%; top 2.06% VDD, 2.30% VSS | lane 0.32%; top pending | runs 82 and 83; grade run, see runs/ |
| power (workload, TT) | none | lane 11.58 mW; top 60.59 mW with both lanes and the SRAM estimates | lane 13.05 mW; top pending | runs 82 and 83; grade run, see runs/ |
| outline | 84,480 to 86,010 um2 (56% start) | 307.638 x 278.64 um, 85,720 um2 | 307.638 x 278.64 um, 85,720 um2 | run 83; grade run, see runs/ |
| utilization of the L | 0.555 to 0.565 at the floorplan | 0.556 at the floorplan; 0.591 routed with the 1.1 lanes | 0.558 at the floorplan, 0.589 routed | `make check-usage` at commit b9b840d, `make check-usage-eco1` at commit 9055298; grade run, see runs/ |
| cells synthesized | about 80,000 over both levels (680 ps); at most 40,000 a level (1600) | lane 26,324, top 21,625 | lane 27,103, top 21,723 | runs 82 and 83; grade run, see runs/ |
| SLVT share of cells | at most 32% per level and overall | lane 12.2%, top 5.8%, overall 9.8% | lane 27.1%, top 9.4%, overall 20.7% | `make check-usage-eco2` at commit 03613af (top as in ECO 1, commit 9055298); grade run, see runs/ |
| scan chains | at most 800 flops a chain | lane 8 of at most 785, top 16 of at most 664; all 32 shift through | the released 32 chains: lane 8 of at most 785, top 16 of at most 664 | `make scan-shift-eco2`, commit 03613af; grade run, see runs/ |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 28 and 16, lane 29 and 18; the 9 survivors stand on 8 formal properties of the RTL | lane 29 of 30 and 18 of 20 (survivors 8, 100 and 106, as before); top pending | runs 45 and 59, passed again in runs 82 and 83, `make proofs`; grade run, see runs/ |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and `--release` passes at both | pending | runs 82 to 85; grade run, see runs/ |

## Releases and sign-off

Release 1.0 is the first release, release 1.1 adds the CLEAR packet
(ECO 1) and release 1.2 recovers cells, area and leakage from the lane
without a change of function, ports or top (ECO 2). The ECO 1 and ECO 2
notes give each ECO's change, goals and results.

Release 1.2 was signed off by `make signoff` from a clean checkout of
commit 03613af with `build/` empty. It gave SIGNOFF PASS for the lane, the
1.0 top and ECO 1 (runs 79 to 81, whose figures equal those of runs 57 to
59) and for the ECO 2 lane and the 1.2 top (runs 82 and 83), and
`signoff run --release` passed on both ECO 2 configurations on the same
build (runs 84 and 85). The project's own checks passed on the same build.
The recovery check, its last step, passed there at commit 913d92d with the
leakage estimates of commit 9afdae2 (ECO 2 note, Results). `make handoff`
made the views of 1.2, and `make check-handoff` and `make compare-models`
read them back (`runs/handoff_1.2.txt`). The 680 ps column comes from this
build unless the table names another commit. Releases 1.0 and 1.1 stay
signed off as they were (runs 45 to 48 at commit b9b840d, runs 57 to 61).
Nothing is listed in `signoff/pending`.

Grade 1600 is not signed off. It is built from synthesis on at 625 ps from
the RTL of release 1.2, with its own constraints, layout folders and
sign-off configurations. Its column holds the figures of the grade's
working runs, which its sign-off will replace.

The RTL of release 1.0 is frozen at commit 697773e and ECO 1's patch at
commit bc366fc, with the testbench, model and case patches of commit
a51c4e7. ECO 2 and grade 1600 change no RTL. A further RTL change needs a
reason from a report, a review finding or a failing test, and would be
another ECO.

## What is open

- Grade 1600: sign-off, and the top's IR drop, power and mutants. The
  grade's plan and figures are in the specification, section Speed grade
  1600, and in `runs/`.
- Limits of the released grade that sign-off does not cover or that rest
  on estimates are in the integration notes, section Known limits of the
  released grade. The ECO 1 and ECO 2 notes hold each ECO's goals and
  figures.
- The time of `make ci` in its present form is not yet recorded (runs
  record, CI runs).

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
aimed at (commit 1c3df43, runs record, CI runs). `.ci/run` calls `make ci`.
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
  the 1600 grade. For release 1.1 it took 73 minutes (runs 57 to 59).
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
