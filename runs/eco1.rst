ECO 1 runs
==========

Runs 49 to 54 take the CLEAR patch into the released top's last database
(``build/carlow_fri/eco.odb``, the 1.0 ECO stage's output of commit
b9b840d, rebuilt unchanged). Each applies the same patch: six registers
change, 107 cells are added and the released gates that drive nothing
afterwards are removed (39 in runs 49 to 51, 37 from run 53). Slack is the
stage's own, at SS for setup and FF for hold, on extracted wires.

Repair of the patched paths
---------------------------

Right after the patch is routed, setup at SS misses by 172.3 ps (runs 49
to 51). The six patched registers end paths of new x1 cells:

::

   u_parser.beat_data[6]$_DFF_P_/QN   (SDFHx1)   592.3
   rebuffer2567/Y, rebuffer2568/Y     (INVx1)    723.1   13 and 12 loads
   _34388_/Y, _34389_/Y               (released)  832.4
   eco1_cell_50 ... eco1_cell_101     (9 new)    1079.2
   u_parser.g_slot[1].state[0]$_DFFE_PP_/D

- Run 49 let the repair change any cell. It met setup (+1.9 ps), but it
  widened the released scan flop ``u_parser.beat_data[6]`` from SDFHx1 to
  SDFHx2, and the resizer shifted it by 0.054 um, so a released cell moved.
- Run 50 held every released cell first (setup stalled at -47.5 ps), then
  allowed released cells of the same footprint. The kit's Liberty has no
  footprint attribute, so the same flop was widened and moved again.
- Run 51 holds released flops always and lets released gates take only
  another threshold voltage, which keeps their width and place. Setup
  +3.4 ps, hold +12.1 ps, no released cell moved, 5 released gates swapped
  to SLVT.

Patch sweep
-----------

Run 52, sign-off's logic, timing, layout and deck checks on run 51, failed
structure (two undriven inputs, ``eco1_cell_11.B`` and ``eco1_cell_32.B2``),
equiv (3 registers) and rtl (2 registers). The patch reuses released nets
where their structure matches, and its sweep of dead gates had removed the
drivers of two such nets, because it counted only the released loads. The
sweep now counts the patch's own loads, so 37 gates are removed instead of
39, and the patch computation checks its result: every input driven, and
each patched register's input equal in structure to the patched synthesis.
On the old sweep that check stops with five undriven inputs.

Placement of the patched cones
------------------------------

From run 53 the gate that drives a patched register's D pin is placed at
the register, and the other new cells at the mean place of their
neighbours. In runs 49 to 51 the flag's last gate sat at (93.4, 89.9) um,
between the parser and the flag, and the flag's own feedback ran about
480 um. Before repair run 53 misses by 131.7 ps instead of 172.3 ps.

Results
-------

============================  =========  =========  =========  =========
figure                        run 49     run 50     run 51     run 53
============================  =========  =========  =========  =========
setup at SS before repair     -172.3     -172.3     -172.3     -131.7
setup at SS (ps)              +1.9       +3.3       +3.4       +1.2
hold at FF (ps)               +12.1      +12.1      +12.1      +12.1
slew and load misses          0          0          0          0
cells added                   111        111        111        113
cells removed                 39         39         39         37
cells resized                 7          8          5          5
cells moved                   1          1          0          0
router markers                0          0          0          0
============================  =========  =========  =========  =========

The release's own ECO stage read +3.1 ps at SS and +12.1 ps at FF on the
same database. The stage's cell area grows from 6,442.0 to 6,450.1 um2.

Run 54, sign-off's logic, timing, layout and deck checks and the goals on
run 53, passes every check that ran (frozen, equiv, rtl, structure, slack,
electrical, clocks, routing, power, ir, lvs).

What the router does to neighbours
----------------------------------

The patch changes the pins of 272 nets. Sign-off counted 730 to 768
rerouted nets on runs 49 to 51: the detailed router takes up the wires of
about 450 neighbours of the changed nets, 7 clock nets among them (their
cells, places and sinks stay, so the clock tree keep passes). Holding the
other nets' wires would need them turned into special wires in a scratch
session and the new wiring spliced back, which was not tried. The goal on
``nets_rerouted`` allows three times the patch's nets.
