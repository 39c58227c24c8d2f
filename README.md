# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C), with two hardened fold
lanes, sixteen 256x128 slice banks and four 256x64 inverse memories in an
L-shaped outline.

![Routed top level: the L outline with the notch at the north-east, both bank rows in the west leg, the two lanes along the south edge under the strip, the inverse memories in the east leg](doc/images/carlow_fri.png)

Both levels are routed with no router marker, on the floorplan at 56%
starting utilization (307.638 x 278.64 um). The block is not signed off.
`make signoff` from a clean checkout at commit d135f5d gave the lane SIGNOFF
PASS (`runs/signoff_fold_lane.txt`). The top's run
(`runs/signoff_carlow_fri.txt`) passed every check but one: electrical, where
one buffer input of the `scan_en` tree reads 0.339 ns of slew at SS against
0.32 ns. That pin is listed in `signoff/pending` with its cause, so a run on
this layout ends SIGNOFF OPEN. The grid's V7 enclosure, open before, now
passes drc.

The RTL is frozen at commit 697773e. The outline was fixed again at
307.638 x 278.64 um (commit 41d38f1), because the first frozen outline missed
the 56% target (see the specification, RTL freeze). From then on an RTL
change needs a reason from a report, a review finding or a failing test,
given in its commit message.

## Targets and results

Figures come from runs 35 and 36 (`make signoff` at commit d135f5d) unless
another run is named.

| target | specification | measured | run |
|---|---|---|---|
| fold rate, arity 8 | at most 66 cycles per coset per lane | 64.0 | testbench `+test=workload`, sign-off goals |
| fold rate, arity 4 | at most 33 | 32.0 | same run |
| setup, lane | 0 ps or better, every mode and corner | +6.4 ps (func, SS); TT +72.4, FF +108.8 | `runs/signoff_fold_lane.txt` |
| hold, lane | 0 ps or better | +7.4 ps (FF); SS +20.3, TT +14.2, same in shift | `runs/signoff_fold_lane.txt` |
| setup, top | 0 ps or better, every mode and corner | +10.9 ps (func, SS); TT +141.3, FF +188.6; shift +2,345.9 at SS | `runs/signoff_carlow_fri.txt` |
| hold, top | 0 ps or better | +11.2 ps (FF); SS +30.6, TT +19.9, same in shift | `runs/signoff_carlow_fri.txt` |
| slew, top | at most 320 ps | 339 ps at one `scan_en` buffer at SS (open) | `runs/signoff_carlow_fri.txt` |
| flat timing, both levels | 0 ps or better | setup +3.0 ps (SS, top), +4.0 ps (in a lane); hold +8.0 ps (FF, in a lane) | `make flat-timing`, CI run at commit 0f52a9a |
| routing | no router markers | 0 at both levels | runs 33 to 36 |
| static IR drop | 0.5% lane, 2.5% top | lane 0.30%; top 2.08% VDD, 2.32% VSS | sign-off runs |
| power (workload, TT) | none | lane 11.7 mW; top 60.8 mW with both lanes and the SRAM estimates | sign-off runs |
| outline | 84,480 to 86,010 um2 (56% start) | 307.638 x 278.64 um, 85,720 um2 | sign-off goals |
| utilization of the L | 0.555 to 0.565 at the floorplan | 0.556 at the floorplan, 0.590 routed | `make check-usage`, commit d135f5d |
| cells, both levels | about 80,000 | 74,225 synthesized (lane 26,324 twice, top 21,577) | `runs/first_synthesis.rst` |
| `LANES` | 1 to 4, nearest 80,000 cells | 2 | `runs/first_synthesis.rst` |
| SLVT share of cells | at most 32% per level and overall | lane 17.8%, top 5.7%, overall 13.4% | `make check-usage`, commit d135f5d |
| scan chains | at most 800 flops | lane 8 of at most 785, top 16 of at most 664; all 32 shift through | `make scan-shift-carlow_fri` |
| mutants caught | 85% of 30, 70% of 20 in control logic | top 28 and 16, lane 29 and 18; the 9 survivors stand on 8 formal properties of the RTL | sign-off runs, `make proofs`, `doc/design_review.rst` |
| sign-off | SIGNOFF PASS at every level | lane PASS; top: every check passes but electrical (one slew pin, listed) | sign-off runs |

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
abstract, SS and FF timing views, netlists, SPEF and SDC in
`build/handoff`), `make proofs` (the formal proofs), `make help` for the
rest. `make signoff` rebuilds both levels to GDS, runs the whole sign-off of
each with `--record`, and the project's own checks.

The SDC sets no clock slew limit, so the project has no clock-pin slew check
of its own. The sign-off command's clocks check judges clock slew.
