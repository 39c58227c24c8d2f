# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C), with two hardened fold
lanes, sixteen 256x128 slice banks and four 256x64 inverse memories in an
L-shaped outline.

![Routed top level after ECO 1: the L outline with the notch at the north-east, both bank rows in the west leg, the two lanes along the south edge under the strip, the inverse memories in the east leg](doc/images/carlow_fri_eco1.png)

**Version 1.1**, from commit 9055298: release 1.0 (commit b9b840d) with
ECO 1. ECO 1 adds packet type 6, CLEAR, a lone header beat that lowers
`status_error` without a reset and changes nothing else (interface, CLEAR
section; specification, ECO 1). It is a functional ECO on the released
top's routed database: the released RTL, testbench, cases, constraints and
layout scripts are unchanged, so make still builds release 1.0 as it was,
and ECO 1 is a set of patches in `eco/eco1` and a layout stage of its own
(`make eco1`; the ECO 1 note, `doc/eco1.rst`). The hand-off views of 1.1
come from ECO 1's layout.

Signed off: `make signoff` from a clean checkout of commit 9055298, with
`build/` empty, gave SIGNOFF PASS for the lane (run 57), the 1.0 top
(run 58) and ECO 1 (run 59, `runs/signoff_carlow_fri_eco1.txt`), and
`signoff run --release` passed on ECO 1 on the same build (run 61,
`runs/release_carlow_fri_eco1.txt`). Later commits change documents and run
records, add the proofs on the patched RTL to CI and `make signoff`
(`make eco1-proofs`, which passed on the same build) and add
`make eco1-pictures`. Nothing is listed in `signoff/pending`. The project's
own checks in `make signoff` passed on both the 1.0 layout and ECO 1's:
scan shift through all 32 chains, utilization and SLVT, flat timing with
both lanes, and on ECO 1 also the floorplan and scan check and the
equivalence of its netlist to the patched RTL. `make handoff` made the views from ECO 1's database,
and `make check-handoff` and `make compare-models` read them back on the
same build (`runs/handoff_1.1.txt`). Release 1.0 stays signed off as it
was (runs 45 to 48), and run 58 repeats its figures.

ECO 1 in figures (runs 55 and 59; the ECO 1 runs record,
`runs/eco1.rst`):

| figure | release 1.0 | ECO 1 |
|---|---|---|
| cells added, removed, moved, resized | | 124, 37, 0, 4 (goals: at most 125, 37, 0, 65) |
| nets rerouted | | 341, no clock net (goal: at most 363) |
| setup at SS, func | +12.9 ps | +5.3 ps |
| hold at FF | +11.2 ps | +7.7 ps, a scan path in the inverse memories' registers whose capture clock comes later |
| worst slew at SS | 295 ps | 296 ps, the same scan flop's `SE` pin |
| static IR drop, VDD and VSS | 2.08%, 2.32% | 2.08%, 2.32% |
| power (workload, TT) | 60.8 mW | 60.8 mW |
| router markers | 0 | 0 |
| standard-cell area (sign-off, without fill, decap and taps) | 6,147.9 um2 | 6,157.2 um2 |

![ECO 1's new cells (green) round the parser at the west edge, and the six registers that it changes (yellow), among them status_error at the south edge](doc/images/carlow_fri_eco1_cells.png)

The RTL of release 1.0 is frozen at commit 697773e and ECO 1's at the
patch of commit bc366fc (with the testbench, model and case patches of
commit a51c4e7); a further RTL change needs a reason from a report, a
review finding or a failing test, and would be another ECO.

What is not covered by the sign-off, or rests on estimates:

- The SRAMs have a typical-only timing view, derated 10% each way at every
  corner, and their power is the specification's estimate per macro.
- The timing models of the hand-off are mission mode only: they have no
  setup arc at `scan_in`, and shift-mode scan timing is in no view.
- The models' clock to output arcs leave out the constraints' 5% on-chip
  variation (up to 35.1 ps at SS on the stream outputs): the chip's
  constraints must apply that derate to the block (integration notes, Views
  of the hard macro).
- The IR figures assume the chip's bumps on the lattice given in the
  integration notes.
- The router detours nets that are routed again at the mouth of the merge
  column, up to twelve times their length (runs 39 to 43). A later ECO there
  must be judged by sign-off's electrical check, as the released one was.
- ECO 1's layout stage holds every net's wires but those it routes and
  those near the pins it routes; 51 nets with unchanged pins still have new
  wires (run 55). The goal on `cells_added` was raised from 119 to 125 after
  run 55, because held wires lengthen the patch's long nets before repair
  (ECO 1 note, Sign-off). The stage's widening of the pin margin when a pin
  has no way in has never run: every pin was reached at 0.4 um, and at
  0.05 um in run 62.
- ECO 1 keeps every clock net's wires, but new signal wires run beside
  them: the capture branch of the worst hold path at FF carries up to
  4.6 fF more, so its clock comes 6.9 ps later and hold falls from +11.2 to
  +7.7 ps (runs 58 and 59, `runs/eco1.rst`). The stage does not keep new
  wires off clock nets; a later ECO should.
- `make ci` now builds and checks ECO 1 beside both levels: it passed in
  932 s at commit c342ab1 on an otherwise idle machine (runs record, CI
  runs).

## Targets and results

Figures of release 1.0 come from runs 45 and 46 (`make signoff` at commit
b9b840d) unless another run is named; runs 57 and 58 repeat them. The rows
marked ECO 1 come from run 59 and the own checks of the same `make signoff`
at commit 9055298.

| target | specification | measured | run |
|---|---|---|---|
| fold rate, arity 8 | at most 66 cycles per coset per lane | 64.0 | testbench `+test=workload`, sign-off goals |
| fold rate, arity 4 | at most 33 | 32.0 | same run |
| setup, lane | 0 ps or better, every mode and corner | +6.4 ps (func, SS); TT +72.4, FF +108.8 | `runs/signoff_fold_lane.txt` |
| hold, lane | 0 ps or better | +7.4 ps (FF); SS +20.3, TT +14.2, same in shift | `runs/signoff_fold_lane.txt` |
| setup, top | 0 ps or better, every mode and corner | +12.9 ps (func, SS); TT +139.6, FF +188.3; shift +2,349.3 at SS | `runs/signoff_carlow_fri.txt` |
| hold, top | 0 ps or better | +11.2 ps (FF); SS +30.5, TT +19.8, same in shift | `runs/signoff_carlow_fri.txt` |
| slew, top | at most 320 ps | 295 ps worst (a scan flop's `SE` pin at SS), no pin over | `runs/signoff_carlow_fri.txt` |
| flat timing, both levels | 0 ps or better | setup +3.1 ps (SS, top), +4.0 ps (in a lane); hold +8.0 ps (FF, in a lane) | `make flat-timing` in `make signoff`, commit b9b840d |
| routing | no router markers | 0 at both levels | runs 45 and 46 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.30%; top 2.08% VDD, 2.32% VSS | sign-off runs |
| power (workload, TT) | none | lane 11.7 mW; top 60.8 mW with both lanes and the SRAM estimates | sign-off runs |
| outline | 84,480 to 86,010 um2 (56% start) | 307.638 x 278.64 um, 85,720 um2 | sign-off goals |
| utilization of the L | 0.555 to 0.565 at the floorplan | 0.556 at the floorplan, 0.590 routed | `make check-usage`, commit b9b840d |
| cells, both levels | about 80,000 | 74,225 synthesized (lane 26,324 twice, top 21,577) | `runs/first_synthesis.rst` |
| `LANES` | 1 to 4, nearest 80,000 cells | 2 | `runs/first_synthesis.rst` |
| SLVT share of cells | at most 32% per level and overall | lane 17.8%, top 5.7%, overall 13.4% | `make check-usage`, commit b9b840d |
| scan chains | at most 800 flops | lane 8 of at most 785, top 16 of at most 664; all 32 shift through | `make scan-shift-carlow_fri`, commit b9b840d |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 28 and 16, lane 29 and 18; the 9 survivors stand on 8 formal properties of the RTL | sign-off runs, `make proofs`, `doc/design_review.rst` |
| sign-off | SIGNOFF PASS at every level | PASS at both levels, and `--release` passes at both | runs 45 to 48 |
| ECO 1: setup, top | 0 ps or better, every mode and corner | +5.3 ps (func, SS); TT +139.9, FF +184.9; shift +2,568 at SS | `runs/signoff_carlow_fri_eco1.txt` |
| ECO 1: hold, top | 0 ps or better | +7.7 ps (FF); SS +30.5, TT +19.7, same in shift | `runs/signoff_carlow_fri_eco1.txt` |
| ECO 1: flat timing | 0 ps or better | setup +3.9 ps (SS, top), +4.0 ps (in a lane); hold +8.0 ps (FF, in a lane) | `make flat-timing-eco1` |
| ECO 1: fold rate | 1.0's runs unchanged | 64.0 and 32.0; all ten bench runs pass, the eight of 1.0 among them | run 59 |
| ECO 1: mutants caught | 85% of 30, 70% of 20 | 28 and 16; survivors 18, 29, 93, 96, 97 and 105, as in 1.0, none in the patched modules; the proofs pass on the patched RTL | run 59, `make eco1-proofs` |
| ECO 1: coverage | 90% lines and branches | lines 100%, branches 99.7% | run 59 |
| ECO 1: utilization and SLVT | as above | L 0.591 routed; SLVT top 5.8%, overall 13.5% | `make check-usage-eco1` |
| ECO 1: scan chains | as above | the same 32 chains, all shift through | `make scan-shift-eco1` |
| ECO 1: equivalence | netlist equal to the patched RTL | EQUIVALENT, 5,483 compare points | `make equiv-eco1` |
| ECO 1: sign-off | SIGNOFF PASS | PASS, and `--release` passes | runs 59 and 61 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, the ECO 1 note |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the top and the lane (`rtl/*.f` list the files) |
| `sim/models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected outputs |
| `eco/` | ECO 1's patches of the RTL, testbench, model and cases, applied to a copy under `build/eco1/src` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts over OpenROAD commands (`flow/README.rst`) |
| `tools/` | synthesis script and the make include of the tools (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | own checks: floorplan and scan, slack and markers, utilization and SLVT, scan shift, flat timing |
| `runs/` | table of runs and records of the runs that decided something |

## Required tools

The installed `signoff` command is the project's sign-off. Synthesis, layout,
simulation and equivalence run on the tools that `tools/README.rst` lists with
their versions. Verilator runs the testbench, OpenROAD draws the pictures and
runs the floorplan check, KLayout merges the GDS, and Python 3 runs the model.
The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Test command

```
make ci
```

This runs, side by side, the model's own checks and the generation of the
cases, the sign-off command's lock, design, bench, coverage and mutant checks
at both levels and on ECO 1, the formal proofs behind the surviving mutants
on the released and on the patched RTL, both levels at full size (the lane
through detailed routing, the top through detailed routing and its ECO
stage) and ECO 1's layout stage on the top's last database. On the layouts
it then runs the sign-off command's early check on each placed level and on
ECO 1's DEF, the floorplan and scan check, the equivalence check of each
level's last netlist and of ECO 1's netlist to the patched RTL, the check of
slack and router markers against `signoff/pending`, the scan shift through
every chain, the utilization and SLVT count, the flat timing of both levels,
and the sign-off command's constrained, exceptions, macros, grid and routing
checks, with frozen on ECO 1. `.ci/run` calls it.

Other targets: `make sim` (testbench in Verilator), `make sim-states`
(four-state run and random-start runs), `make model`, `make handoff` (GDS,
abstract, SS, TT and FF timing views, netlists, SPEF and SDC in
`build/handoff`), `make check-handoff` (reads each view back),
`make compare-models` (the models against the block's own timing),
`make proofs` (the formal proofs), `make help` for the rest. `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each with
`--record`, and the project's own checks, then ECO 1's layout, its whole
sign-off with `--record` and the own checks on it; from a clean checkout it
took 73 minutes for release 1.1 (runs 57 to 59).

ECO 1's targets: `make eco1-src` (the patched copy of RTL, testbench, model
and cases in `build/eco1/src`), `make eco1-sim` and `make eco1-sim-states`
(the ten runs of the patched bench), `make eco1-synth`, `make eco1-patch`
(the changed registers and the patch of their cones), `make eco1-layout`,
`make eco1` (GDS and picture), `make equiv-eco1`, `make eco1-results`,
`make scan-shift-eco1`, `make flat-timing-eco1`, `make check-usage-eco1`,
`make check-floorplan-eco1`, `make early-eco1`, `make eco1-proofs` and
`make eco1-pictures` (the ECO's cells on the die and round the parser).
`make handoff` takes the top from ECO 1; `make handoff HANDOFF_FROM=release`
takes the 1.0 top.

The SDC sets no clock slew limit, so the project has no clock-pin slew check
of its own. The sign-off command's clocks check judges clock slew.
