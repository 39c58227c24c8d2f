Carlow-FRI integration notes
============================

Carlow-FRI is a hard macro that folds FRI codeword slices for the prover's
commit phase. The NoC router feeds it on the west edge and the Merkle-hash tile
takes its output on the south edge and sits in the notch of its L-shaped
outline. These notes cover what the chip team needs to connect, drive, clock,
test and power it. Port behaviour is defined in the Carlow-FRI interface, and
the internal design in the Carlow-FRI specification.

Driving the inbound stream
--------------------------

``in_ready`` is high whenever the block is out of reset, and the parser never
stalls, so beats may be sent on every edge. Every base word must be a
canonical Montgomery residue.

A slice is sent to a FREE slot as:

#. CONFIG (slice length, round count, arity per round).
#. INVERSES for every configured round, in gather order.
#. DATA, the slice in natural order.

Inverses and challenges are cleared whenever a slot becomes FREE, so every
slice brings its own. The CHALLENGE of a round may come at any time from
CONFIG until that round starts, including before DATA and during earlier
rounds. In an FRI commit the
challenge of round r + 1 depends on the commitment of round r's output, so it
normally follows that output packet. The block keeps the lanes busy with the
other slot meanwhile.

To reach the stated fold rate, keep both slots busy:

- Load the next slice into the other slot while one slot folds. A 2,048-element
  slice takes about 2,130 inbound beats against about 9,300 cycles of folding
  at arity 8 with two lanes.
- Send each challenge as soon as it is known. A slot that is READY without its
  challenge leaves its lane slots to the other slot, and when both slots wait
  for challenges the lanes idle.
- Keep ``out_ready`` high where possible. A held outbound stream stalls the
  drain, and a slot cannot start its next round until its drain has read all
  of the round's output.

A packet that breaks a rule is consumed up to its ``in_last``, dropped, and
sets ``status_error``. A dropped packet never disturbs a slot that is READY,
FOLDING or DRAINING. A slot that was CONFIGURED or LOADING returns to FREE
and must be configured again.

From release 1.1 (ECO 1) a CLEAR packet, a lone header of type 6 with
``length`` 0 and ``in_last`` high, lowers ``status_error`` two edges after it
is taken and changes nothing else, so the folds in flight go on. The flag
names no packet. When it rises, every packet taken since the last CLEAR or
reset may have been dropped, and so may every packet taken before the next
CLEAR, which clears them all. A controller must therefore treat all of
these packets as possibly lost. A packet that is taken after that CLEAR and
then dropped raises the flag again (interface, Error flag).
In release 1.0 the flag stays high until reset, and a type 6 packet is
dropped like any unknown type, so a controller that must work with both
releases should reset the block on ``status_error`` as before.

From release 1.4 (ECO 3) a header whose bits 15:7 are not all 0 makes its
packet a dropped packet, whatever its type. The chip's network sets these
bits on a packet that it could not deliver intact, so a damaged CONFIG,
INVERSES, DATA or CHALLENGE raises ``status_error`` instead of being taken,
and a marked CLEAR raises the flag and, like every dropped packet, returns
a CONFIGURED slot named by its slot bit to FREE. Traffic that was legal in
release 1.2 with these bits set is dropped from 1.4 on: a controller that
fills header fields at random, as a test generator may, must leave bits
15:7 at 0. Releases 1.0 to 1.2 ignore the bits. Speed grade 1600 keeps
release 1.3's function and ignores them too, until its own tapeout base
carries the patch: a 1600 part takes a marked packet as if the bits were
0, with ``status_error`` low, so a chip that bins both grades must not
count on the marking to reject a damaged packet on a 1600 part.

Outbound stream
---------------

Each round leaves as one packet, a header beat (type 5, slot, round, count)
followed by the round's output in natural order, with ``out_last`` on the last
element. Packets leave in the order their rounds finished, slot 0 first on a
tie, and one slot's packets always leave in round order. ``out_ready`` may be
low on any edge. ``out_valid``, ``out_data`` and ``out_last`` stay stable
while a beat waits.

``out_ready`` reaches the outbound registers without a register, so the
receiver must deliver it with its 270 ps channel budget met (see Timing at the
boundary).

Reloading a slot
----------------

A new CONFIG for a slot may be sent on any edge after the edge that takes the
``out_last`` beat of its final round. The slot is already FREE then, so the
earliest possible CONFIG is accepted. No other event needs to be watched.

Reset
-----

``rst_n`` is asynchronous at the pin and active low. ``clk`` must run while it
is low, and it must be low for at least four consecutive edges. Let E be the
first edge that samples ``rst_n`` low and F the first that samples it high
again.

- Beats are accepted up to edge E + 2, and are discarded with every packet in
  progress. ``in_ready``, ``out_valid`` and ``status_error`` are low after
  E + 2.
- An outbound packet cut by the reset ends without ``out_last``. The Merkle
  tile must drop a partial packet when the block is reset.
- ``in_ready`` rises after edge F + 3, so the first beat is accepted at F + 4.
  Both slots are then FREE and no challenge is held.

The first beat accepted after reset is always a header. A sender that was cut
in the middle of a packet must abandon that packet before ``in_ready`` rises
and start again with a header. A sender that resumes the old packet has its
next beat decoded as a header, which usually sets ``status_error`` and can
change a slot's state.

The block has one clock and one reset, so there is no partial reset.

Clocking and timing at the boundary
-----------------------------------

The block has one clock, ``clk``, at 680 ps (1.47 GHz) in mission mode, timed
at SS (0.63 V, 100 C) and FF. Its pin is on the west edge at y = 167.628 um.
The mean insertion delay to the top's registers is 462 ps at SS, 342 ps at
TT and 275 ps at FF, and the port registers stand within 31 ps of it at SS
(run 46, release 1.0). The block's Liberty gives the latency on ``clk``.

==================================================  ======================
interface                                           delay outside
==================================================  ======================
``in_valid``, ``in_data``, ``in_last`` (input)      305 ps
``in_ready`` (output)                               305 ps
``out_valid``, ``out_data``, ``out_last``,          270 ps
``status_error`` (output)
``out_ready`` (input)                               270 ps
==================================================  ======================

Every stream port except ``out_ready`` meets one register next to its pin.

Arrivals the top owes the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 each lane's constraints give every input group a minimum
delay above 0 (ECO 2 note, Budgets), and the lane's hold repair counts on
it: the top must deliver each group no earlier than this after the mean
clock arrival at the lane's registers, counted as the lane's constraints
count an input delay, at every corner and in both modes. A later ECO of the
top keeps these arrivals, and ``make check-budgets`` holds the top's
extracted layout to them at FF in both modes, for both lanes.

==================  ============  ==================  ===========================
group               minimum       earliest in 1.2     launched by
                    arrival       (FF, both modes)
==================  ============  ==================  ===========================
``gather_data``     25 ps         40.8 ps             ``u_crossbar`` registers
``gather_beta``     30 ps         42.7 ps             ``u_crossbar`` registers
``gather_inverse``  20 ps         36.5 ps             ``u_crossbar`` registers
``gather_tag``      30 ps         44.9 ps             ``u_crossbar`` registers
``gather_valid``    20 ps         33.4 ps             one register per lane
``gather_arity8``   35 ps         47.8 ps             ``u_crossbar`` register
``rst_n``           85 ps         101.9 ps            ``rst_lane_n`` registers
``scan_in``         65 ps         81.3 ps             the top's ``scan_in`` ports
                                                      through buffers
==================  ============  ==================  ===========================

The earliest arrivals are the top's, unchanged since release 1.1, with the
ECO 2 lanes' own input wires; ``scan_in`` rests on the top's own input
budget of 0 at its ``scan_in`` ports.

Scan
----

The block has ``16 + 8 * LANES`` scan chains (32 with two lanes) on
``scan_in`` and ``scan_out`` at the same bit index. The top's 16 chains hold
10,621 flops, at most 664 a chain, and each lane's 8 chains hold 6,274, at most
785 a chain.
The chains are built from flops with only an inverting output, so a chain may
invert, and the test program must take each chain's polarity from the
netlist.

- Shift runs at 200 MHz (5 ns) with ``scan_en`` at 1. ``scan_en`` must be 0 in
  mission mode.
- During shift every clock gate is open, the SRAMs included. SRAM contents are
  not kept across a scan test.
- ``rst_n`` is not used during shift.
- A scan test leaves every register at an arbitrary value, so a reset of at
  least the minimum length must follow it before mission traffic.
- In the RTL of release 1.4 and of grade 1600 every assertion is off from
  the edge at which ``scan_en`` rises until its unit has taken that reset,
  so a chip-level RTL simulation of a scan test runs on (ECO 4 note).

Outline and pins
----------------

The outline is frozen with the RTL at W x H = 307.638 x 278.64 um, with a
notch of 102.546 x 139.32 um whose inner corner is at (205.092, 139.32). The
notch is blocked on every layer inside the block and holds no rows. The block
keeps 0.59 um between its macros and the notch edges. No pin is on the north
or east edge or on either edge that faces the notch. Positions are pin
centres, in um from the die's lower-left corner.

=====  =====  =====================  =========  ======================================
edge   layer  pins                   pitch      position
=====  =====  =====================  =========  ======================================
west   M4     ``scan_en``            0.864 um   y 81.228
west   M4     ``scan_in[0..31]``     0.864 um   y 82.092 to 108.876
west   M4     ``in_data[0..63]``     0.864 um   y 109.740 to 164.172
west   M4     ``in_valid``,          0.864 um   y 165.036, 165.900, 166.764, 167.628,
              ``in_ready``,                     168.492
              ``rst_n``, ``clk``,
              ``in_last``
west   M4     ``in_data[64..127]``   0.864 um   y 169.356 to 223.788
west   M4     ``scan_out[0..31]``    0.864 um   y 224.652 to 251.436
south  M5     ``status_error``       0.48 um    x 242.124
south  M5     ``out_data[0..63]``    0.48 um    x 242.604 to 272.844
south  M5     ``out_valid``,         0.48 um    x 273.324, 273.804, 274.284
              ``out_ready``,
              ``out_last``
south  M5     ``out_data[64..127]``  0.48 um    x 274.764 to 305.004
=====  =====  =====================  =========  ======================================

Views of the hard macro
-----------------------

``make handoff`` writes the views into ``build/handoff`` from the last stage
of each level, and ``make check-handoff`` reads each of them back in a fresh
session of OpenROAD, OpenSTA or KLayout and fails on any view that does not
read. For release 1.2 the top's views come from ECO 1's layout with the ECO 2
lane's views beside it (``build/eco2/carlow_fri``), and the lane's from ECO
2's stage (``build/eco2/fold_lane``). ``make handoff HANDOFF_FROM=eco1``
gives release 1.1 and ``HANDOFF_FROM=release`` the 1.0 top.

What ECO 2 changes for the chip:

- The lane's GDS, netlists, SPEF and timing views: 1,922 hold cells fewer
  and 2,055 cells at LVT instead of SLVT, and the joined nets' wires. The
  lane's abstract (outline, pins, obstructions) is the released one, byte
  for byte, and so are the top's own GDS cells, netlists and SPEF.
- The top's timing models are written again with the new lane views, and
  ``make compare-models`` holds them to the top's own timing with the ECO 2
  lanes (``runs/handoff_1.2.txt``). Against release 1.1 only the
  ``scan_out`` arcs, whose chains pass through the lanes, move, by 0.4 ps
  at most. The interface's timing and the port budgets are unchanged.
- Power on the workload falls from 60.8 to 60.6 mW.

What ECO 1 changes for the chip:

- The top's GDS, netlists and SPEF: 124 new cells (the patch's 107 and 17
  repair buffers) and 37 removed gates in the parser's and the flag's
  logic, and the rewired nets. Every other net keeps its wires but for 51
  near the new pins or on the 4 resized cells. Outline, pins, pin order, the abstract's obstructions
  and the clock tree's cells, places, sinks and wires are as released
  (sign-off's [frozen] check keeps all but the wires; no clock net is
  rerouted).
- The timing models: arcs at every port are remade from the ECO's wires.
  The interface's timing and the port budgets are unchanged.
- The lane's views are not changed.

========================================  =====================================================
file                                      content
========================================  =====================================================
``carlow_fri.gds``, ``fold_lane.gds``     the routed top merged with the kit's cells and both
                                          lanes' own GDS, and the routed lane. The kit's SRAM
                                          cells are empty
``carlow_fri.lef``                        abstract, 307.638 x 278.64 um, CLASS BLOCK, 330 signal
                                          pins and VDD and VSS. Obstructions lie over the L
                                          only, in two slabs a layer, so the notch is free for
                                          the Merkle-hash tile
``carlow_fri_ss.lib``, ``_tt.lib``,       timing model: setup and hold at every input, clock to
``_ff.lib``                               output at every output, one session a corner, from
                                          the routed netlist and its extraction with the
                                          mission-mode constraints and no driving cells
``fold_lane.lef``, ``fold_lane_*.lib``    the lane's abstract and views, as the top was built
                                          with them
``carlow_fri.v``, ``fold_lane.v``         routed netlists with fill, decap and tap cells
``*_logic.v``                             the same without physical cells
``carlow_fri.spef``, ``fold_lane.spef``   extracted parasitics. The kit has one set of
                                          extraction rules, so one file a level serves every
                                          corner, and the lane's is read under each lane
``carlow_fri_func.sdc``,                  the top's constraints of each mode, resolved on the
``carlow_fri_shift.sdc``                  routed top: port budgets from the register nearest the
                                          mean clock arrival at SS, ``scan_en`` held at 0
                                          (680 ps) or 1 (5 ns)
========================================  =====================================================

The models are written in mission mode. They have no setup arc at
``scan_in``, where setup is a false path in that mode, and they keep clock to
output arcs at ``scan_out``. Arcs that pass an SRAM rest on the macros'
typical-only view with a 10% derate, and the library comment says so. No
port's worst arc passes an SRAM.

Read the models with a propagated clock. With an ideal clock, OpenSTA
subtracts the block's clock tree latency, given on ``clk`` (303.6 ps min and
511.7 ps max at SS), from every arc. The clock to output arcs leave out the
constraints' 5% on-chip variation, while setup and hold include it, so the
chip's constraints must apply that derate to the block.

``make compare-models`` sets the models against the block's own timing on its
routed netlist and SPEF, at every stream and scan port, with the same
constraints. On the routed top of commit b9b840d (release 1.0) the largest differences,
with a positive figure where the model is pessimistic, were:

==========================  ======================  ======================
check                       SS                      FF
==========================  ======================  ======================
input setup and hold        -0.2 to +0.3 ps;        within 0.1 ps
                            ``out_ready`` hold
                            +4.7 ps
clock to output, stream     -35.1 ps                -19.4 ps
outputs, as written         (``out_data``)
clock to output,            -51.5 ps                -30.4 ps
``scan_out``, as written
clock to output with the    -0.1 to +1.7 ps         -0.1 to +0.9 ps
5% derate applied
==========================  ======================  ======================

Power
-----

The block expects supply points on M9 on a 50 um pitch, standing for the
chip's bumps, for both VDD and VSS, with the VSS lattice offset from VDD by
21.8 um in x and 25 um in y. Its static IR drop must stay within 3% of the
supply, 0.5% inside each fold lane and 2.5% across the top. The lane's
sign-off check gives 0.30%, and the top's 2.08% on VDD and 2.32% on VSS (runs
45 and 46, commit b9b840d). The block's mesh is M8 at a 10.8 um pitch, none
over the lanes, and M9 at 12.5 um, which the chip's bumps reach from above;
318 points of the lattice fall on the L (175 for VDD, 143 for VSS).

Connecting the chip's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's grid connects to the block on M9 only, from above. Below M9 the
block's mesh is its own, and the chip must route no supply on M1 to M9 inside
the L. Positions are strap centres, in um from the die's lower-left corner,
as ``flow/carlow_fri/pdn.tcl`` builds them (read from the floorplan DEF of
the top).

=====  =====  ======  =======  ================================  ==========================================
net    layer  width   pitch    strap centres                     extent
=====  =====  ======  =======  ================================  ==========================================
VDD    M9     1.6 um  12.5 um  x = 6.24 + 12.5 k, k = 0 to 24    south edge of the L (y 3.2 to 9.4) to
                                                                 y 270.24 in the west leg and 129.84 in
                                                                 the east leg
VSS    M9     1.6 um  12.5 um  x = 3.04 + 12.5 k, k = 0 to 24    y 2.9 to 6.2 up to 277.84 in the west leg
                                                                 and 137.44 in the east leg
VDD,   M8     1.6 um  10.8 um  horizontal, the block's own mesh  not over the lanes; not for chip connection
VSS
=====  =====  ======  =======  ================================  ==========================================

The straps at x below 205.092 um run the height of the west leg, those east
of it stop under the notch. The LEF abstract gives them as the VDD and VSS
pin shapes.

The IR drop figures above assume the chip's bumps on a 50 um lattice a net,
each a 16 um pad over the two M9 straps of its net that lie 6.25 um either
side of its centre, and only bumps whose centre falls on the L.

=====  ==================  ==================  ===============  ===========
net    bump centre x (um)  bump centre y (um)  bumps on the L   feed points
=====  ==================  ==================  ===============  ===========
VDD    12.49 + 50 i        12.5 + 50 j         30               175
VSS    34.29 + 50 i        37.5 + 50 j         26               143
=====  ==================  ==================  ===============  ===========

Sign-off takes these feed points, three on each strap under a pad where the
strap reaches, written by the grid script into the floorplan stage's
``power_sources.toml`` report. A chip grid whose bumps or M9 connections lie
elsewhere changes the drop: the check has to be run again with its own
points.

Power figures
~~~~~~~~~~~~~

The sign-off power check runs the testbench's workload on the routed netlist
at 680 ps and the TT corner. It gives 11.69 mW for a lane and 60.78 mW for
the block (run 46), of which 54.2 mW are the lanes and the SRAMs (the SRAMs
from their typical-only Liberty and the per-macro estimates below) and
2.7 mW leakage. Release 1.2 (runs 82 and 83) gives 11.58 mW for a lane and
60.59 mW for the block. Its standard cells leak 193 uW at TT and 1.61 mW at
SS without activity (28 uW and 163 uW less than 1.1), and the SRAM models
2.58 mW at every corner, since they have a typical view only.
The figures below were the estimates before that run, kept for their basis.

==================================  ============  =============================================
part                                estimate      basis
==================================  ============  =============================================
SRAM banks                          24 mW         1.5 mW per bank, the specification's figure
inverse memories                    2 mW          0.5 mW per macro, the specification's figure
SRAM clock edges                    2.3 mW        about 0.57 accesses a cycle at 2.7 pJ each,
                                                  from the typical-only SRAM view
flip-flops                          26 mW         about 23,200 flops, half clocked in a cycle,
                                                  1.5 fJ a clocked cycle
clock tree and gates                9 mW          about a third of the flop clock power
datapath logic                      5 mW          the lanes' multipliers and the gather bus,
                                                  two gathers a frame
total                               about 68 mW   about 98 mA at 0.7 V
==================================  ============  =============================================

Leakage is not in the table. With the SRAM clocks ungated the SRAM clock edges
alone would draw about 80 mW, so every SRAM has its own clock gate.

Release 1.4: spare cells and ECO 3
----------------------------------

Release 1.4 is the tapeout base: release 1.2's top with 368 spare gates
and 23 tie cells in its free sites, every released cell in its place, and
on it ECO 3, made in metal alone. The lanes are release 1.2's (ECO 2),
unchanged, and carry no spares, so a fix inside a lane cannot be made in
metal. ``make handoff`` gives release 1.4's views from ECO 3's layout
(``HANDOFF_FROM=eco3``, the default), and ``make handoff
HANDOFF_FROM=eco2`` still gives release 1.2.

Every spare is named ``spare_<region>_<group>_<cell><n>``, and its group's
tie cell ``spare_<region>_<group>_tie`` on the net
``spare_<region>_<group>_low``. A group holds 3 ``INVx1``, 3 ``NAND2x1``,
3 ``NOR2x1``, 2 ``AND2x2``, 1 ``OR2x2``, 1 ``AOI21x1``, 1 ``OAI21x1``, 1
``XOR2x1`` and 1 ``BUFx2``, all LVT, inputs on the tie net, outputs open.
The spares are FIXED and ``dont_touch`` in the database. A chip ECO joins
a spare by moving its inputs off the tie net and giving its output a net,
and leaves the tie cell in place even when it drives nothing.

=================  ======  ====================================================
region             groups  place (um, from the die's lower-left corner)
=================  ======  ====================================================
parser             2       x 5 to 7, y 110 and 122, beside the decode registers
bank channels,     1 each  in the channel between each bank pair, y about
slot 0 row                 237 to 248 (x 37, 85, 132, 179)
bank channels,     2 each  the same channels, y about 120 to 137 and 167 to 175
slot 1 row
strip              3       y about 100, x 36, 97 and 167
merge column       2       x 131, y 34 and 72
west               1       x 6, y 147, beside the bank rows
east leg           3       (271, 26), (262, 68), (233, 107)
=================  ======  ====================================================

``reports/spares_groups.rpt`` and ``reports/spares_cells.txt`` of the
stage list every group and cell with its place. ECO 3 used 12 spares of
the two parser groups (5 NAND2, 3 NOR2, 1 INV, 3 AND2), so 356 spares are
left: 20 in the parser groups (5 INV, 1 NAND2, 3 NOR2, 1 AND2 and one each
of OR2, AOI21, OAI21, XOR2 and BUF a group) and all 16 of every other
group. ``reports/eco3_spares.txt`` of ECO 3's stage lists the spares it
joined and their nets.

What release 1.4 changes for the chip:

- The top's GDS, netlists and SPEF: the spares and tie cells, their tie
  nets, 17 nets beside them routed again (run 116), and ECO 3's 12 joined
  spares with the 26 nets whose pins changed. No other net, no released
  cell, no pin, the outline and the clock tree are as in release 1.2.
- The timing models are written again from ECO 3's layout.
- The interface: header bits 15:7 (above).

Speed grade 1600
----------------

The 1600 grade is the function of release 1.2 closed at 625 ps (1.6 GHz)
at SS, for the chip's faster bin. Ports, pins, outline, scan chains, modes
and the chip's supply points are those of the released grade, and the
channel budgets of the stream ports are unchanged, so the block drops into
the same slot. ``make 1600-handoff`` gives its views (GDS, abstract,
Liberty at SS, TT and FF, netlists, SPEF and SDC of each mode) in
``build/1600/handoff``. The lanes of the grade are not those of release
1.2: the grade's GDS and views must be taken together.

Clocking
~~~~~~~~

``clk`` runs at 625 ps in mission mode and 5 ns in shift. The mean
insertion delay to the top's registers is 392 ps at SS, 299 ps at TT and
247 ps at FF, and the port registers stand within 22.3 ps of it at SS
(sign-off run 108). The block's Liberty gives the latency on ``clk``. The
delays outside the stream ports are those of the released grade (table
above), so the channels keep their share and the block's side of each
port has 55 ps less than at 680 ps.

The grade's timing models, read against the top's own routed timing at
SS, give the stream inputs a setup time of -138.4 ps and a hold time of
259.3 ps at the ``clk`` pin (``in_data``), and ``out_data`` a clock to
output of 566.4 to 653.1 ps. As in the released grade, the models leave
out the 5% on-chip variation of the clock to output arcs (31 ps at SS on
``out_data``), which the chip's constraints must add
(``runs/handoff_1600.txt``).

Arrivals the top owes the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later ECO of the grade's top must keep every lane input inside both of
its budgets, counted from the mean clock arrival at the lane's registers
as the lane's constraints count an input delay: no earlier than the
minimum at FF in either mode, and no later than the maximum at SS in
``func``. ``make 1600-budgets`` checks both on the extracted layout.

==================  ========  ========  =============================
group               minimum   maximum   launched by
==================  ========  ========  =============================
``gather_data``     15 ps     310 ps    ``u_crossbar`` registers
``gather_beta``     20 ps     330 ps    ``u_crossbar`` registers
``gather_inverse``  15 ps     260 ps    ``u_crossbar`` registers
``gather_tag``      20 ps     235 ps    ``u_crossbar`` registers
``gather_valid``    30 ps     265 ps    one register per lane
``gather_arity8``   25 ps     210 ps    ``u_crossbar`` register
``rst_n``           40 ps     275 ps    ``rst_lane_n`` registers
``scan_in``         60 ps     375 ps    the top's ``scan_in`` ports
==================  ========  ========  =============================

Power
~~~~~

The sign-off power check runs the workload at 625 ps and TT. It gives
13.02 mW for a lane and 64.16 mW for the block (runs 107 and 108), against
11.58 and 60.59 mW in release 1.2. Without activity the standard cells
leak 107.2 uW in a lane and 283.9 uW in the block at TT, and 762.3 and
2,126.2 uW at SS (``make 1600-figures``), against 63.4 and 193.0 uW at TT
and 511.8 and 1,606.6 uW at SS in release 1.2. The grade's lanes hold 30.8%
SLVT cells against 12.2%. The SRAM models leak 2.58 mW at every corner in
both grades.

The grade's grid adds M8 straps over the lanes, joined to M9 alone, under
the same M9 straps and supply points, so the chip connects to it as to the
released grade. The worst static drop is 1.66% on VDD and 1.79% on VSS at
the top (run 108, 2.06% and 2.30% in release 1.2), and 0.41% in a lane
(run 107).

Known limits of the released grade
----------------------------------

These notes hold for releases 1.0 to 1.2 at 680 ps. They list what the
sign-off does not cover, or covers only through an estimate, and what a
later change of the block has to keep.

- The SRAMs have a typical-only timing view, derated 10% each way at every
  corner, and their power is the specification's estimate per macro (see
  Power figures).
- The hand-off timing models cover mission mode only, so no view holds
  shift-mode scan timing (see Views of the hard macro).
- The models' clock to output arcs leave out the constraints' 5% on-chip
  variation, so the chip's constraints must apply that derate to the block
  (see Views of the hard macro for the size of the difference).
- The IR drop figures hold only for the chip's bumps on the lattice given
  under Connecting the chip's grid.
- The router detours nets that are routed again at the mouth of the merge
  column, up to twelve times their length (runs 39 to 43). A later ECO there
  must be judged by sign-off's electrical check, as the released one was.
- From release 1.2 the lanes count on the top's arrivals at their inputs
  (see Arrivals the top owes the lanes), and a later change of the top must
  keep them. ``make check-budgets`` checks them at FF only and on the flow's
  extraction. Sign-off's own extraction reads the group minima up to 4.4 ps
  earlier (design review, E2-7), which is inside the 12 ps margin.
- The 1.2 top has no [frozen] table, because sign-off refuses one whose
  start is the final layout itself. ``make check-eco2-top`` holds the top's
  DEF, netlist and SPEF to ECO 1's instead, and the lane's abstract to the
  released one.
- ECO 2's stage keeps new wires off the track beside clock and port net
  wires on M2 to M6, but not within 0.2 um of a pin that it routes, and
  neighbours freed near those pins may be routed again. 654 clock wire
  sides have a new wire on the next track, against 1,192 without the bands.
  Lane hold at FF fell from +7.4 to +6.3 ps at sign-off, still above the
  6 ps target that the stage sets in the flow.
- A hold cell's removal gain in ECO 2 is not a strict bound, because the
  delays and hold times of its neighbours move too (design review, E2-3).
  The stage times again after each round and repairs what misses. It needed
  no repair cell.
- ECO 1's layout stage holds the wires of every net except those it routes
  and those near the pins it routes, and 51 nets with unchanged pins still
  have new wires (run 55). New wires beside one capture branch lowered the
  top's hold at FF from +11.2 to +7.7 ps (runs 58 and 59), and release 1.2
  keeps that layout.
