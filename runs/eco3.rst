Release 1.4 runs
================

Runs 116 to 122 are the spares stage and ECO 3's stage on the build of
release 1.3 (the released chain as rebuilt for runs 111 to 115) and the
sign-off runs that judged them. The stages ran at THREADS 6 (ECO 3's at 4)
from the scripts of commit e691ea2, whose stage figures the later commits
do not change. Runs 123 to 133 are ``make signoff`` from a clean checkout
and the release runs (below).

Spares stage (run 116)
----------------------

The stage placed 23 groups of 16 spares and a tie cell each on ECO 1's
routed top. The region query found the parser's decode registers at
(6.60, 118.78) um and gave the groups by logic:

::

  region            logic groups
  parser              370      2
  channel0_slot0      897      1
  channel1_slot0     1176      1
  channel2_slot0      951      1
  channel3_slot0      984      1
  channel0_slot1     1596      2
  channel1_slot1     3580      2
  channel2_slot1     4259      2
  channel3_slot1     3027      2
  strip              9039      3
  merge              2841      2
  west               1161      1
  east               5743      3

The legalizer moved the 391 cells at most 2.4 um from their group's place.
The held-wire route of the 23 tie nets (716 pins, 38,399 nets held, 1,056
freed near the pins) left 29 markers after its first iteration and none
after the second. 40 nets have new wires: the 23 tie nets and 17
neighbours. No new wire lies within a clock net's spacing rule; 27 clock
wire sides have a new wire on the next track, where the bands are left
out beside a routed pin.

=====================  =========  =========
flow, ps               ECO 1      spares
=====================  =========  =========
setup SS               +4.0       +4.0
hold SS                +31.4      +31.4
setup FF               +187.6     +187.6
hold FF                +12.1      +12.1
=====================  =========  =========

The first try of the stage stopped at its end on ``setPlacementStatus
FIXED``, which the database refuses (its name for it is FIRM).

ECO 3 stage (runs 117 and 118)
------------------------------

Run 117 stopped on its first connection: ``[ERROR ODB-0370] Attempt to
disconnect term A of dont_touch instance spare_parser_0_nand2_2``. The
stage now clears the mark of each spare it joins and sets it again.

Run 118 joined 12 spares of the two parser groups, made 12 new nets and
changed the pins of 26 nets, as the plan counts them. The route freed 285
nets near the pins and took up none of them: the 26 nets alone have new
wires, so the worst setup path's nets (``u_parser.beat_data[4]``, +5.3 ps
at sign-off) stayed as they were. The flow's figures did not move (setup
+4.0 ps at SS, hold +12.1 ps at FF). The new term's paths:

=====================  ===========  ============
endpoint               setup at SS  before (base)
=====================  ===========  ============
``length_zero/D``      +265.8 ps    +302.2 ps
``length_one/D``       +281.9 ps    +322.8 ps
``length_single/D``    +152.5 ps    +215.7 ps
=====================  ===========  ============

Hold through ``eco3_unmarked`` is +40.3 ps at FF.

Sign-off of the base (runs 119 to 121)
--------------------------------------

Run 119 failed three checks and passed the rest:

- ``frozen``: ``frozen.except names that match no change: spare_*``. New
  cells change none of the placement or clock tree keeps, so the entry
  matched nothing. The base now also keeps the netlist, under which the
  391 new cells are the changes that ``spare_*`` lets through.
- ``levels``: ``fold_lane: no run of its own has judged this GDS``. The ECO
  2 lane's sign-off report in the build came from another checkout, so the
  lane's power (2 x 11.58 mW) and its IR were left out: power read 37.4 mW
  and IR 1.81%. Run 120 signed off the ECO 2 lane again on this build
  (SIGNOFF PASS, the figures of run 82).
- ``record``: no row yet.

Run 121, with the netlist keep and ``except = ["spare_*", "FILLER_*"]``,
failed only ``frozen``: ``frozen.except names that match no change:
FILLER_*``, with the note ``netlist: frozen.except allows 391 changes``.
The frozen check leaves fill out, though 464 fill cells were taken out and
397 placed again, so the entry was dropped. Every other check passed,
with release 1.2's figures: setup +5.331 ps at SS, hold +7.721 ps at FF,
IR 2.298%, power 60.59 mW, 391 cells added and 40 nets rerouted.

Sign-off of ECO 3 (run 122)
---------------------------

SIGNOFF PASS, 31 checks, the faults included (the two narrowed masks fail
the bench). Setup at SS is +5.155 ps, 0.18 ps under the base's, on the
same path: the clock nets ahead of and behind the parser's decode gate
carry up to 0.18 fF more beside ECO 3's new wires, which brings the
launching register's clock 0.3 ps later. Hold is +7.721 ps. 26 nets rerouted against a bound of 52, and no
cell added, moved, removed or resized.

make signoff (runs 123 to 131)
------------------------------

``make signoff`` from a clean checkout of commit 984709b beside the lock
folder, with ``build/`` empty, ran the released chain, the 1600 grade and
release 1.4 side by side, three recipes at a time with each sign-off run
on 5 cores, in 94 minutes (18:10 to 19:45, with two early sign-off
runs of a few minutes beside it at the start). It gave SIGNOFF PASS for all nine configurations, and every own
check passed, ``check-recovery`` (20 of 20) included. ``runs/signoff.csv``
came out unchanged, so every figure equals the one recorded before: the
released runs' (79 to 83), the grade's (107 and 108) and runs 121 and 122
for the two new configurations. The spares' and ECO 3's DEFs, netlists and
SPEF equal those of runs 116 and 118 byte for byte, and the committed
pictures came out unchanged.

A first run, from commit 1318ca2, stopped after about 20 minutes at
``check-recovery``: run side by side, it read the sign-off reports of ECO 1
and both ECO 2 configurations before they were written (``FAIL  input:
build/signoff/fold_lane_eco2/report.json is missing``). Commit 984709b
makes it wait for those runs, and the whole run was started again from an
empty build.

=====================  ==========  ==========
sign-off, ps           setup SS    hold FF
=====================  ==========  ==========
tapeout base (128)     +5.331      +7.721
ECO 3 (129)            +5.155      +7.721
=====================  ==========  ==========

Release runs (runs 132 and 133)
-------------------------------

``signoff run --release`` on the build of runs 123 to 131, in the same
checkout, gave SIGNOFF PASS for both configurations, their record checks
included (22 of 22 figures within 2% of ``runs/signoff.csv``).
