ECO 4 runs
==========

ECO 4 keeps the RTL's assertions off from scan shift until each unit's
reset (ECO 4 note). Its patches are those of commits 83857ea and 678adba.
The bench runs and probes below ran on copies of release 1.4's sources
(ECO 1 and ECO 3 patches) and the grade's (ECO 1 patches), before and
after ECO 4's RTL patch, each with ECO 4's testbench, model and case
patches. Runs 134 to 137 are sign-off on the working build, runs 138 to
146 ``make signoff`` from a clean checkout.

The failure
-----------

On the sources before the RTL patch the ``scan`` run stops on an
assertion during shift, in the RTL simulation of sign-off's bench and in
the four-state simulator:

::

  [1176000] %Error: round_sequencer.sv:325: Assertion failed in
            carlow_fri_tb.dut.u_sequencer.write_order: 'assert' failed.

=====================  ==================  ==================  ================
sources                seeds 1 to 10       delays 100 to 700   four-state,
                       (RTL simulation)    (RTL simulation)    seeds 1 to 3
=====================  ==================  ==================  ================
1.4, before the patch  10 fail             601 of 601 fail     3 fail
1.4, patched           10 pass             601 of 601 pass     3 pass
1600, before           10 fail             not run             3 fail
1600, patched          10 pass             not run             3 pass
=====================  ==================  ==================  ================

The failing seeds stop 17 to 49 edges into the shift, on ``write_order``,
and the four-state simulator's seed 3 first on the lane's canonical-word
check. With slot 0's slice loaded first the RTL before the patch passed:
slot 0 then holds the lanes and slot 1 waits for lane slots. No delay from
100 to 700 fired with slot 0's DATA first, nor did the four-state
simulator's seed 1, nor seeds 1 to 6 with each slot's packets in turn
(CONFIG, INVERSES, challenges, DATA). The run therefore sends slot 1's
DATA first, which fails at every delay. A copy of the case with one expected word changed
fails the run in the post-reset slice (``expect line 100``), so the
slice after the reset is checked.

Each bench took under 8 s for all its runs: 12 runs of release 1.4 in
6.7 s, 11 of the grade in 5.8 s, the ``scan`` run 0.1 to 0.2 s.

The checks come back
--------------------

A probe copy of the patched sources made every assertion state that no
shift has happened yet, under its own enabling condition, so that each
fires at the first edge at which it is on after the shift. In the ``scan``
run (release 1.4, seeds 1 to 3; grade, seeds 1 and 2) no assertion fired
before the reset. With the shift ending at edge 1997 and ``rst_n`` low at
edges 1999 to 2002 (seed 1 of release 1.4, F = 2003):

=================================================  ==========================
assertions                                         first fire
=================================================  ==========================
parser, sequencer, bank rows, inverse array,       edge 2006 (F + 3)
scatter queue, drain engine
lane twiddle issue                                 edge 2007 (F + 4)
lane canonical words and frame boundary            first gather after the
                                                   reset, 3858 ns
=================================================  ==========================

All 12 assertion sites fired in every probe run, at the same offsets from
F.

Synthesis and equivalence
-------------------------

The patched sources synthesize, with the released script and constraints,
to netlists byte-equal to the released ones: the grade's lane and top and
ECO 3's top. make then found every layout stamp unchanged. The
equivalence checks passed on the patched RTL:

=================  ============  ==========  =========================
netlist            points        verdict     time
=================  ============  ==========  =========================
ECO 3 top          5,483         EQUIVALENT  9 s
grade lane         285           EQUIVALENT  17 s
grade top          5,483         EQUIVALENT  9 s
=================  ============  ==========  =========================

The ``position_read`` proof failed on the patched lane until its line
selectors moved with the patch: it picks the lane's frame assertion as its
assumption by source line (``fold_lane.sv:156``), which the patch moves to
line 165, and met the canonical-word assertion that it is meant to leave
out (``Assert failed in fold_lane: fold_lane.sv:130``). With the proofs
patch it passes in 9 s. A selector that matches no line is silent, so the
selectors must follow any later change of ``fold_lane.sv``.

Sign-off on the working build (runs 134 to 137)
-----------------------------------------------

The working build was rebuilt from empty for these runs, with the
patches of commit 678adba: the released chain to ECO 3 and the grade, at
THREADS 6. Run 134 signs off the ECO 2 lane again, unchanged, for the
report that ECO 3's top reads. Each run gave SIGNOFF PASS with the
timing, area and mutant figures of its run in the ``make signoff`` of
commit 984709b (runs 126, 130, 129 and 131):

=================  ========  =======  ========  ========  ==========  ===========
run                setup ps  hold ps  coverage  branches  mutants     control
=================  ========  =======  ========  ========  ==========  ===========
135 1600 lane      +17.5     +7.2     100%      99.3%     29 of 30    18 of 20
136 eco3           +5.2      +7.7     100%      99.7%     28 of 30    16 of 20
137 1600 top       +2.5      +11.0    100%      99.7%     28 of 30    16 of 20
=================  ========  =======  ========  ========  ==========  ===========

The survivors are those of release 1.2 (lane 8, 100 and 106; top 18, 29,
93, 96, 97 and 105), which the formal properties cover. The bench check
ran 12 runs on ECO 3 and 11 on the grade, and each run passed on both
netlists of each top (gatesim, 24 and 22 items), the ``scan`` run among
them.

The excerpts of runs 135 to 137 are ``signoff_eco4_fold_lane_1600.txt``,
``signoff_eco4_carlow_fri_eco3.txt`` and ``signoff_eco4_carlow_fri_1600.txt``.
The ``--release`` runs of the three configurations were started on this
build and stopped unfinished, to leave the cores to ``make signoff``; they
were not repeated.

``make signoff`` from a clean checkout (runs 138 to 143)
---------------------------------------------------------

``make signoff`` ran from a clean checkout of commit 678adba, with
``build/`` empty, beside the lock folder, with ``--record`` on each run.
It was stopped after about three hours, in its last three sign-off runs,
to leave the cores to a CI run and to land within the session:
the released chain, the grade, both stages of release 1.4 and every
layout had been built, and these had passed:

- SIGNOFF PASS for the released lane (run 138), the grade's lane and top
  (runs 139 and 142), the released top (run 140), ECO 1 (run 141) and
  the ECO 2 lane (run 143),
  each with the figures of its run in the ``make signoff`` of commit
  984709b, and ``runs/signoff.csv`` came out unchanged;
- the grade's own checks (results, scan shift 32 of 32, utilization and
  SLVT, flat timing, floorplan and scan, equivalence of both levels,
  budgets 8 of 8), its 8 proofs and its four-state and random-start runs;
- the released chain's own checks, ECO 1's and ECO 2's (equivalence,
  scan shift, flat timing, utilization, floorplan, budgets);
- release 1.4's stage checks for the tapeout base and ECO 3, with the
  equivalence of ECO 3's routed netlist to the RTL with ECO 4's patches
  (5,483 points), ECO 3's 8 proofs with the proofs patch, and the
  four-state and random-start runs of ECO 1's and ECO 3's sources.

Not finished in that build: the sign-off of the ECO 2 top, the tapeout
base and ECO 3, and so the recovery check that reads them. ECO 3's
sign-off with ECO 4's patches is run 136, on the working build.
