ECO 4: assertions through scan shift
=====================================

The RTL's assertions judge mission mode. In scan shift every clock gate is
open, ``scan_en`` being their test enable, so registers load values that
break the invariants that the assertions state. What the block does in
shift is free, because a reset of at least the minimum length follows a
scan test (interface, Scan). ECO 4 keeps every assertion of the top and
the lane off from the edge at which ``scan_en`` rises until the assertion's
own unit has taken that reset, so that a chip-level RTL simulation of a
scan test runs on, from any mission state.

ECO 4 changes simulation code alone. It applies to release 1.4's sources
after ECO 3's patches and to speed grade 1600's after ECO 1's. No gate,
layout or view of either changes.

The change
----------

Each unit with assertions has one register of its own, ``checks_armed``
(one for each slot row in the bank array). It falls on an edge that
samples ``scan_en`` high and rises on an edge that samples the unit's own
reset low, and holds otherwise:

.. code-block:: systemverilog

   checks_armed <= !scan_en && (checks_armed || !rst_n);

Every concurrent assertion adds ``scan_en !== 1'b0 || checks_armed !== 1'b1``
to its ``disable iff``, and the lane's immediate assertions add
``checks_armed && !scan_en`` to the condition that guards them. A unit's
reset is its ``rst_n`` input, which one register after the synchronizer
drives for each unit. The lane registers it once more (``reset_n``), so
its checks come back one edge after the top's.

===============  =================================  ===================
unit             assertions                         reset register
===============  =================================  ===================
inbound parser   ``load_steered``                   ``rst_parser_n``
round sequencer  ``write_order``                    ``rst_sequencer_n``
bank array       ``single_source``, one a slot row  ``rst_row_n``
inverse array    ``no_collision``, one a memory     ``rst_inverse_n``
scatter queue    ``no_overflow``, one a lane        ``rst_scatter_n``
drain engine     ``no_underflow``, ``no_overflow``  ``rst_drain_n``
fold lane        canonical gather words, frame      ``reset_n`` in the
                 boundary, twiddle issue            lane
===============  =================================  ===================

Synthesis drops assertions, and with them the only readers of
``checks_armed``. The patched sources synthesize to netlists byte-equal
to the released ones (lane and top of the grade, and ECO 3's top), and the
routed netlists of ECO 3 and of both grade levels are equivalent to the
patched RTL (runs record of ECO 4, Synthesis and equivalence). The formal proof ``position_read`` selects the lane's
assertions by source line, so the patch moves its selectors to the new
lines.

Testbench
---------

The bench's ``scan`` run fills both slots with slices of n = 512, slot 1
with one round at arity 4 and slot 0 with rounds at arities 8 and 4, slot
1's DATA first so that it holds the lanes. Between 100 and 700 edges after
the last inbound beat (drawn from the run's seed), before either slot has
finished a round, ``scan_en`` rises and the clock runs at 5 ns for 400
edges, with ``scan_in`` drawn at every edge. One mission edge and the minimum reset follow. The bench does not
judge the ports from the start of shift to edge E + 3 of that reset, and
drops the case in flight. It then sends the same case again and checks
every beat against the model. The run is the twelfth of release 1.4's
bench and the eleventh of the grade's.
