ECO 1: CLEAR packet
===================

Release 1.0 raises ``status_error`` on every dropped packet and lowers it
only in reset, which also discards both slots' slices. ECO 1 adds packet
type 6, CLEAR, which lowers ``status_error`` and changes nothing else. It is
made as a functional ECO on the released top's routed database. The 1.0
RTL, testbench, cases, constraints and layout scripts stay as they are, so
make still rebuilds the 1.0 database, and the ECO is a patch and a stage of
its own on top of it. The interface gives the behaviour at the ports
(CLEAR, Error flag and Reset sections).

Change
------

The RTL change is ``eco/eco1/rtl.patch``, applied to a copy of ``rtl/``
under ``build/eco1/src``:

- ``carlow_pkg``: ``TYPE_CLEAR`` = 6.
- ``inbound_parser``: ``error_clear`` is high while the decode stage holds a
  header beat of type 6 with ``length`` 0 and ``in_last`` high. The same
  beat no longer counts as a header drop, so it neither sets ``drop_pulse``
  nor frees a slot.
- ``outbound_port``: ``status_error`` is cleared by ``error_clear``, ahead of
  ``drop_pulse``.
- ``carlow_fri``: one new net between the two.

No register is added. ``error_clear`` is combinational from the parser's
decode registers, which also decide drops, and it reaches the flag one
edge ahead of ``drop_pulse``. A CLEAR taken at edge C therefore clears at
C + 2, a drop whose last beat is taken at edge D sets the flag at D + 3,
and for D = C - 1 both meet at C + 2, where the clear wins. Every packet
taken before the CLEAR is cleared and every packet after it raises the
flag again, whatever the drop's own latency. A registered clear would have
needed a new scan flop in a top chain and a new clock tree sink, for no
gain in ordering.

The path from the decode registers to the flag runs from the parser, at
the west edge, to the ``status_error`` register beside its pin on the south
edge (x = 242 um), about 240 um. It is a single-cycle path timed by the
released constraints. The slot-state cones are deeper: as synthesized they
are up to 14 levels of x1 cells from the decode registers.

Registers and cones
-------------------

The registers whose next state the patch changes are found by comparing
the released and the patched synthesized netlists register by register
(``make eco1-patch``). The comparison lists six, all of them expected:

==================================  ==============================================
register                            why its next state changes
==================================  ==============================================
``u_parser.drop_pulse``             a legal CLEAR is no longer a drop
``u_parser.g_slot[0].state[1:0]``   a legal CLEAR no longer frees a CONFIGURED or
``u_parser.g_slot[1].state[1:0]``   LOADING slot
``u_outbound.status_error``         ``error_clear`` lowers it
==================================  ==============================================

Synthesis of the patched RTL restructures more than these cones: 1,292 of
the 15,900 register and port inputs of the patched netlist are built
differently from the released one, though only these six differ in
function. So a whole new netlist is never laid out. Each changed
register's cone is taken from the patched netlist and rebuilt in the
released database, reusing every released net whose structure matches
(the same cells by function, through buffers and inverter pairs, from the
same registers and ports). Only gates whose functions are new become
cells, and released cells left driving nothing are removed. The patch
(``build/eco1/patch.json``) adds 107 cells, removes 37 and rewires the D
pins of the six registers, so it changes the pins of 272 nets. 65 released
cells lie on the patched cones. Register names are kept, since the released
scan flops are rewired in place. Before it is written, the patch is
checked on the patched netlist: every input has a driver, and each
changed register's input has the same structure as in the patched
synthesis.

Scan and clock
--------------

The patch adds no flop, so the 32 chains and their order are as released,
and the scan shift check runs through every chain of the ECO netlist. The
new cells are combinational, so the clock tree keeps its cells, places and
sinks.

Layout
------

The ECO stage (``flow/lib/functional_eco.tcl``, ``make eco1-layout``) starts
from the released top's last database, the 1.0 ECO stage's output:

1. remove fill, apply the patch, place the gate that drives each changed
   register at that register, and give each other new cell the mean place
   of the cells it connects to;
2. find legal sites for the new cells with every other cell locked;
3. take the wires off every net whose pins changed and route them again,
   globally and then in detail, with the released stage's layers and
   global-route reserve. While the detailed router works, every other
   net is held as a special net, so its wires stay as fixed metal; only
   nets with wire on M1 to M3 within 0.4 um of a pin that is routed stay
   free, so that the router can reach each pin (the margin doubles while
   a pin has no way in, and nets at a marker left by a first route are
   freed for a second). The router then moves only those neighbours;
4. fill, extract, and time setup at SS and hold at FF;
5. repair only where timing, slew or load misses, in up to three rounds,
   each placing and routing only what it changed. Released cells are held
   while the repair sizes the new cells and adds buffers. Where setup still
   misses, released gates may take another threshold voltage, which keeps
   their width and place; released flops are never resized. Hold is
   repaired to the released stage's 12 ps target, since sign-off read hold
   up to 4.6 ps under this flow on the released top;
6. write the database, DEF, netlist and SPEF; make merges the GDS.

The lanes are untouched: the top still places the released lane's
abstract and views.

Limits at the cells touched
---------------------------

- The parser sits in the south-west, next to the inbound pins on the west
  edge. The patched cells are placed there, in the released rows, and the
  ECO's global route keeps the released reserve on M2 to M7.
- Nets routed again at the mouth of the merge column were detoured up to
  twelve times their length in the 1.0 ECO. The path to ``status_error``
  runs east along the south strip, and its slew is judged by sign-off's
  electrical check at every corner.
- The west strip carries the inbound and scan pins. The patch changes no
  pin, and the [frozen] check holds pins and their order.

Sign-off
--------

``signoff/carlow_fri_eco1.toml`` includes the locked limits of the top, a
design file of the patched RTL and testbench, ``files.synth`` on the
patched synthesis and a [frozen] table whose start is the released DEF.
It keeps ports, pins, pin order, outline, placement and clock tree. Its
``except`` names only the patch's own cells, the 37 released gates that the
patch removes, each by name, with one reason for them. New cells change no
keep, so they need no entry.

The ECO's goals bound what the layout may change, from the patch:

====================  ======  ===================================================
figure                bound   derivation
====================  ======  ===================================================
``cells_added``       125     the patch's 107 cells, and at most three repair
                              cells for each of the six changed registers
``cells_removed``     37      the patch's removed gates
``cells_moved``       0       every released cell is locked
``cells_resized``     65      the released cells on the patched cones, the only
                              ones whose threshold voltage the repair may swap
``nets_rerouted``     363     the patch's 272 nets and a third more, for the
                              repair's nets and the neighbours freed near
                              the routed pins
====================  ======  ===================================================

Without the held wires, the detailed router took up the wires of
neighbours of the nets that it routed again: on the stage's first runs
sign-off counted 730 to 768 rerouted nets, about 1.7 neighbours for each
changed net, 6 or 7 clock nets among them. With the other nets held
(run 55) it counts 341, of which 51 are nets with the same pins whose
wires moved, on resized cells or near the routed pins; no clock net is
among them. Sign-off of the ECO (run 59) found the new wires beside clock
nets of one capture branch, which delays that clock by 6.9 ps at FF and
lowers hold there to +7.7 ps; the stage does not keep new wires off clock
nets. The goals were 119 cells added and 816
nets rerouted before the wires were held. Held wires make the patch's
long nets longer before repair (setup at SS -307.9 ps right after the
patch is routed, against -131.7 ps with free neighbours), so the repair
adds 17 cells instead of 6, and the bound on ``cells_added`` was raised
to 125 after run 55.

Figures of the stage on its run 55 (runs/, ECO 1 runs): setup at SS
+4.0 ps after three repair rounds (the release's own ECO stage read
+3.1 ps), hold at FF +12.1 ps, 124 cells added, 37 removed, 4 resized,
none moved, no router marker.

The project's own checks run on the ECO layout too: scan shift through
every chain, flat timing with both lanes, utilization and SLVT, the
floorplan and scan check, and the equivalence of its netlist to the
patched RTL.

Results
-------

.. image:: images/carlow_fri_eco1.png
   :alt: Routed top after ECO 1: the L outline with the notch at the
         north-east, both bank rows in the west leg, the two lanes along the
         south edge under the strip, the inverse memories in the east leg

ECO 1 is release 1.1. ``make signoff`` from a clean checkout of commit
9055298 gave SIGNOFF PASS on its layout (run 59), and ``signoff run
--release`` passed on the same build (run 61). The own checks below come
from the same ``make signoff``. Release 1.0's figures are those of runs 45
and 46 and of ``make signoff`` at commit b9b840d, which runs 57 and 58
repeat. The limits are the released top's, and coverage must reach 90% of
lines and of branches.

=====================================  =====================  =====================  ==========================
figure                                 release 1.0            release 1.1            from
=====================================  =====================  =====================  ==========================
setup at SS, func                      +12.9 ps               +5.3 ps                runs 46 and 59
setup at TT and FF, func               +139.6, +188.3 ps      +139.9, +184.9 ps      runs 46 and 59
setup at SS, shift                     +2,349.3 ps            +2,568 ps              runs 46 and 59
hold at FF, both modes                 +11.2 ps               +7.7 ps                runs 46 and 59
hold at SS and TT, both modes          +30.5, +19.8 ps        +30.5, +19.7 ps        runs 46 and 59
flat setup at SS, top and in a lane    +3.1, +4.0 ps          +3.9, +4.0 ps          ``make flat-timing``,
                                                                                     ``flat-timing-eco1``
flat hold at FF, in a lane             +8.0 ps                +8.0 ps                as above
utilization of the L, routed           0.590                  0.591                  ``make check-usage``,
                                                                                     ``check-usage-eco1``
SLVT share, top and overall            5.7%, 13.4%            5.8%, 13.5%            as above
fold rate, arity 8 and 4               64.0, 32.0             64.0, 32.0             runs 46 and 59
mutants caught, of 30 and of 20        28, 16                 28, 16                 runs 46 and 59
coverage, lines and branches                                  100%, 99.7%            run 59
equivalence to the patched RTL                                EQUIVALENT, 5,483      ``make equiv-eco1``
                                                              compare points
sign-off                               PASS, ``--release``    PASS, ``--release``    runs 45 to 48, 59 and 61
                                       passes                 passes
=====================================  =====================  =====================  ==========================

All ten runs of the patched bench pass, the eight of release 1.0 among
them. The surviving mutants are 18, 29, 93, 96, 97 and 105, as in release
1.0, and none is in a patched module. The formal proofs behind them pass
on the patched RTL (``make eco1-proofs``). The 32 chains are the released
ones and all of them shift through (``make scan-shift-eco1``).
