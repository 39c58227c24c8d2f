ECO 1 runs
==========

Runs 49 to 59 take the CLEAR patch into the released top's last database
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
run 53, had passed every check that had reported (frozen, equiv, rtl,
structure, slack, electrical, clocks, routing, power, ir, lvs) when the
machine was shut down; drc and the goals had not reported, so the run
decided nothing.

Held wires
----------

On runs 49 to 53 the detailed router took up the wires of about 450
neighbours of the changed nets, 6 or 7 clock nets among them (their cells,
places and sinks stay, so the clock tree keep passed), and sign-off counted
730 to 768 rerouted nets on runs 49 to 51 (809 on the layout of run 53,
remade on the new machine). From run 55 the stage makes every other net
special while the router works, so that its wires are fixed metal, and
frees only nets with wire on M1 to M3 within 0.4 um of a pin that it
routes. With everything held, the first try stopped at once with no way
into one pin of a new OR4 cell (DRT-0073); the margin is what let every
pin be reached. Of the 38,000 or so routed nets, 37,864 were held in the
first route, 1,339 stayed free near the pins, and 238 were routed.

==============================  ============  ============
figure                          run 53        run 55
==============================  ============  ============
setup at SS before repair (ps)  -131.7        -307.9
repair rounds                   1             3
setup at SS (ps)                +1.2          +4.0
hold at FF (ps)                 +12.1         +12.1
slew and load misses            0             0
cells added                     113           124
cells removed                   37            37
cells resized                   5             4
cells moved                     0             0
nets with new wiring            809           341
of them with unchanged pins     530           51
clock nets rerouted             6             0
router markers                  0             0
cell area (um2)                 6,450.1       6,451.3
==============================  ============  ============

Run 53's column is its layout remade on the new machine (the same figures
as the run), counted against the released DEF by comparing each net's
pins and wiring; sign-off's ``nets_rerouted`` is that count (341 on
run 55, in run 56). Setup before repair is worse with the wires held: the
flag's cone runs from the parser in the west to ``status_error`` at the
south edge, about 320 um, and its long nets can no longer push others
aside. The repair added 4 buffers for slew, 1 for hold and 12 for setup,
and 4 released gates ended with another threshold voltage. A try that also
placed the new cells of each register's own feedback at the register
read -600.6 ps before repair and needed 38 repair cells, so it was not
kept.

Run 62, after release 1.1, repeated the stage from a copy of its script
with a pin margin of 0.05 um instead of 0.4 um, to see the margin's
doubling after a pin with no way in at work. Every pin was reached at
0.05 um too, so that doubling has not run in this stage; 590 nets stayed
free near the pins instead of 1,339, but 53 nets with unchanged pins still
got new wires, and the repair needed 23 cells (130 added, over the goal of
125; setup +3.2 ps at SS). The margin stays at 0.4 um. On the layout of
run 55 with the wire of one new net taken off, the stage's wiring check
counts one fault, on which the stage stops.

Run 56, sign-off's frozen check and goals on run 55, passed frozen and
failed ``cells_added`` (124 against the bound of 119 then); the bound was
raised to 125 with its reason in the plan.

Sign-off from a clean checkout
------------------------------

Runs 57 to 59 are ``make signoff`` from a clean checkout of commit 9055298
with ``build/`` empty, beside the lock folder, on a new machine (73
minutes); the ECO stage there wrote the same DEF as run 55, byte for byte.
Run 59 is ECO 1's whole sign-off, and run 61 its ``--release`` run on the
same build (run 60, the first try, failed only its record check, as the
ECO's recorded figures were not yet committed in that checkout). Sign-off's figures of the released top (run 58, the same as
run 46) against ECO 1's (run 59):

==============================  ==============  ===================
figure                          release 1.0     ECO 1
==============================  ==============  ===================
cells added, removed            n/a             124, 37
cells moved, resized            n/a             0, 4
nets rerouted                   n/a             341
setup at SS, func (ps)          +12.9           +5.3
setup at TT, FF, func (ps)      +139.6, +188.3  +139.9, +184.9
hold at FF (ps)                 +11.2           +7.7
hold at SS, TT (ps)             +30.5, +19.8    +30.5, +19.7
worst slew at SS (ps)           295             296
static IR drop, VDD and VSS     2.08%, 2.32%    2.08%, 2.32%
power, workload at TT (mW)      60.8            60.8
router markers                  0               0
standard-cell area (um2)        6,147.9         6,157.2
wire length (um)                977,332         978,835
==============================  ==============  ===================

The worst setup path at SS of ECO 1 runs from ``u_parser.beat_data[4]``
to the enable of a beta slot's clock gate, a released path that ends at the
same gate as release 1.0's worst (which starts at
``u_parser.packet_round[1]``). The output net of ``beat_data[4]`` gained
five of the patch's loads, which slows every path from it. The worst hold
at FF, +7.7 ps, is a scan path inside the inverse memories' registers,
``u_inverses.g_memory[1].write_data[14]`` through ``hold10347`` to
``address[2]/SI``. Its cells and the pins and wires of its two nets are
the same in the released and the ECO DEF (compared net by net), and so
are the wires of every clock net. Its capture clock arrives later: timed
in the layout tool at FF on both databases, the clock nets of its capture
branch carry more capacitance after the ECO (``clkbuf_4_4__f_clk`` 23.8 fF
against 19.2 fF, ``clkbuf_2_0__f_clk`` 56.7 against 55.6), from new
signal wires routed beside their unchanged wires, and the capture clock
comes 6.9 ps later against 2.8 ps at the launch.
Sign-off's area counts standard cells without fill, decap and taps, so
its figure differs from the stage's report (6,451.3 um2 with taps).

The own checks of the same ``make signoff`` on ECO 1's layout passed:
slack and router markers of the stage (setup +4.0 ps at SS, hold +12.1 ps
at FF, no marker), scan shift through all 32 chains, utilization and SLVT
(top 5.8% of cells, overall 13.5%), flat timing with both lanes (setup
+3.9 ps at SS in the top, +4.0 ps in a lane; hold +8.0 ps at FF in a
lane), the floorplan and scan check, and equivalence of the ECO netlist
to the patched RTL (5,483 compare points). ``make eco1-proofs``, the
eight properties behind the surviving mutants on the patched RTL, passed
on the same build after the run.
