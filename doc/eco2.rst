ECO 2: lane power and area recovery
===================================

The released lane's constraints give every data input a minimum delay of
0 from the mean clock arrival at its registers, as if the top's launch
flops had no clock to output and no wire. Hold repair therefore put two
delay cells on nearly every input bit: of the lane's 3,241 hold cells,
2,303 serve its inputs, 294 the scan links and 644 register to register
paths (release 1.1, ``make eco2-figures``). The top carries the lane
twice. ECO 2 gives each input group a minimum delay that the top's real
arrivals honour, takes out every hold cell that is then needless, and
moves SLVT cells with setup to spare to LVT. Nothing at the ports or in
the function changes.

It is a layout ECO on the released lane's routed database. The released
RTL, constraints and layout scripts stay as they are, so make still
builds releases 1.0 and 1.1. The lane's constraints of ECO 2 are
``eco/eco2/constraints.patch``, applied to a copy of ``constraints/``
under ``build/eco2/src``. The top of release 1.2 is ECO 1's layout with
the ECO 2 lane's views and GDS, and no other change.

Budgets
-------

We measured, on release 1.1's top (ECO 1's layout and SPEF) with the
released lanes' netlists and SPEF read under their instances, the earliest
arrival at every lane input, one timer session for each corner and mode
(``make lane-arrivals``, ``scripts/lane_budgets.py``). Each arrival is
counted the way the lane's constraints count a minimum input delay:

- A_flat is the earliest arrival, over rise and fall and with the 5%
  early derate, at the lane-internal loads of the input's net, less the
  mean clock arrival at that lane's own registers;
- A_alone is the same arrival in the lane alone with the released
  constraints (minimum delay 0), less the lane's mean clock arrival. It
  holds the driving cell and wire that the lane's constraints add to an
  input delay, and the offset of the constraints' reference register from
  the mean (its early arrival lies 11.3 ps before the mean at FF);
- E = A_flat - A_alone is the largest minimum input delay that the top's
  arrival still honours.

Clock reconvergence credit, which the flat hold path gets (up to 11.9 ps
on a gather input at FF), is left out of E, so E errs low. Every earliest
arrival is launched by a top register on the rising edge of ``clk``
(``u_crossbar`` for the gather groups, ``rst_lane_n`` for ``rst_n``)
except ``scan_in``, which comes from the top's own ``scan_in`` ports
through buffers and so rests on the top's input budget of 0.

Earliest E in ps, each group over both lanes (38 unread bits of each lane
have no load and no arrival):

================  ======  ======  ======  ======  ======  ======  =======  ======
group             pins    FF      FF      TT      TT      SS      SS       budget
                          func    shift   func    shift   func    shift
================  ======  ======  ======  ======  ======  ======  =======  ======
gather_data       1,024   40.8    40.8    56.9    56.9    85.6    85.6     25
gather_beta       128     42.7    42.7    59.4    59.4    89.0    89.0     30
gather_inverse    64      36.5    36.5    51.1    51.1    76.6    76.6     20
gather_tag        24      44.9    44.9    62.1    62.1    92.4    92.4     30
gather_valid      1       32.9    32.9    45.9    45.9    66.9    66.9     20
gather_arity8     1       47.8    47.8    66.3    66.3    99.2    99.2     35
rst_n             1       101.9   101.9   134.3   134.3   188.1   188.1    85
scan_in           8       81.0    81.0    104.4   104.4   138.8   138.8    65
================  ======  ======  ======  ======  ======  ======  =======  ======

FF is the earliest corner for every group, and both modes give the same
figure, since the launch paths and the clock trees are the same in them.
One minimum delay serves every corner and mode, so each budget is the FF
figure less a margin of at least 12 ps, rounded down to 5 ps:

- 5 ps for the difference between the flow's extraction and sign-off's.
  Sign-off read hold at FF up to 4.6 ps under the flow on the released
  top (ECO 1 note), and 0.6 ps under it on the lane. With sign-off's
  extraction of both levels the group minima of E fall by up to 4.4 ps
  (``gather_arity8``, 47.8 to 43.4 ps), and single pins that are not their
  group's minimum by up to 7.3 ps (design review, E2-7);
- 2 ps for the reference register. The lane's constraints count from the
  early arrival of the register nearest the mean, which a change of the
  clock arrivals can move to another register with another spread;
- 5 ps for a later ECO at the top. ECO 1's new wires beside a capture
  branch moved one clock by 6.9 ps and hold by 3.5 ps at FF; a top ECO
  that comes near the gather bus must keep the arrivals that the
  integration notes list.

The 5% early derate is in both A_flat and A_alone, so the OCV of the
launch clock, the top's wires and the lane's clock tree is counted once
and needs no further margin. Maximum delays, outputs and ``scan_en`` stay
as released. The top's hold at a lane input is the lane's own hold slack
there plus E less the budget, so at least the stage's target and 12 ps.

Stage rules
-----------

The stage (``flow/lib/recovery_eco.tcl``, ``make eco2-layout``) starts
from the released lane's last database, its route stage, with its SPEF,
and reads the ECO 2 constraints. Every released cell keeps its place.

1. Choice of hold cells. A hold cell is an instance named ``hold``
   followed by a number, as the flow's hold repair names them. Each path
   end gets a budget, its worst hold slack over both modes less the
   stage's target of 6 ps (the released stage's hold margin), at SS and
   at FF. A cell's gain is the earliest arrival at its loads less the
   earliest arrival at the driver of its input net: its own delay, its
   output wire and its input net's wire. A cell goes when every path end
   that its output reaches keeps its gain in budget at both corners; the
   gain is then taken from those ends. Cells are taken from the largest
   gain down. The gain leaves out what a removal does to its neighbours'
   delays: the joined net is lighter or heavier for the input net's
   driver, and a sharper slew at the next cell or at the register speeds
   the one and raises the other's hold time. Those ends can fall up to
   8 ps further than the gains say at SS and 4.3 ps at FF (design review,
   E2-3), so the joined nets are routed, extracted and timed again before
   the next round, and the repair restores the target where it misses.
2. A cell stays where its output reaches more than 64 path ends, where
   both of its nets carry a port, or where the driver of its input net
   has less than 30 ps of setup at SS, since the joined net loads that
   driver with the removed cell's output wire.
3. The removed cell's output net joins its input net, and the joined net
   loses its wires. Fill is removed and placed again, and no other cell
   moves.
4. Routing. The joined nets are routed globally and then in detail, with
   every other net held as a special net as in ECO 1's stage: its wires
   stay as fixed metal, and only nets with wire on M1 to M3 within 0.4 um
   of a pin that is routed stay free, so that the router can reach the
   pin. Clock nets, port nets and nets whose driver has less than 30 ps
   of setup at SS are never freed, so that no clock wire moves and no
   critical net changes its own wires. While the router works, routing
   obstructions keep new wires off the track next to every clock wire
   and every port net's wire on M2 and above: a band beside each wire
   from the layer's spacing out to its pitch, on the stretches that no
   other shape comes near, left out on M2 and M3 within 0.2 um of a pin
   that is routed so that the pin keeps its access. Without them the new
   wires beside clock and port nets moved the clock arrivals by up to
   0.9 ps and loaded the ``gather_valid`` port net by 0.35 fF, and the
   lane's setup at SS fell from +6.4 to +4.8 ps at sign-off (design
   review, E2-6). Nets at the markers of a first route are freed for a
   second.
5. Up to three rounds of choice, removal and routing, each on the wires
   that the previous one left, extracted and timed again. After the last,
   the choice is made once more and its count is reported: the stage
   means to leave no removable hold cell.
6. Repair, only where the removal left a miss: hold under the target at
   SS or FF, setup at SS under the released figure (+4.0 ps in the flow),
   slew or load. Released cells are held, so the repair adds cells, which
   are placed and routed like the joined nets.
7. Clock spacing. The clock tree's root and trunk nets (21 in the lane)
   carry a non-default rule of double spacing, which the router does not
   apply to a net that it holds as special. After the last route the
   stage compares every new wire with the clock wires on M2 and above. A
   new wire within a clock net's rule spacing loses its wire and is
   routed again, with bands beside that clock net's wires within 10 um,
   up to twice. The stage reports the count left, which must be 0
   (``make eco2-results``), and the count of clock wire sides that a new
   wire reaches on the next track, where the bands were left out or a
   freed neighbour was routed again.
8. Threshold voltage. SLVT cells that are neither on a port path nor on a
   clock net take the LVT cell of the same footprint where every path
   through them keeps at least 25 ps of setup at SS after the swap. The
   swaps of a pass are made together and timed once, and a swap whose
   cell then sits on a path under 25 ps is taken back; later passes retry
   those cells with more slack asked of them. Port paths are left alone,
   since the top times them against the lane's views with its own
   budgets, which the lane does not see. A swap changes no wire.
9. The stage writes the database, DEF, netlist and SPEF. Make merges the
   GDS and writes the abstract and the timing views at SS, TT and FF, each
   corner in a session of its own.

The threshold of 25 ps keeps every swapped path well clear of the lane's
worst path: the released lane reads +4.0 ps at SS in the flow and +6.4 ps
at sign-off, and flat timing reads +4.0 ps in a lane. A path that the
swap leaves at 25 ps can lose the 2.4 ps seen between the flow and
sign-off, the difference between the lane alone and flat, and more, and
still stay above the released worst path, so the setup figures of
release 1.1 are kept at every level.

The timing views are written from the released constraints: a timing
model's arcs come from the layout's delays and the registers' checks, and
do not depend on input delays. The FF view of the ECO 2 lane written with
either set of constraints is the same file, byte for byte.

Sign-off configurations
-----------------------

``signoff/fold_lane_eco2.toml`` includes the locked limits of the lane, the
lane's own design file (its RTL is unchanged), the patched constraints in
both modes, and port budgets that state each group's minimum delay in
each mode. Its [frozen] table starts from the released lane's DEF and
keeps ports, pins, pin order, outline, logic, clock tree and placement.
``except`` names the removed hold cells one by one, as
``scripts/frozen_except.py`` writes them from the stage's list; a pattern
such as ``hold*`` would also have excepted the 124 registers ``hold0[*]``
and ``hold1[*]`` (design review, E2-5). The swaps to LVT are resizes, which
``logic`` allows, and the joined nets lose only buffers.

``signoff/carlow_fri_eco2.toml`` is ECO 1's configuration with the ECO 2
lane as the top's hardened block: its views, its GDS and its own sign-off
report. It has no [frozen] table. Sign-off refuses one whose start is the
final layout itself (design review, E2-1), and the top's DEF, netlist and
SPEF are ECO 1's own files. ``make check-eco2-top`` holds them to ECO 1's
byte for byte, and the ECO 2 lane's abstract to the released one (pins,
outline and obstructions); what the top sees change comes through the
lane's views and GDS, which the top's timing, routing, IR and DRC checks
read.

Goals
-----

The bounds come from the released layout and the stage's rules, with the
recovered figures estimated from release 1.1's own sign-off figures
(``make eco2-estimate``, ``scripts/check_recovery.py``):

- the removed hold cells' power on the workload is their internal power
  and leakage in the released lane's sign-off run; their switching power
  belongs to their output nets, which stay as parts of the joined nets;
- a swapped cell saves its workload leakage times one less the ratio of
  the two masters' leakage in the TT Liberty;
- leakage at TT and SS without activity is each removed cell's own
  leakage in release 1.1's power figures, and for each swap its own
  leakage times one less the two masters' Liberty ratio at that corner;
- the top's power falls by twice the lane's, since each lane copy counts
  with its own run's power. The top's own leakage figure holds no lane and
  stays as it is.

=====================  ==========  =========  ============================================
figure                 release     bound      derivation
                       1.1
=====================  ==========  =========  ============================================
lane
``cells_removed``                  1,913 to   the choice on the released wires removes
                                   1,950      1,913; later rounds on the joined nets' wires
                                              may add up to 2%
``cells_added``                    20         the repair adds at most one cell for each
                                              hundred removed
``cells_moved``                    0          every released cell is locked
``cells_resized``                  5,735      the SLVT cells off the port paths and the
                                              clock nets
``nets_rerouted``                  4,290      each removal takes out its output net and
                                              changes its input net (2 x 1,950), and a
                                              tenth more for nets freed near the routed
                                              pins and the repair
``power_mw``           11.687      11.667     less the estimated 0.027 mW, less 30%
``cell_area_um2``      5,188.0     5,045.3    less the removed cells' 145.6 um2, less 2%
top
``power_mw``           60.798      60.760     less twice the lane's estimate, less 30%
``cell_area_um2``      6,157.2     6,157.3    ECO 1's top
=====================  ==========  =========  ============================================

``make check-recovery`` holds the measured figures of both releases to the
same estimates with the stated tolerances, for the figures that sign-off
does not bound: the lane's and the chip's leakage at TT and SS, the
chip's cell count and area, the SLVT share and the hold cells.

Setup at SS must stay at release 1.1's figure or above in the lane, at
the top and flat, and hold at 0 ps or better. Every lane input must
arrive no earlier than its group's budget, in both lanes and both modes
at FF (``make check-budgets``).

Results
-------

.. image:: images/fold_lane_eco2.png
   :alt: The ECO 2 lane, routed: gather inputs on the west edge, results on
         the east

The stage on the released lane (run 75; ``runs/eco2.rst``) removes 1,922
hold cells, adds none, moves none and gives 2,055 SLVT cells the LVT cell
of their footprint, with no router marker, no new wire within a clock
net's spacing rule and no hold cell left that its rule would remove. Hold
cells by the paths they served (``make eco2-figures``):

==========  ===========  ===========  =======
paths       release 1.1  release 1.2  removed
==========  ===========  ===========  =======
inputs      2,303        1,156        1,147
scan        294          148          146
internal    644          15           629
total       3,241        1,319        1,922
==========  ===========  ===========  =======

About one delay cell stays on each input bit: the budgets of 20 to 35 ps
cover most of the 40 ps or so that the released hold repair gave each
input, but not all. The internal and scan cells went where the released
repair, made on global-route estimates, had left more than the target on
the routed wires.

Both configurations were signed off by ``make signoff`` from a clean
checkout of commit 03613af with ``build/`` empty (runs 82 and 83, SIGNOFF
PASS), and ``signoff run --release`` passed on both on the same build
(runs 84 and 85). That is release 1.2. Against release 1.1 (runs 79 and
81), with the cell, SLVT and leakage figures from the own checks of the
same builds (``make check-usage-eco2``, ``make eco2-figures``):

==============================================  ====================  ====================
figure                                          release 1.1           release 1.2
==============================================  ====================  ====================
lane setup at SS, hold at FF                    +6.4, +7.4 ps         +6.4, +6.3 ps
lane setup at TT and FF                         +72.4, +108.8 ps      +72.6, +108.5 ps
lane hold at SS and TT                          +20.3, +14.2 ps       +6.9, +9.9 ps
top setup at SS, hold at FF                     +5.3, +7.7 ps         +5.3, +7.7 ps
flat, setup at SS (top, lane)                   +3.9, +4.0 ps         +3.9, +4.2 ps
flat, hold at FF in a lane                      +8.0 ps               +7.1 ps
lane cells, cell area                           32,284, 5,188.0 um2   30,362, 5,042.2 um2
chip cells, cell area (both lanes)              101,252,              97,408,
                                                16,533.2 um2          16,241.6 um2
lane nets rerouted                                                    3,833, no clock net
lane power (workload, TT)                       11.687 mW             11.581 mW
lane leakage (workload, TT)                     81.2 uW               66.7 uW
top power (workload, TT)                        60.798 mW             60.587 mW
lane leakage at TT and SS, no activity          77.6, 593.4 uW        63.4, 511.8 uW
chip leakage at TT and SS, no activity          2,799.2, 4,348.0 uW   2,771.0, 4,184.6 uW
SLVT share, lane and overall                    17.8%, 13.5%          12.2%, 9.8%
lane IR drop                                    0.30%                 0.30%
top IR drop, VDD and VSS                        2.08%, 2.32%          2.06%, 2.30%
router markers, lane and top                    0, 0                  0, 0
==============================================  ====================  ====================

Most of the recovery is cells and area, 3,844 cells and 292 um2 over both
lanes. Power falls by 0.2 mW of 60.8, since the removed cells switched
only when the gather bus changed. Leakage falls by 28 uW at TT and 163 uW
at SS, 1% and 4% of the chip's, of which the SRAM models take 2,578 uW at
every corner.

Every goal holds: 1,922 cells removed, none added or moved, 2,055 resized,
3,833 nets rerouted, lane power 11.581 mW (at most 11.667), lane cell
area 5,042.2 um2 (at most 5,045.3), top power 60.587 mW (at most 60.760)
and top cell area 6,157.2 um2. The recovery check holds every measured
fall to its estimate (``make check-recovery``): the lane's power fell by
0.105 mW against 0.027 estimated (the estimate leaves out the removed
cells' input pins on their drivers' nets and any change of the swapped
cells' internal power), and its workload leakage by 14.6 uW, as
estimated.

The first estimate of leakage without activity took each swap's saving
from the two masters' Liberty leakage averaged over states, and gave a
fall of 23.6 uW at TT where 14.1 uW were measured: the cells' own leakage
at the timer's default duty lies well under that average. The estimate
now starts from each cell's own leakage in release 1.1's power figures,
the basis of the measurement, and gives 14.1 uW.

Lane hold at FF is +6.3 ps at sign-off, 1.1 ps under 1.1's, with the
stage's target of 6 ps met in the flow (+7.1 ps) and flat (+7.1 ps). Hold
at SS fell from +20.3 to +6.9 ps, since the internal cells that went had
given SS paths more than the target needs.

The locked bench passes on both ECO 2 netlists, at 64.0 and 32.0 cycles
per coset. The own checks of the same ``make signoff`` passed on the ECO 2
layouts: the stage's slack, markers and clock spacing, the budget check
(every lane input arrives 12.8 ps or more after its group's budget, both
lanes, both modes, FF), scan shift through all 32 chains, flat timing with
both ECO 2 lanes, utilization and SLVT, the floorplan and scan check, the
check that the 1.2 top is ECO 1's, and the equivalence of the lane's ECO
netlist to its RTL (``make equiv-eco2``, EQUIVALENT, 285 compare points).
The recovery check, the last step of that ``make signoff``, failed on the
first estimates of leakage without activity. With the estimates of commit
9afdae2 it passed on the same build at commit 913d92d, as did ``make
eco2-figures`` before it.
