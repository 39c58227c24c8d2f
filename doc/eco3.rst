Spare cells and ECO 3: reserved header bits
===========================================

Release 1.4 is built in two steps on release 1.2's top (ECO 1's routed
layout with the ECO 2 lanes). The first adds spare cells in the top's free
sites as a placement ECO. Its layout is the tapeout base, whose base layers
(every cell and its place, fill included) then stay fixed, so that a fix
found after the base layers are made costs only metal masks. The second,
ECO 3, is the first such fix: a header beat whose bits 15:7 are not all
zero makes its packet a dropped packet. ECO 3 is made from spare cells and
metal alone. The released RTL, testbench, cases and layout scripts stay as
they are, and both steps are scripts of their own on the databases that
make rebuilds.

The lanes are release 1.2's (ECO 2) views and GDS, unchanged. Speed grade
1600 stays at release 1.3 and ignores the marking until its own tapeout
base carries the patch.

Spare cells
-----------

A spare is an ordinary kit cell that drives nothing: its inputs are tied
low through a tie cell and its output is left open. A
later fix connects it in metal, by taking its inputs off the tie net and
wiring them to the nets it needs. The mix is what small fixes use. Every
group holds the same 16 cells, all LVT and of the sizes that the flow uses
elsewhere:

===================  =====  ============================================
cell                 count  use
===================  =====  ============================================
``INVx1``            3      polarity, and the complement of a flop's QN
``NAND2x1``          3      AND and OR trees with ``NOR2x1``
``NOR2x1``           3
``AND2x2``           2      gating a register's data input
``OR2x2``            1
``AOI21x1``          1      a two-level term in one cell
``OAI21x1``          1
``XOR2x1``           1      parity and compare
``BUFx2``            1      a weak net's load
===================  =====  ============================================

Each group also has one ``TIELOx1``, whose net ties all 30 inputs of the
group. A fix that uses a spare leaves the tie cell in place even when it
then drives nothing, because removing a cell is a change of the base
layers. There are no spare flops. A flop with its clock and data tied is an
unclocked register that the scan chains do not reach (the floorplan and
scan check would leave it out of its count by the prefix). ECO 3 needs
none, and a fix that needs a register has to be made as a functional ECO.

Every spare and tie cell is named ``spare_<region>_<group>_<cell><n>``
(tie cells ``spare_<region>_<group>_tie``). The prefix ``spare_`` marks
them: the stages set them ``dont_touch`` and ``FIXED``, so no repair step
uses, sizes or removes them, and the project's checks name them by it.

Count and places
----------------

The top has 36,684 placed cells at sign-off of release 1.2 (run 83), so
1% is about 370. We place 23 groups, 368 spares and 23 tie cells (391
cells). The groups are spread over 13 regions of the L where fixes are
likely. Each region takes one group at least, and more where its logic is
dense:

- the parser's decode registers, a box of 24 um a side centred on them
  (they stand at the west edge, where the strip meets the west strip of
  the bank rows). It takes two groups, because ECO 3 needs 12 cells there
  (below);
- the four bank channels, each as two regions (slot 0's row and slot 1's
  row), which hold the bank-side address, data and write registers;
- the strip between the lanes and slot 1's row, which holds the sequencer
  and the gather buses;
- the merge column between the lanes;
- the west channel beside lane 1 and the west strip beside the bank rows;
- the east leg beside the inverse memories and the drain and outbound
  registers.

Regions and counts are found by query on the base: the banks and lanes by
master, the region boxes from their edges, the parser's box from its
decode registers, and the logic of each box as its standard cells without
fill, taps, tie cells and the tree. The 9 groups beyond the 14 that every
region takes go to the regions in proportion to their logic, by largest
remainder. Within a region each group stands at the centre of the logic
of its own share of the region, and its cells take the nearest free sites
there. The stage (``flow/lib/spare_cells.tcl``, ``make spares``) prints
the regions, their cell counts and the groups' places in
``reports/spares_groups.rpt``.

Stage
-----

The stage starts from ECO 1's routed database with the ECO 2 lane views:

1. Fill is taken out. The spares and tie cells are created at their
   group's centre and legalized with every other cell locked, so only they
   move.
2. Fill is placed again in the gaps that remain.
3. The tie nets are routed with every other net held as fixed metal, as
   ECO 2's stage held them: nets with wire on M1 to M3 within 0.4 um of a
   pin to be routed stay free, and bands beside the clock and port nets
   keep new wires off the track next to theirs.
4. The layout is extracted and timed, and the database, DEF, netlist and
   SPEF are written as ``spares``.

Two kinds of net are never freed near a pin to be routed, so that their
wires stay exactly as released: port nets, which the port budgets and the
lanes' arrivals count, and nets whose driver has less than 30 ps of setup
at SS. The nets of the top's worst paths (+5.3 ps at sign-off, from
``u_parser.beat_data[4]`` to a challenge clock gate) are of the second
kind.

Nothing is repaired. The spares load no signal net, so the timing can move
only through the wires of the freed neighbours and the coupling of the
new tie wires.

ECO 3: the change
-----------------

The chip's network marks a packet that it could not deliver intact by
setting header bits 15:7. From ECO 3 on, such a header makes its packet a
dropped packet under the rules that already hold: it is consumed up to
``in_last``, ``status_error`` rises, and a CONFIGURED or LOADING slot named
by its slot bit returns to FREE. This holds for every type, CLEAR included,
so a marked CLEAR raises the flag and frees a CONFIGURED slot that its slot
bit names. Traffic that was legal in 1.2 with those bits set is dropped
from 1.4 on (interface, Header beat and CLEAR).

The term enters one stage ahead of the decision cones. Those cones (slot
state, ``drop_pulse``, ``packet_ok``, the configuration gates and
``error_clear``) were closed by ECO 1 at +4.0 to +5.3 ps with repair cells
and swaps, and a metal-only change may not repair them again: a spare gate
in series there costs about 27 ps at SS. Instead the D inputs of the
parser's decode registers ``length_zero``, ``length_one`` and
``length_single`` are gated with the NOR of ``port_data[15:7]``. Every
header check needs one of these flags (CONFIG and CLEAR ``length_zero``,
CHALLENGE ``length_one``, INVERSES and DATA ``length_single``), so every
header check fails for a marked header and the packet takes the drop path
that already exists. No gate of the decision cones changes, no register is
added, and the body beats, whose bits 15:7 are payload, are not affected,
since the flags are read on header beats only.

The RTL patch (``eco/eco3/rtl.patch``, applied after ECO 1's) is written
the same way, so equivalence compares the same registers.

Slack read on the base
~~~~~~~~~~~~~~~~~~~~~~

We read the paths into the three flags on ECO 1's routed database with the
ECO 2 lane views and SPEF, at SS and FF in mission mode:

==================  ===========  ===========  ==========================
flag                setup at SS  hold at FF   worst start
==================  ===========  ===========  ==========================
``length_zero``     +302.2 ps    +51.2 ps     ``port_data[31:16]``
``length_one``      +322.8 ps    +41.9 ps     ``port_data[31:16]``
``length_single``   +215.7 ps    +43.2 ps     ``port_data[24]``, 5 gates
==================  ===========  ===========  ==========================

Paths from ``port_data[15:7]`` have 169 ps or more at SS as they stand (to
``beat_noncanonical``). The port registers of bits 15:7 stand at x = 1 to
4 um, y = 106 to 118 um, and the three flags at x = 5 to 6 um, y = 95 to
98 um, so the new term is about 20 um long. Four gate levels and an
``AND2x2`` in front of each flag cost about 150 ps at SS with wire, against
more than 200 ps of slack, so the flags are the right place and no better
one was needed.

Netlist change
~~~~~~~~~~~~~~

The port registers are ``SDFHx1`` with QN only, so the QN nets carry the
complements of ``port_data[15:7]`` and their AND is the NOR that is
needed:

- four ``NAND2x1`` on QN 7 and 8, 9 and 10, 11 and 12, 13 and 14;
- two ``NOR2x1`` join them into the AND of QN 7 to 10 and of QN 11 to 14;
- a ``NAND2x1`` joins those, an ``INVx1`` gives ``port_data[15]`` from its
  QN, and a ``NOR2x1`` of the two gives the AND of all nine QN, which is
  high when bits 15:7 are zero. That is four gate levels from the port
  registers;
- three ``AND2x2`` take each flag's released D net and that term, and
  drive the flag's D pin.

That is 5 NAND2, 3 NOR2, 1 INV and 3 AND2, 12 spares from the two groups
of the west channel. The stage picks the free spares of each kind nearest
to the pins that they connect.

ECO 3 stage
-----------

The stage (``flow/lib/metal_eco.tcl``, ``make eco3-layout``) starts from
the tapeout base. It changes connections only: the chosen spares' inputs
leave their tie net, the new nets are made, and each flag's D pin moves to
its ``AND2x2``. The nets whose pins changed lose their wires and are routed
again with every other net held, as in the spares stage. No cell is added,
removed, moved or resized, and fill stays as it is.

Sign-off configurations
-----------------------

Both use the locked limits of the released top (``signoff/carlow_fri.limits.toml``)
and the released top's constraints as they stand.

==================  ====================================  ====================================
item                ``carlow_fri_spares`` (tapeout base)   ``carlow_fri_eco3``
==================  ====================================  ====================================
design              ECO 1's (RTL of release 1.2)          ECO 3's patched RTL and bench
synthesized         ``build/eco1/synth.v``                ``build/eco3/synth.v``
layout              ``build/eco3/carlow_fri/spares.def``  ``build/eco3/carlow_fri/eco3.def``
frozen start        ``build/eco1/eco1.def``               ``build/eco3/carlow_fri/spares.def``
frozen keep         ports, netlist, pins, pin order,      base layers, ports, pins, pin order,
                    outline, placement, clock tree        outline, clock tree
frozen except       ``spare_*``: the spares, their tie    none
                    cells and tie nets, all new
lanes               ECO 2 lane views, GDS and report      the same
==================  ====================================  ====================================

The netlist keep holds every released cell and connection of the base to
ECO 1's, so the spares and their tie cells and nets are the only changes
that it lets through (391 cells). Sign-off fails an except entry that
matches no change. The placement keep alone would let no entry match, since
new cells change no place of a released one, and the frozen check leaves
fill out, so the fill that the stage takes out and places again is not
named: an entry ``FILLER_*`` failed as matching no change (run 121).

Targets
-------

The targets are set here, from the plan, before either stage first runs.

=====================  =================  =================================================
figure                 bound              derivation
=====================  =================  =================================================
**tapeout base**
setup at SS            +4.3 to +6.3 ps    release 1.2 at sign-off (run 83, +5.3 ps), within
                                          1 ps
hold at FF             +6.7 to +8.7 ps    run 83 (+7.7 ps), within 1 ps
IR drop                at most 2.348%     run 83 (2.298%, VSS), within 0.05 points
router markers         0
cells added            exactly 391        23 groups of 16 spares, and a tie cell each
nets rerouted          at most 46         the 23 tie nets, and as many again for the freed
                                          neighbours (the rule of ECO 3 below)
cells moved, removed,  0                  every released cell stays as it is
resized
**ECO 3**
cells added, moved,    0                  a change in metal alone
removed, resized
nets rerouted          at most 52         the change touches 26 nets (9 QN nets, 3 released
                                          D nets, 2 tie nets, 12 new nets); the bound is
                                          twice that, for the held-wire route's freed
                                          neighbours (ECO 1 rerouted 341 nets for the 272
                                          of its patch and the nets of its 17 repair
                                          cells)
setup at SS, hold at   0 ps or better,
FF                     both modes
=====================  =================  =================================================

Own checks on both layouts: scan shift through all 32 chains, flat timing
with both lanes, the floorplan and scan check, utilization and SLVT,
equivalence of each netlist with its RTL (the spares are compared as
cells that drive nothing, and the checker may drop only fill and taps),
the lane input budget check, and the four-state and random-start runs. On
the patched RTL: the whole bench, coverage, mutants and the eight proofs.

Results
-------

Both stages ran as planned on the first complete run (runs 116 and 118;
``runs/eco3.rst``), and ``make signoff`` from a clean checkout rebuilt
them byte for byte and signed both off (runs 128 and 129).

==============================  ============  ============  ============
figure                          release 1.2   tapeout base  ECO 3
==============================  ============  ============  ============
setup at SS, sign-off           +5.331 ps     +5.331 ps     +5.155 ps
hold at FF, sign-off            +7.721 ps     +7.721 ps     +7.721 ps
IR drop, VDD and VSS            2.06, 2.30%   2.06, 2.30%   2.06, 2.30%
power on the workload, TT       60.59 mW      60.59 mW      60.59 mW
placed cells                    36,684        37,075        37,075
cell area                       6,157.2 um2   6,190.4 um2   6,190.4 um2
cells added, removed, moved,    n/a           391, 0, 0, 0  0, 0, 0, 0
resized
nets rerouted                   n/a           40            26
router markers                  0             0             0
flat timing, setup at SS        +3.9 ps       +3.9 ps       +4.0 ps
(top, in a lane)                +4.2 ps       +4.2 ps       +4.2 ps
flat timing, hold at FF         +7.1 ps       +7.1 ps       +7.1 ps
(in a lane)
==============================  ============  ============  ============

The tapeout base meets every target: its timing, IR drop and power are
release 1.2's, since the spares load no signal net and the 17 neighbours
that the tie nets' route took up lie off the critical paths. ECO 3's setup
at SS is 0.18 ps lower on the same path (``u_parser.beat_data[4]`` to a
challenge clock gate), because its new wires add up to 0.18 fF to the
clock nets around the parser's decode gate. The new term's own paths keep
+152.5 ps or more of setup at SS and +40.3 ps of hold at FF in the flow.

The project's own checks pass on both layouts: the stage's slack and
router markers, equivalence with the RTL of each (5,483 points, the
checker dropping only the 117,801 fill and tap cells), scan shift through
all 32 chains, flat timing, utilization (0.556 at the floorplan, 0.587
routed) and SLVT (5.7% at the top, 9.8% overall), the floorplan and scan
check (16 chains hold 10,621 of 10,621 flops) and the lane input budgets
(8 of 8 at FF). On ECO 3's RTL the whole bench (11 runs), coverage (100%
of lines, 99.7% of branches), mutants (28 of 30 and 16 of 20, the survivors
of 1.2), the 8 proofs, the four-state and three random-start runs pass,
and each of the two faults that narrow the mask fails the bench.

After ECO 3, 356 spares are free, 20 of them in the parser's groups. The
integration notes list them by region.
