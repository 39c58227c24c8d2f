# Carlow-FRI

Carlow-FRI is the FRI folding engine of a STARK prover accelerator. Each
instance holds one slice of a codeword (up to 2,048 elements of the BabyBear
quartic extension), folds it through up to three rounds of arity 4 or 8, and
returns each round's output on its outbound stream. It is one hardened block
in ASAP7 at 680 ps (1.47 GHz at SS, 0.63 V, 100 C), with two hardened fold
lanes, sixteen 256x128 slice banks and four 256x64 inverse memories in an
L-shaped outline.

![Routed top level after ECO 1: the L outline with the notch at the north-east, both bank rows in the west leg, the two lanes along the south edge under the strip, the inverse memories in the east leg](doc/images/carlow_fri_eco1.png)

**Version 1.2**: release 1.1 with ECO 2, which recovers cells, area and
leakage from the lane without changing its function, its ports or the top.
The released lane's constraints gave every input a minimum delay of 0, so
hold repair had put 2,303 delay cells on its input paths. ECO 2 gives each
input group a minimum delay below the top's real earliest arrival (20 to
85 ps, at least 12 ps under it), as a patch of the lane's constraints in
`eco/eco2`, and a layout stage on the released lane's routed database
removes the 1,922 hold cells that are then needless, routes only the joined
nets with every other net's wires held and new wires kept off the tracks
beside clock and port nets, and gives 2,055 SLVT cells with 25 ps of setup
to spare the LVT cell of their footprint (`make eco2`; the ECO 2 note,
`doc/eco2.rst`). The top of 1.2 is ECO 1's layout with the ECO 2 lane's
views and GDS in both places. The released RTL, constraints and layout
scripts are unchanged, so make still builds releases 1.0 and 1.1, and the
hand-off views of 1.2 come from ECO 1's top and the ECO 2 lane.

Signed off: `make signoff` from a clean checkout of commit 03613af, with
`build/` empty, gave SIGNOFF PASS for the lane, the 1.0 top and ECO 1
(runs 79 to 81, their figures equal to runs 57 to 59) and for the ECO 2
lane and the 1.2 top (runs 82 and 83, `runs/signoff_fold_lane_eco2.txt`,
`runs/signoff_carlow_fri_eco2.txt`), and `signoff run --release` passed on
both ECO 2 configurations on the same build (runs 84 and 85,
`runs/release_fold_lane_eco2.txt`, `runs/release_carlow_fri_eco2.txt`).
The project's own checks on the ECO 2 layouts passed in the same build:
the stage's slack, markers and clock spacing, the budget check of the top's
arrivals at every lane input, scan shift through all 32 chains, flat timing
with both ECO 2 lanes, utilization and SLVT, the floorplan and scan check,
the check that the 1.2 top is ECO 1's, and the equivalence of the lane's
ECO netlist to its RTL. The last step of that `make signoff`, the recovery
check (`make check-recovery`), failed on its first estimates of leakage
without activity; with the estimates of commit 9afdae2, taken from each
cell's own leakage (ECO 2 note, Results), it passed on the same build at
commit 913d92d, as did `make eco2-figures` before it. `make handoff` made the
views of 1.2 and `make check-handoff` and `make compare-models` read them
back (`runs/handoff_1.2.txt`). Nothing is listed in `signoff/pending`.
Releases 1.0 and 1.1 stay signed off as they were (runs 45 to 48, 57 to
61).

ECO 2 against release 1.1 (sign-off runs 81 and 83 for the top, 79 and 82
for the lane; own checks of the same build):

| figure | release 1.1 | release 1.2 |
|---|---|---|
| lane hold cells (inputs, scan, internal) | 3,241 (2,303, 294, 644) | 1,319 (1,156, 148, 15) |
| lane cells added, removed, moved, resized | | 0, 1,922, 0, 2,055 (goals: at most 20; 1,913 to 1,950; 0; at most 5,735) |
| lane nets rerouted | | 3,833, no clock net (goal: at most 4,290) |
| lane standard cells, area | 32,284, 5,188.0 um2 | 30,362, 5,042.2 um2 |
| chip standard cells, area (both lanes) | 101,252, 16,533.2 um2 | 97,408, 16,241.6 um2 |
| SLVT share, lane and overall | 17.8%, 13.5% | 12.2%, 9.8% |
| lane power (workload, TT) | 11.687 mW | 11.581 mW |
| top power (workload, TT, both lanes) | 60.798 mW | 60.587 mW |
| lane leakage (workload, TT) | 81.2 uW | 66.7 uW |
| lane leakage at TT and SS, no activity | 77.6, 593.4 uW | 63.4, 511.8 uW |
| chip leakage at TT and SS, no activity (SRAM models 2,578 uW) | 2,799.2, 4,348.0 uW | 2,771.0, 4,184.6 uW |
| lane setup at SS; hold at FF | +6.4 ps; +7.4 ps | +6.4 ps; +6.3 ps |
| top setup at SS; hold at FF | +5.3 ps; +7.7 ps | +5.3 ps; +7.7 ps |
| flat timing: setup at SS (top, in a lane); hold at FF (in a lane) | +3.9, +4.0 ps; +8.0 ps | +3.9, +4.2 ps; +7.1 ps |
| top static IR drop, VDD and VSS | 2.08%, 2.32% | 2.06%, 2.30% |
| lane static IR drop | 0.30% | 0.30% |
| router markers | 0 | 0 |
| earliest arrival over budget at the lane inputs (FF) | | 12.8 ps or more (`make check-budgets`) |

Most of the recovery is cells and area: 3,844 cells and 292 um2 over both
lanes. Power falls by 0.2 mW of 60.8, since the removed cells switched
only when the gather bus changed, and leakage by 28 uW at TT and 163 uW at
SS, 1% and 4% of the chip's, of which the SRAM models take 2.6 mW at every
corner.

![The ECO 2 lane, routed: gather inputs on the west edge, results on the east](doc/images/fold_lane_eco2.png)

The RTL of release 1.0 is frozen at commit 697773e and ECO 1's at the
patch of commit bc366fc (with the testbench, model and case patches of
commit a51c4e7); ECO 2 changes no RTL. A further RTL change needs a reason
from a report, a review finding or a failing test, and would be another
ECO.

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
- From 1.2 the lanes count on the top's arrivals at their inputs (20 to
  85 ps after the mean clock arrival at the lane's registers, integration
  notes). A later change of the top must keep them; `make check-budgets`
  checks them at FF only, on the flow's extraction, and sign-off's own
  extraction reads the group minima up to 4.4 ps earlier (design review,
  E2-7), inside the 12 ps margin.
- The 1.2 top has no [frozen] table: sign-off refuses one whose start is
  the final layout itself. `make check-eco2-top` holds the top's DEF,
  netlist and SPEF to ECO 1's and the lane's abstract to the released one.
- ECO 2's stage keeps new wires off the track beside clock and port net
  wires on M2 to M6, but not within 0.2 um of a pin that it routes, and
  neighbours freed near those pins may be routed again: 654 clock wire
  sides have a new wire on the next track (1,192 without the bands). Lane
  hold at FF fell from +7.4 to +6.3 ps at sign-off, over the stage's 6 ps
  target in the flow.
- A hold cell's removal gain is not a strict bound: neighbouring delays
  and hold times move too (design review, E2-3). The stage times again
  after each round and repairs what misses; it needed no repair cell.
- ECO 1's layout stage holds every net's wires but those it routes and
  those near the pins it routes; 51 nets with unchanged pins still have new
  wires (run 55). ECO 1's new wires beside one capture branch lowered the
  top's hold at FF from +11.2 to +7.7 ps (runs 58 and 59), which 1.2 keeps.
- `make ci` builds and checks ECO 1 and ECO 2 beside both levels: it
  passed in 2,205 s at commit 1c3df43 on an otherwise idle machine, over
  the 30 minutes aimed at (runs record, CI runs).

## Targets and results

Figures of release 1.0 come from runs 45 and 46 (`make signoff` at commit
b9b840d) unless another run is named; runs 57 and 58 repeat them. The rows
marked ECO 1 come from run 59 and the own checks of the same `make signoff`
at commit 9055298, and those marked ECO 2 from runs 82 to 85 and the own
checks of `make signoff` at commit 03613af.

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
| ECO 2: setup, lane and top | no lower than 1.1 (+6.4 and +5.3 ps at SS) | +6.4 ps (lane), +5.3 ps (top) | runs 82 and 83 |
| ECO 2: hold, lane and top | 0 ps or better | +6.3 ps (lane, FF), +7.7 ps (top, FF) | runs 82 and 83 |
| ECO 2: flat timing | no lower than 1.1 (+3.9 top, +4.0 lane); hold 0 or better | setup +3.9 ps (top), +4.2 ps (in a lane); hold +7.1 ps (FF, in a lane) | `make flat-timing-eco2` |
| ECO 2: budgets | every lane input arrives no earlier than its group's budget | 12.8 ps or more over it, both lanes, both modes, FF | `make check-budgets` |
| ECO 2: fold rate | 1.1's runs unchanged | 64.0 and 32.0; the locked bench passes on both ECO 2 netlists | runs 82 and 83 |
| ECO 2: recovery | each figure falls by its estimate less the tolerance | cells, area, power, leakage at TT and SS all do; SLVT in the lane 12.2% | `make check-recovery`, `doc/eco2.rst` |
| ECO 2: equivalence | lane netlist equal to its RTL | EQUIVALENT, 285 compare points | `make equiv-eco2` |
| ECO 2: sign-off | SIGNOFF PASS | PASS at both, and `--release` passes at both | runs 82 to 85 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, the ECO 1 and ECO 2 notes |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `rtl/` | SystemVerilog of the top and the lane (`rtl/*.f` list the files) |
| `sim/models/` | simulation models of the SRAM macros and the clock gate cell |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | generated stimulus and expected outputs |
| `eco/` | ECO 1's patches of the RTL, testbench, model and cases, applied to a copy under `build/eco1/src`; ECO 2's patch of the lane's constraints, applied to a copy under `build/eco2/src` |
| `constraints/` | SDC of each level, both modes |
| `flow/` | layout scripts over OpenROAD commands (`flow/README.rst`) |
| `tools/` | synthesis script and the make include of the tools (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `scripts/` | own checks: floorplan and scan, slack and markers, utilization and SLVT, scan shift, flat timing, the lane input budgets, hold cells, leakage and recovery figures |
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
checks, with frozen on ECO 1. ECO 2's stage runs on the lane's routed
database beside them, with its slack, marker and clock spacing check, the
equivalence of its netlist to the lane's RTL, the budget check of the top's
arrivals, the early checks and the floorplan check, the check that the 1.2
top is ECO 1's, and the sign-off command's lock and design checks and its
layout checks (frozen on the lane). `.ci/run` calls it.

Other targets: `make sim` (testbench in Verilator), `make sim-states`
(four-state run and random-start runs), `make model`, `make handoff` (GDS,
abstract, SS, TT and FF timing views, netlists, SPEF and SDC in
`build/handoff`), `make check-handoff` (reads each view back),
`make compare-models` (the models against the block's own timing),
`make proofs` (the formal proofs), `make help` for the rest. `make signoff`
rebuilds both levels to GDS, runs the whole sign-off of each with
`--record`, and the project's own checks, then ECO 1's layout, its whole
sign-off with `--record` and the own checks on it, then ECO 2's lane
stage, both ECO 2 sign-offs with `--record` and the own checks on them;
from a clean checkout it took 73 minutes for release 1.1 (runs 57 to 59).

ECO 1's targets: `make eco1-src` (the patched copy of RTL, testbench, model
and cases in `build/eco1/src`), `make eco1-sim` and `make eco1-sim-states`
(the ten runs of the patched bench), `make eco1-synth`, `make eco1-patch`
(the changed registers and the patch of their cones), `make eco1-layout`,
`make eco1` (GDS and picture), `make equiv-eco1`, `make eco1-results`,
`make scan-shift-eco1`, `make flat-timing-eco1`, `make check-usage-eco1`,
`make check-floorplan-eco1`, `make early-eco1`, `make eco1-proofs` and
`make eco1-pictures` (the ECO's cells on the die and round the parser).
ECO 2's targets: `make eco2-src` (the patched copy of the constraints),
`make lane-arrivals` (the top's arrivals at the lane inputs that the
budgets come from), `make eco2-layout`, `make eco2` (views, both GDS and
the picture), `make eco2-results`, `make check-budgets`, `make equiv-eco2`,
`make scan-shift-eco2`, `make flat-timing-eco2`, `make check-usage-eco2`,
`make check-floorplan-eco2`, `make check-eco2-top`, `make early-eco2`,
`make eco2-figures` (hold cells by path, leakage and cell figures of 1.1
and 1.2), `make eco2-estimate` and `make check-recovery`.
`make handoff` takes the 1.2 top and lanes; `HANDOFF_FROM=eco1` gives 1.1
and `HANDOFF_FROM=release` the 1.0 top.

The SDC sets no clock slew limit, so the project has no clock-pin slew check
of its own. The sign-off command's clocks check judges clock slew.
