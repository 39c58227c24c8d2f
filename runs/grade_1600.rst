Speed grade 1600
================

The grade takes the RTL of release 1.2 through synthesis, layout and
sign-off at 625 ps. These are its runs up to the layout that was signed
off. Runs 86 to 97 were made in the working build; the commit named is the
one whose scripts they ran, or the last one before them where the scripts
were not yet committed.

First run
---------

Synthesis at 625 ps gave 27,103 cells in the lane and 21,723 at the top
(26,324 and 21,577 at 680 ps). The released scripts sized the lane's core
at 62% of its cell area, which made the lane 89.208 by 89.64 um (run 86),
and the top's floorplan then stopped, because the frozen outline stacks a
lane, the strip and both bank rows in its height::

    floorplan: the netlist needs 307.638 x 279.720 um, beyond the frozen outline 307.638 x 278.640 um

The grade's lane keeps the released 86.4 um core instead, at 63% (run 87).
Both levels then closed in the flow with the released scripts (run 88),
and sign-off's timing checks on them read more slack than the flow did:

=========================  ==========  ==========  ==========  ==========
figure                     run 87      run 89      run 88      run 90
                           lane, flow  lane,       top, flow   top,
                                       sign-off                sign-off
=========================  ==========  ==========  ==========  ==========
setup at SS                +9.3 ps     +14.0 ps    +6.5 ps     +12.7 ps
hold at FF                 +7.0 ps     +6.9 ps     +12.1 ps    +11.1 ps
router markers             0           0           0
global route overflow                              802
=========================  ==========  ==========  ==========  ==========

Run 89 passed every check of the lane but ``record``, which needs a run
with ``--record``: IR drop 0.32%, power 13.05 mW at TT on the workload.
Run 90 (slack, electrical, clocks and sdc) failed sdc on 16 scan ports,
whose budget in the configuration was still 40% of 680 ps::

    fail input_delay/func: scan_in[16], scan_in[17], scan_in[18] and 13 more: [0, 0.25] ns against the mean clock arrival at SS (min at most 0, max at least 0.272)

The configuration now asks for 0.250 ns (design review, G8). Run 91 added
the M8 straps over the lanes (G6) and left every timing figure of run 88
as it was.

Lane budgets
------------

The first run's lane had release 1.1's minimum input delays and 60% of the
period as every maximum. The budget check, extended to the latest
arrivals, measured the first run's top (``make 1600-arrivals``): its
earliest ``rst_n`` arrived 0.2 ps under the copied 85 ps, and every latest
arrival lay at least 108 ps under its maximum. Budgets from that top
(run 92) moved the lane's hold repair and its synthesis, and with them the
order in which the lane's own pin placement put the gather pins along its
edge. The top built on that lane (run 93) ended global routing 2,660 tracks
over at the mouth of the merge column, and detailed routing left 36
markers there after both of its calls (791 s and 370 s), so extraction
refused the layout::

    [ERROR RCX-0577] 36 faults of the layout; no parasitics are kept.

Every marker lay between x 110 and 120 um and y 80 and 100 um, where lane
1's north-east corner meets the column and the strip.

Mouth of the merge column
-------------------------

Three trials, stopped after global routing where noted:

=====  ======================================================  ==========  ==========================
run    change                                                  overflow    outcome
=====  ======================================================  ==========  ==========================
95     none (run 93's lane), global routing only               2,660       global-route setup -129.8 ps
94     soft 50% placement blockage over x 95 to 135 um,        554         global-route setup -186.0 ps
       y 85 to 112 um, global routing only
96     lane pins at the released lane's places                 784         193 markers, not closed
97     as 96, with odd pin sides grown inward                  401         0 markers, +17.8 ps setup
=====  ======================================================  ==========  ==========================

The blockage cleared most of the overflow, but setup on the global routes
fell from -129.8 to -186.0 ps (from the drain's slot register to a
sequencer clock gate, launched 617 ps after the clock edge), and it was
not carried further. The released lane's pins, around which
the top's merge column was drawn, brought the overflow under release 1.0's
612. Run 96 failed on its own pin file: an M6 pin 69 nm wide has its centre
half a grid unit off the grid, so the pin and the abstract's obstruction
reached 1 nm past the die, and the top's wires to the lanes' outer pins
shorted to that sliver (168 of the 193 markers, all on M4 at the lanes'
outer edges). With odd sides grown by one unit inward, the top routed
clean in 97 s of detailed routing.

The lane's budgets were then measured again on that top. Its arrivals
moved by up to 40 ps against the first top's (``gather_inverse`` 177.9 to
217.8 ps at SS), and four groups broke budgets taken from the first top
alone::

    FAIL  budget gather_valid: E -2.9 ps at g_lane[1].u_lane/gather_valid (FF func), 2 of 4 arrivals below the budget
    FAIL  maximum delay gather_beta: L +285.3 ps against 275 at g_lane[0].u_lane/gather_beta[32] (SS func), margin -10.3 ps, 2 of 248 arrivals above it
    FAIL  maximum delay gather_inverse: L +217.8 ps against 190 at g_lane[1].u_lane/gather_inverse[49] (SS func), margin -27.8 ps, 2 of 124 arrivals above it
    FAIL  maximum delay rst_n: L +232.2 ps against 220 at g_lane[1].u_lane/rst_n (SS func), margin -12.2 ps, 2 of 2 arrivals above it

Each budget now covers both tops with 12 ps of margin (specification,
Lane port budgets).

Lane budgets against the layout
-------------------------------

Taking the budgets from measured tops turned out to be a loop, because
each new lane moves the top. Runs 98 to 105 are the steps, every top with
the released lane pins:

=====  ====================================================  ===========  ===========  =====================================
run    lane budgets and top change                           lane setup   top setup    budget check on the top
                                                             at SS        at SS
=====  ====================================================  ===========  ===========  =====================================
98     from the first top alone                              +9.6 ps      +11.7 ps     4 groups fail, up to -27.8 ps
99     from the first two tops                               +5.8 ps      (not rerun)
100    the top's stages follow the lane's timing views       +5.8 ps      +17.6 ps     rst_n latest 319.9 ps against 245
103    lanes' reset registers in the merge column's region   +5.8 ps      +6.8 ps      5 minimums fail, up to -16.5 ps
104    minimums under the arrivals without padding           +7.7 ps      +2.4 ps      gather_arity8 latest 1.1 ps over
105    maximums 40 ps over the latest of four tops           +12.4 ps     +1.4 ps      every budget met
=====  ====================================================  ===========  ===========  =====================================

Setup figures are the flow's, after the route stage in the lane and after
the ECO stage at the top.

- Run 99's top did not rerun its stages: its floorplan database was the
  same, since only the lane's timing views had changed, and the later
  stages were stamped on the floorplan alone. In a grade every stage of
  the top now follows the lane's views.
- In run 100 the placer put lane 1's reset register in the strip, 130 um
  from the lane's ``rst_n`` pin at the column's foot. The lanes' reset
  registers and the inverters that drive their pins now join the merge
  column's region.
- Run 103 moved the minimums the other way. The top is laid out against the
  lane's timing view, whose hold requirement at each input already counts
  on the lane's minimum delay, so its hold repair pads an input only up to
  that requirement, and five groups arrived under their budgets while flat
  timing held. The minimums now lie 12 ps under the earliest arrival of
  three tops, low enough that the top pads nothing; on run 104's top every
  group then arrived 20 to 45 ps over its minimum.
- The maximums keep 40 ps over the latest arrival, the spread of single
  arrivals between tops.

Run 101 was a whole sign-off of run 99's lane, stopped once the lane
changed again; its slack check read +9.1 ps at SS and +7.4 ps at FF. Run
102 tried a 15 ps setup margin in the lane's repairs: +16.6 ps at SS after
routing, but 35.5% of the lane's cells became SLVT, over the 32% limit, so
it was not kept. The lane of run 105 has 30.8% SLVT cells.

Run 106 is the sign-off timing check of run 105's top (slack and sdc):
setup +2.5 ps at SS, hold +11.0 ps at FF. Its worst path runs from the
parser's ``beat_noncanonical`` register, behind the parser's decode clock
gate, into the enable of a challenge register's clock gate in the
sequencer, which is clocked 194 ps ahead of the launching register. The
first top read +12.7 ps at sign-off on the same kind of path; the grade's
10 ps aim is not met at the top.

Sign-off and release
--------------------

``make 1600-signoff`` from a clean checkout of commit a08b6b2, with
``build/`` empty beside the lock folder, rebuilt both grade levels
(their routed DEFs byte for byte those of run 105, which was built at 8
threads against 6 here) and gave SIGNOFF PASS at both levels (runs 107 and
108, ``signoff_fold_lane_1600.txt``, ``signoff_carlow_fri_1600.txt``).
Every own check passed on that build:

- slack and router markers of both levels' last stages, no marker
- scan shift, 8 of 8 chains in the lane and 32 of 32 through the top
- utilization of the L 0.558 at the floorplan and 0.591 routed; SLVT 30.8%
  of the lane's cells, 7.7% of the top's, 22.5% overall
- flat timing: setup +1.4 ps at SS at the top and +12.4 ps in a lane, hold
  +7.0 ps at FF in a lane, in both modes
- the floorplan and scan check of both levels
- equivalence: the lane EQUIVALENT over 285 compare points, the top over
  5,483
- the lane input budgets: every minimum and maximum met
- the eight formal properties on the grade's RTL, and the four-state and
  three random-start runs

==========================  ===========  ===========
figure                      run 107      run 108
                            lane         top
==========================  ===========  ===========
setup at SS                 +17.5 ps     +2.5 ps
hold at FF                  +7.2 ps      +11.0 ps
IR drop                     0.41%        1.79% (VSS)
power, workload at TT       13.02 mW     64.16 mW
worst slew at SS                         317 ps
port skew at SS                          22.3 ps
mutants caught              29 and 18    28 and 16
==========================  ===========  ===========

The top's IR drop fell from release 1.2's 2.30% on VSS to 1.79% at 6%
more power, with the M8 straps over the lanes. The VSS peak is still
inside a lane (lane 0, at 196.2, 43.5 um) and the VDD peak (1.66%)
at an SRAM clock tap.
