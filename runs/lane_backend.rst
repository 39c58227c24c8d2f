Lane clock tree, routing and sign-off
=====================================

The lane went from its placed netlist to a routed and filled layout, a merged
GDS and views, and then through a whole sign-off run.

Clock tree
----------

The first tree (run 9) left -28 ps on the path from the `gather_valid` port
to the input clock gate's enable, because that gate sits about 140 ps ahead
of its registers in the tree, and needed 4,374 hold cells. Two changes
followed: the input clock gate is placed beside the driver of its enable, and
the scan chains are regrouped by clock leaf after the tree, so that shift
paths run between neighbours. The path then read -4.2 ps after the tree and
+6.4 ps at sign-off, and the hold cells fell to 3,241.

About 1,600 of the remaining hold cells sit on the input ports, since the
budget gives inputs no minimum delay and counts from the mean clock arrival.

Routing
-------

Global routing with signals on M2 to M6 overflowed by 758 tracks on its
first pass and by none after three more iterations. Detailed routing left no
marker. The first routed figures (run 10) were read on global-route
estimates, because the router's extraction reaches the timer only through a
SPEF that is written and read back; from run 11 on it is.

============================  ==========  ==========
figure                        run 10      run 11
============================  ==========  ==========
setup at SS                   +5.1 ps     +4.0 ps
hold at FF                    +7.0 ps     +8.0 ps
hold cells                    4,922       3,241
router markers                0           0
utilization                               69.9%
wire length                               176,662 um
============================  ==========  ==========

Sign-off
--------

The whole run on the routed lane (run 12, 27 minutes) passed 25 checks and
failed two:

- `structure`: 38 unread inputs, bit 31 of every base word of the gather bus.
  Canonical values lie below p < 2^31, so the lane never reads that bit. They
  are now listed under `[[allow]]` with that reason.
- `record`: `runs/signoff.csv` had no row for the lane yet.

Its figures: setup +6.4 ps at SS, hold +7.4 ps at FF, clock latency 238 ps,
skew 16.2 ps, port skew 9.7 ps, clock slew 38 ps at TT, power 11.7 mW, IR
drop 0.30% against 0.5%. DRC passed with 19,398 markers in 11 rules that
stock blocks also break, which sign-off does not count.

A second whole run at commit c987745 (run 13), with those inputs listed,
gave SIGNOFF PASS with 26 checks passed and the rest not applicable, and
recorded its figures in ``runs/signoff.csv``.

Open
----

- The `gather_valid` path to the input clock gate is the lane's worst path
  and moves by several picoseconds with small changes in repair.
- The floorplan check traces the chains on the placed DEF only, before they
  are regrouped at the clock tree.
