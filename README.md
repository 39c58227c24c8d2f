# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C), with two hardened fold
lanes, sixteen 256x128 slice banks and four 256x64 inverse memories in an
L-shaped outline.

![Routed top level: the L outline with the notch at the north-east, both bank rows in the west leg, the two lanes along the south edge under the strip, the inverse memories in the east leg](doc/images/carlow_fri.png)

**Version 1.0**, released from commit b9b840d. Later commits change only
documents and run records.

Both levels are signed off: `make signoff` from a clean checkout of commit
b9b840d, with `build/` empty, gave SIGNOFF PASS for the lane (run 45,
`runs/signoff_fold_lane.txt`) and for the top (run 46,
`runs/signoff_carlow_fri.txt`), and `signoff run --release` passed at both
levels on the same build (runs 47 and 48, `runs/release_fold_lane.txt` and
`runs/release_carlow_fri.txt`). Nothing is listed in `signoff/pending`. Both
levels are routed with no router marker, on the floorplan at 56% starting
utilization (307.638 x 278.64 um). The project's own checks in
`make signoff` (scan shift through all 32 chains, utilization and SLVT, flat
timing) passed, and so did `make sim-states` (four-state and random-start
runs), the floorplan and scan checks of both levels, and `make handoff` with
`make check-handoff` and `make compare-models` on the same build
(`runs/handoff_1.0.txt`).

The RTL is frozen at commit 697773e. The outline was fixed again at
307.638 x 278.64 um (commit 41d38f1), because the first frozen outline missed
the 56% target (see the specification, RTL freeze). From then on an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit message.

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

## Targets and results

Figures come from runs 45 and 46 (`make signoff` at commit b9b840d) unless
another run is named.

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

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the top and the lane (`rtl/*.f` list the files) |
| `sim/models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected outputs |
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
at both levels, the formal proofs behind the surviving mutants, and both
levels at full size: the lane through detailed routing, the top through
detailed routing and its ECO stage. On the layouts it then runs the sign-off
command's early check on each placed level, the floorplan and scan check, the
equivalence check of each level's last netlist, the check of each level's
slack and router markers against `signoff/pending`, the scan shift through
every chain, the utilization and SLVT count, the flat timing of both levels,
and the sign-off command's constrained, exceptions, macros, grid and routing
checks. `.ci/run` calls it.

Other targets: `make sim` (testbench in Verilator), `make sim-states`
(four-state run and random-start runs), `make model`, `make handoff` (GDS,
abstract, SS, TT and FF timing views, netlists, SPEF and SDC in
`build/handoff`), `make check-handoff` (reads each view back),
`make compare-models` (the models against the block's own timing),
`make proofs` (the formal proofs), `make help` for the rest. `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each with
`--record`, and the project's own checks; from a clean checkout it took
85 minutes for release 1.0.

The SDC sets no clock slew limit, so the project has no clock-pin slew check
of its own. The sign-off command's clocks check judges clock slew.
