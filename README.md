# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C), with two hardened fold
lanes, sixteen 256x128 slice banks and four 256x64 inverse memories in an
L-shaped outline.

![Placed top level: the L outline with the notch at the north-east, slot 0's banks along the north edge, slot 1's along the south edge, the two lanes in the band](doc/images/carlow_fri_placed.png)

The design is not signed off. The lane level is routed and signed off
(SIGNOFF PASS at commit c987745); the top level has its clock tree, and its
detailed routing does not close yet (38 markers, `runs/top_backend.rst`). Every miss stands in `signoff/pending` with
its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| fold rate, arity 8 | at most 66 cycles per coset per lane | 64.0 | testbench `+test=workload`, commit 89fba05 and later |
| fold rate, arity 4 | at most 33 | 32.0 | same run |
| setup at SS, lane | 0 ps or better | +6.4 ps routed, sign-off timing | `runs/signoff_fold_lane.txt` |
| hold, lane | 0 ps or better | +7.4 ps routed, sign-off timing | `runs/signoff_fold_lane.txt` |
| setup at SS, top | within 5% of the period when placed (-34 ps) | +33.6 ps placed, ideal clocks; +19.5 ps after the clock tree | `runs/top_placement.rst`, `runs/top_backend.rst` |
| hold at FF, top | 0 ps or better | +6.6 ps after the clock tree, placement parasitics | `runs/top_backend.rst` |
| routing, top | no router markers | 38 markers (open) | `runs/top_backend.rst` |
| cells, both levels | about 80,000 | 74,225 (lane 26,324 twice, top 21,577) | `runs/first_synthesis.rst`, `runs/top_placement.rst` |
| `LANES` | 1 to 4, nearest 80,000 cells | 2 | `runs/first_synthesis.rst` |
| utilization of the L | 56% | 48.4% (open) | `runs/top_placement.rst` |
| SLVT share | at most 32% per level | lane 17.8% routed, top 3.1% placed | `runs/top_placement.rst` |
| scan chains | at most 800 flops | lane 8 of at most 785, top 16 of at most 664 | floorplan check |
| static IR drop | 0.5% lane, 2.5% top | lane 0.30%; top not run | `runs/signoff_fold_lane.txt` |
| sign-off | SIGNOFF PASS at every level | lane: PASS; top: not run | `runs/signoff_fold_lane.txt` |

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
| `scripts/` | the floorplan and scan check |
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

This runs the model's own checks and regenerates the cases, the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
lane through detailed routing and the top through its clock tree at full size, the
sign-off command's early check on each placed level, and the floorplan and
scan check. `.ci/run` calls it.

Other targets: `make sim` (testbench in Verilator), `make sim-states`
(four-state run and random-start runs), `make model`, `make place-carlow_fri`,
`make route-fold_lane`, `make final-fold_lane`, `make help` for the rest.
`make signoff` rebuilds both levels to GDS and runs the whole sign-off on
each; it stops at the top today, whose routing does not close yet.
