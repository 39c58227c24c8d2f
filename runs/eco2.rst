ECO 2 runs
==========

Runs 63 to 76 are the lane's ECO 2 stage on the released lane's routed
database and the sign-off checks that judged them. Runs 63 to 70 and 73 to
75 were made from uncommitted scripts in scratch folders; the stage's
figures are the flow's, at THREADS 6 from run 66 on (8 before).

Budgets
-------

``make lane-arrivals`` on release 1.1 (ECO 1's top and SPEF, the released
lanes) gave the earliest arrival at each lane input group, counted as the
lane's constraints count an input delay, at FF, TT and SS in both modes.
FF is the earliest corner for every group and both modes agree:

::

  group           FF func  FF shift  TT func  SS func     at
  gather_data       +40.8     +40.8    +56.9    +85.6     g_lane[0].u_lane/gather_data[793]
  gather_valid      +32.9     +32.9    +45.9    +66.9     g_lane[0].u_lane/gather_valid
  rst_n            +101.9    +101.9   +134.3   +188.1     g_lane[1].u_lane/rst_n
  scan_in           +81.0     +81.0   +104.4   +138.8     g_lane[1].u_lane/scan_in[1]

The check was seen to fail once: with ``--raise gather_valid=40`` it
reports ``FAIL  budget gather_valid: E -7.1 ps`` and exits 1.

Clock spacing and held wires (runs 63 to 72)
---------------------------------------------

The first stage held every other net as ECO 1's stage does and put a
routing obstruction one pitch wide beside every clock wire. The detailed
router then stalled at about 40 violations (run 63, stopped). Bands
beside the 21 clock nets with a spacing rule alone gave 75,791 markers
after the first route (run 64, stopped): the bands met the clock nets' own
jogs and vias and other held wires, and the router's end report counts
markers between fixed shapes that its iterations leave out. Bands clipped
to the free stretches still left 428 markers, of which 320 stayed after
the second route (run 65).

Without bands (run 66) the route was clean, but setup at SS fell from +4.0
to +3.2 ps in the flow on the path from ``gather_valid`` to the input clock
gate: the router had rerouted that port net's neighbours near the routed
pins. From run 67 port nets and nets whose driver has less than 30 ps of
setup at SS are never freed; setup at SS then read +4.2 ps, and 2 new wire
shapes lay within the double spacing of ``clknet_leaf_4_clk``. The router
does not apply a held net's spacing rule, and said so only as a warning
(DRT-9933). A second round reroutes such nets with bands beside that clock
net only: starting at the wire (run 69) or half a spacing off it (run 70)
the bands themselves broke the layer's spacing to the clock wire (12
markers each); starting a spacing off it (run 71) they left no marker and
no new wire within a spacing rule.

Run 72, sign-off of run 71's lane, passed every check but ``record``, which
needs the run's rows in ``runs/signoff.csv``. Its setup at SS was +4.8 ps
against release 1.1's +6.4 ps, on the same port path:

::

                                      release 1.1   run 72
  reference register's clock (ps)        259.1        259.7
  gather_valid (in), port net load     1.853 fF     2.196 fF
  gather_valid (in) delay (ps)            5.9          6.9
  input3135/Y (ps)                       16.5         16.9
  slack (ps)                             +6.4         +4.8

The new wires beside clock nets had moved the clock arrivals by up to
0.9 ps (the reference register with them), and new wires beside the port
net loaded it.

Bands beside clock and port nets (runs 73 to 76)
------------------------------------------------

Three variants, each judged by sign-off's slack check on its DEF:

=====  ===================================  ========  ==========  ===========
run    bands beside                         markers   setup, SS   clock sides
                                                      sign-off    next track
=====  ===================================  ========  ==========  ===========
71     clock nets with a rule, where a new  0         +4.8 ps     1,192
       wire came within it
73     every clock net                      0         +5.6 ps     642
74     every clock net and every net under  53        n/a         n/a
       30 ps of setup
75     every clock net and every port net   0         +6.4 ps     654
=====  ===================================  ========  ==========  ===========

Run 74's bands left 53 markers that the second route could not clear,
since the held nets' bands stay while it works. Run 75 is the stage as
committed (commit 03b68a8): 1,922 hold cells removed, none added, 2,055
SLVT cells moved to LVT, setup at SS +4.2 ps and hold +6.6 ps at SS and
+7.1 ps at FF in the flow, no router marker, no new wire within a clock
net's spacing rule, and no hold cell left that the choice would remove.
The stage in the build folder reproduced it byte for byte.

Sign-off (runs 77 to 85)
------------------------

Runs 77 and 78 signed off both ECO 2 configurations in the working build
with ``--record``. ``make signoff`` from a clean checkout of commit 03613af
with ``build/`` empty (runs 79 to 83) rebuilt every level, ECO 1 and ECO
2, reproduced the stage byte for byte and gave SIGNOFF PASS for all five
configurations; runs 79 to 81 equal runs 57 to 59 in every figure. The
own checks on the ECO 2 layouts passed in it, but for its last step:

::

  FAIL  TT.lane.leakage_uw: 77.6 to 63.4 uW, fell 14.1, at least 18.9 needed (estimate 23.6 less 20%)
  FAIL  SS.lane.leakage_uw: 593.4 to 511.8 uW, fell 81.6, at least 110.3 needed (estimate 137.9 less 20%)
  check_recovery: 16 passed, 4 failed

The estimate took each swap's saving from the Liberty leakage averaged
over the cell's states, while the measurement weighs the states at the
timer's default duty, where the SLVT cells leak well under that average.
Commit 9afdae2 takes the estimate from each cell's own leakage in release
1.1's figures, the measurement's basis (14.1 and 81.5 uW), and the check
then passed on the same build (20 of 20). The measured figures did not
change.

Runs 84 and 85, ``signoff run --release`` of both ECO 2 configurations on
that build from the checkout updated to commit 913d92d, which records
their figures: see ``release_fold_lane_eco2.txt`` and
``release_carlow_fri_eco2.txt``.

