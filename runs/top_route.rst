Top routing closed
==================

Cause
-----

The first detailed route of the top (run 15) left 36 M6 shorts along the
west edge of the westmost slot 1 bank. We counted the nets that cross the
line x = 174 um, over that bank, on the routed database. About 2,200 cross
it, against about 1,100 M6 tracks over the bank (the only east-west layer
there) and about 780 in the 16.2 um strip under the lanes:

=========================================================  =====
nets across x = 174 um                                     count
=========================================================  =====
SRAM read data to a read data register placed west of it   614
read data register to gather and drain select logic        about 700
bank array register to register (write data, requests)     208
lane 0 results to the write queue                          140
=========================================================  =====

Each of slot 1's 1,024 read data bits crosses once, whichever side of the
line its register sits, so the demand cannot be placed away. We made the
strip 32.4 um tall (18.36 um more with two lane pairs). A trial that stops
after global routing showed the overflow fall from 931 to 139 tracks over
the adjusted capacity, none over the real one, with the tightest spot at
115% in the merge column.

The detailed route then converged in 2.5 minutes for the whole stage, with
2 M4 spacing markers at the read data pins of the upper inverse tier. Those
pins lie 0.024 um above the memory's lower edge, and the lower memory's
obstruction abutted them. A gap of 0.576 um between the tiers removed both.

First sign-off run
------------------

The whole sign-off run on that layout (run 19, commit a7bd7b5) passed 24
checks and failed six:

- lvs and drc: the merged GDS held the mirrored lane one lane width west of
  its place. The merge named the lane's abstract by a relative path, which
  KLayout looks for beside the DEF, so it placed an empty stand-in of no
  size. All drc markers lay where that copy overlapped the top's cells. The
  abstract is now named by its full path.
- electrical: 49 pins at SS over the 320 ps slew limit, most of them scan
  enables of bank registers, up to 388 ps. Slew is now repaired on the global
  routes with a 25 ps margin.
- crossings: the lanes' scan inputs have a setup false path in mission mode,
  so sign-off took them as asynchronous inputs into the lanes. They are now
  a static crossing in mission mode, with the reason.
- levels: the lane's whole run was not where the top's check looks
  (``build/signoff/fold_lane``).
- record: ``runs/signoff.csv`` had no row for the top yet.

Closing the last misses
-----------------------

Two more rounds changed only the repair on the global routes. The sign-off
run on run 20 (stopped once its timing checks had reported) still found 14
pins over the slew limit at SS, up to 382 ps, on SRAM read data and on the
outputs of hold cells that the last hold repair had put there. Slew is now
repaired again after the last setup repair, and hold after that. On run 22
sign-off's partial run (``--only slack,electrical``) found hold at FF 2.6 ps
short on two scan inputs in the bank array, where the flow had foretold
+4.1 ps, and two pins over slew. Hold is now repaired to a 12 ps margin, with
a slew repair between two hold repairs, and the same partial run on run 23
passes both checks: setup +20.9 ps, hold +10.0 ps.

=====================================  =========  =========  =========  =========  =========
figure                                 run 17     run 18     run 20     run 22     run 23
=====================================  =========  =========  =========  =========  =========
commit                                 cb2eaec    a7bd7b5    eb164e2    31ae955    481ef50
threads                                8          8          6          6          6
router markers                         2          0          0          0          0
global overflow over adjusted tracks   139        139        162        not kept   142
setup at SS (flow, extracted)          +35.1 ps   +60.9 ps   +13.6 ps   +16.9 ps   +23.3 ps
hold at FF (flow, extracted)           +7.3 ps    +8.7 ps    +9.1 ps    +4.1 ps    +10.2 ps
hold at SS (flow, scan_en free)        +12.9 ps   +15.4 ps   +1.2 ps    +8.3 ps    +4.8 ps
setup, sign-off                        not run    +42.8 ps   +21.4 ps   not kept   +20.9 ps
hold, sign-off                         not run    +8.5 ps    +9.0 ps    -2.6 ps    +10.0 ps
pins over slew, sign-off               not run    49         14         2          0
=====================================  =========  =========  =========  =========  =========

The flat timing run over both levels on run 23 passes in both modes at SS
and FF: setup +4.0 ps at SS inside a lane and +19.3 ps at the top's
endpoints, hold +8.0 ps at FF. Runs from run 20 on use 6 threads, the default
of the flow, so that they repeat exactly.

Sign-off of run 23
------------------

The whole sign-off run on run 23 (run 24) passes 28 checks, among them
slack, electrical, clocks, lvs, routing, ir (1.64% on VDD, 1.56% on VSS) and
power (60.7 mW), and the levels check with the lane's own whole run. It
fails drc alone, on four rules that the power grid's stacked vias break:
the core grid's stacks from M5 to the 1.6 um M8 straps leave M6 pads 1.54 um
tall (M6.W.2, 694 markers in the 222 windows that the deck ran), the stacks
from the lanes' M6 pins to the M9 straps leave M7 pads 1.58 um wide
(M7.W.2) with 0.288 um V6 bars 0.034 um apart (V6.S.1-2-3), and 150 V7 cuts
are short of their M7 enclosure (V7.M7.EN.1).

Grid vias
---------

Both stacks now keep their middle pads at minimum width
(``-min_width_layers``). That cleared M6.W.2, M7.W.2 and V6.S.1-2-3 on the
rerouted top (run 25), and its sign-off run (run 26) fails drc on
V7.M7.EN.1 alone: 137 markers, each a 32 nm V7 cut in a 54 nm M7 pad of a
core stack, 11 nm on either side. We stopped those cuts at 19 rows, clear of
the strap's ends (run 27). The same 137 markers stood, and that reroute
missed the slew limit on one scan-enable branch (17 pins, up to 345 ps), so
we went back to the layout of run 25. The next step is a wider M7 pad in the
core stacks.

================================  ==============  ===========
figure (sign-off)                 run 26          run 28
================================  ==============  ===========
commit                            890ce89         e6e1216
setup, func SS                    +84.0 ps        +12.4 ps
hold, func FF                     +2.3 ps         +9.3 ps
pins over slew                    0               17
IR drop VDD / VSS                 2.11% / 2.02%   not kept
power                             60.4 mW         not kept
drc rules failed                  V7.M7.EN.1      V7.M7.EN.1
================================  ==============  ===========

The narrower grid vias raised the top's IR drop from 1.64% to 2.11% on VDD,
within the top's 2.5%. The flat timing run on run 25 passes in both modes at
SS and FF: setup +4.0 ps at SS inside a lane and +59.2 ps at the top's
endpoints, hold +5.8 ps at FF.
