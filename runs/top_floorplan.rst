Top floorplan at 56%
====================

The outline fixed at the first freeze, 360.45 x 291.60 um (105,107 um2), gave
0.453 utilization at the floorplan against the specification's 56%. The goal
is a bounding box of 84,480 to 86,010 um2 (0.565 to 0.555). We tried three
floorplans, each stopped after global routing, then a fourth that routes.

Attempts
--------

Every attempt keeps the square lane (88.56 um) unless stated, the merge
column of 40.5 um and the RTL of the freeze. Placed WNS is at SS after the
placement repair and after the clock tree stage, on ideal and on propagated
clocks. Overflow is in tracks over the adjusted capacity at the last pass of
global routing. Runs 29 to 31 were run again at their commits in build
folders of their own, and the table gives those figures.

===  =======  =========================================  ===================  =======  =====  ===============  ========  ==========================
run  commit   floorplan                                  W x H (um)           box um2  util   WNS place / cts  overflow  limit
===  =======  =========================================  ===================  =======  =====  ===============  ========  ==========================
29   df0fe51  1: rows stacked in the west leg, lanes     326.268 x 261.36     85,274   0.560  -336.8 / +3.9    48,859    3,140 nets into the
              along the south edge, column under the                                                                     column's mouth against
              third channel, inverse memories and                                                                        2,340 tracks
              drain in the east leg, 2.7 um gap
30   13c83f1  2: as 1 with the lanes east, the column    326.268 x 261.36     85,274   0.560  -346.0 / +18.6   77,859    2,822 nets across the
              under the fourth channel, inverse                                                                          column's west edge against
              memories and drain in the south-west                                                                       2,338 tracks
31   585d13e  3: slot rows on the north and south        312.66 x 272.70      85,262   0.560  -141.3 / -63.3   98,301    3,385 nets across the
              edges, lanes between them, each lane                                                                       lane band against 2,293
              77.98 x 100.98 um                                                                                          tracks
32   (tree)   as 1 with a 15.12 um strip above the       311.364 x 273.78     85,245   0.560  -88.1 / +24.9    3,944     8% of the die over what
              lanes                                                                                                      detailed routing can fill
33   41d38f1  4: as 1 with a 20 um strip and a 9.72 um   307.638 x 278.64     85,720   0.557  -109.4 / +34.1   612       routes, 0 markers,
              west strip                                                                                                 -5.4 ps at SS
===  =======  =========================================  ===================  =======  =====  ===============  ========  ==========================

Run 32 was made from the working tree of floorplan 1 with the strip raised,
before the strip's height was settled, and was not committed on its own.

Cause
-----

In every floorplan the two lanes form a band that no top wire crosses east to
west: they block M1 to M6 and the top's M7 runs north-south. Over a bank only
M6 runs east-west, since the banks block M1 to M4. So across any line from the
lanes up through both bank rows the top has the M6 tracks over 168 um of banks,
about 2,300 at the router's settings, plus whatever strip of standard cell
rows the floorplan leaves. Global routing asked for 2,800 to 3,400 nets across
such lines: the gather data of the channels on the far side of the column, the
drain's reads, the write data of both rows and the parser's and sequencer's
control. The old outline had a 32.4 um strip under the lanes for the same
reason.

Floorplans 1 to 3 left no strip, and no placement of the logic made up for
it. We tried, on floorplan 1, placement regions for the merge register, the
drain and the parser (in every committed attempt), regions that held each
pair's slot select under its channel, and regions that also held the pair's
bank registers. The last two moved the slot selects as asked but raised the
overflow to 132,410 and 192,238 tracks, because the regions pushed the bank
registers and the drain's select logic out of the channels. The merge
register's inverters (the scan flop has only QN) had to join its region: left
out, they sat above the column and doubled the nets through its mouth.

With the strip of floorplan 4 the overflow fell to 612 tracks over the
adjusted capacity and none over the real one, with the fullest spot at 133%
in the strip west of the column's mouth (x 80 to 120 um, y 80 to 120 um). The
detailed route converged with no marker in 6.3 minutes for the whole stage.

The lane of floorplan 3, 1.3 times as tall as wide, routed at -25.1 ps at SS
on its own, on the path from ``gather_valid`` into the input clock gate,
against +4.0 ps for the square lane. The lane stayed square.

What is left
------------

- The utilization at the floorplan is 0.557 by the floorplan script and 0.556
  by the utilization check, 0.001 inside the band. The
  west leg sets W, because the rows and a 9.72 um west strip must fit beside
  the notch.
- The south pins stand on 10 M5 tracks (0.48 um) instead of 14, so that the
  132 of them fit in the east leg beside the lanes.

ECO and sign-off
----------------

Run 33 left four nets over the 320 ps slew limit in the flow's reading (up
to 411 ps), all detoured through the strip, and -5.4 ps of setup at SS in
the flow (sign-off's slack check on it read +6.0 ps). The ECO stage repairs on
the extraction of the routed wires. With the route stage's slew margin of 25% of
the limit (80 ps) it took in 59 nets, and routing them again through the strip cost 86 ps of
setup. With a margin of 10% (32 ps) and a second round on the new wires' extraction
(run 34) it ended at +3.0 ps of setup and no slew miss in the flow:

==========================  ========  ========
item (flow, run 33 to 34)   before    after
==========================  ========  ========
setup at SS                 -5.4 ps   +3.0 ps
hold at FF                  +10.6 ps  +12.1 ps
slew and load misses        4         0
cells added                           22
==========================  ========  ========

Sign-off on that layout (run 36) still found one pin over, a buffer input of
the ``scan_en`` tree at 0.339 ns at SS, where the flow reads 168 ps. Both
modes hold ``scan_en`` by case analysis, so the flow's timer gives that tree
no real slews, while sign-off judges every net. An ECO that counted and
repaired slew with ``scan_en`` free (run 37) mended that pin, but sign-off's
slack and electrical checks then found another detoured net at 0.483 ns at
every corner, so it was not kept.

The ``scan_en`` tree
--------------------

Runs 39 to 44 closed that pin. Each was judged by sign-off's slack,
electrical and clocks checks (``--only``), or by the flow's own count of slew
with ``scan_en`` free where the flow already showed a miss. All but run 44
were made from uncommitted scripts on commit e63f580.

=====  ===============================================  ==========  =====================================================
run    change                                           setup, SS   slew with ``scan_en`` free
=====  ===============================================  ==========  =====================================================
39     route stage repairs slew with ``scan_en`` free   +16.1 ps    sign-off: one scan flop's SE at 0.386 ns (SS) and
       before detailed routing; ECO as in run 34                    0.330 ns (TT), a one-load net of 64 um routed 271 um
40     as 39, and the ECO repairs with ``scan_en``      +1.7 ps     flow: a new buffer's input at 421 ps, its net of
       free (three rounds)                                          32 um routed 376 um; rounds went -9.5, -62.8, +1.7 ps
41     as 39, and every buffer of the tree set to       +4.8 ps     flow: 6 pins up to 626 ps; 76 nets detoured against
       BUFx12f before detailed routing                              86 in run 39
42     route of run 33; the ECO sizes the tree's        +2.7 ps     sign-off: a buffer that the ECO's own slew repair put
       drivers over 310 ps to BUFx12f in every round                on a detoured net, at 0.390 ns (SS) to 0.379 ns (FF)
43     as 42, with no global-route reserve on M4 to     +3.1 ps     sign-off: the same pin at 0.380 ns (SS) to
       M7 in the ECO                                                0.363 ns (FF)
44     route of run 33; the ECO sizes the tree's        +3.1 ps     sign-off: electrical passes, worst 0.295 ns at SS;
       drivers in a round of their own, after the                   slack and clocks pass
       held repairs are done (commit 80001ea)
=====  ===============================================  ==========  =====================================================

- **Cause:** the router detours nets at the mouth of the merge column, where
  the strip above the lanes meets the column and the channel west of it. In
  run 39, 86 nets ran more than twice their pins' half perimeter plus 40 um,
  up to 317 um, all between x 70 and 170 um and y 85 and 146 um. Global
  routing ends there 612 tracks over the reserved capacity. A net that is
  routed again there, in the ECO or after a change before detailed routing,
  can take the long way round through the channel between the bank rows.
- **Why buffering failed:** a new buffer makes new nets in the same place,
  and the router detours them too, so each repair moved the miss. The slew on
  such a net is the wire's own: a BUFx12f driver gave 436 ps on the 376 um
  net of run 40.
- **What holds:** on the routed wires of run 36, a BUFx12f in place of the
  BUFx2 that drove the failing net gave 192 ps at its load. Sizing changes no
  net's pins, so only the driver's own nets are routed again. Run 44 sized two
  drivers, routed four nets again, and kept setup and hold as they were
  (+3.1 ps at SS, +12.1 ps at FF in the flow).
- **Left:** the mouth of the merge column is the layout's weak point. A later
  change there (a wider strip, or the lanes' gather pins spread along more of
  their edge) would make ECOs there safer.

The drc check of run 36 passed every rule, V7.M7.EN.1 of the grid's stacked
vias included, on 174 of the 868 windows, and so did another draw of 174
windows (run 38, ``--seed 2``).
