First synthesis and placement
=============================

This run set ``LANES``. Each level was synthesized on its own at SS with
the mission-mode constraints, the top with ``fold_lane`` as a black box.
Counts are synthesized cells before the scan swap, with the SRAMs and the
lane instances counted as one cell each.

Cell counts
-----------

=====================================  =========  =========  ========
netlist                                cells      registers  SLVT
=====================================  =========  =========  ========
``fold_lane``, first version            31,806     5,857      4.7%
``fold_lane``, Booth multiplier         28,836     6,089
``fold_lane``, at the top's trial       26,324     6,274      3.3%
``carlow_fri`` with ``LANES`` = 3       20,175     8,827      0%
  (first version)
``carlow_fri`` with ``LANES`` = 2       19,147     8,988      0.1%
``carlow_fri`` with ``LANES`` = 3       19,538     9,274      0.1%
=====================================  =========  =========  ========

With the first netlists the design totals 83,787 cells at two lanes and
115,593 at three. With the last ones it totals 71,795 at two lanes and
98,510 at three. Two lanes come nearest to 80,000 in both cases, so
``LANES`` = 2. The lane is larger than the 20,000 that the plan assumed,
and the top is close to its 20,000.

Lane placement
--------------

The lane at the top's trial netlist, placed by ``make place-fold_lane``:

========================================  ================
figure                                    value
========================================  ================
core                                      86.40 x 86.40 um
utilization at the floorplan (scan)       0.62
utilization after placement               0.654
scan chains                               8 of 785 flops
worst setup slack, SS, ideal clocks       -21.1 ps
total negative slack                      -106.7 ps
worst hold slack                          +10.0 ps
run time, synthesis to views              59 s on 3 threads
========================================  ================

The failing paths all lie in the multiplier's second stage::

  u_mul.a1_s1[11]           -> u_mul.high_sum_s2[37]    -21.1 ps
  u_mul.high_double_s1[4]   -> u_mul.high_sum_s2[34]    -20.5 ps
  u_mul.a1_s1[11]           -> u_mul.high_sum_s2[40]    -14.9 ps
  u_mul.low_double_s1[9]    -> u_mul.low_sum_s2[42]      -9.1 ps

Placement ran no timing repair, so these figures are the starting point of
the clock tree stage's repair, not a result. With SLVT priced at twice its
area instead of 1.3 times, the same netlist had 1.0% SLVT cells and placed
at -33.3 ps (TNS -756.6 ps).

The lane's chains hold 785 flops each, close to the limit of 800. At more
than 6,400 flops the stitch stops with an error.

Not checked
-----------

The lane's timing views come from its placed database with ideal clocks,
so the top's figures that rest on them are estimates. No clock tree,
routing or parasitic extraction was run at either level.
