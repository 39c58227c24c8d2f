Top clock tree and first routing
================================

Clock tree
----------

The SRAMs' 20 clock gates are taken off the clock net before the tree is
built, because the tree builder otherwise clocks the SRAMs far ahead of their
registers. The tree (886 LVT buffers from the west pin, 25 ps skew limit,
clock wires on M5 values) is balanced against the lanes' insertion delay from
their timing views. Each SRAM gate is then hung on the built tree at the
point that gives the wanted advance, with a BUFx8 after it: the gate alone
gave the SRAM clock pin about 390 ps of slew.

We built the advance for 100 ps at SS. At 60 ps at SS the advance at FF
fell to 28 to 52 ps, below the 45 ps floor that hold into the SRAMs needs.

=================================  ==============  ==============
figure (placement parasitics)      SS              FF
=================================  ==============  ==============
worst setup slack                  +19.5 ps        +131.8 ps
worst hold slack                   +16.5 ps        +6.6 ps
SRAM clock ahead of its registers  92 to 120 ps    46 to 98 ps
mean register clock arrival        422.5 ps        270.3 ps
port registers from the mean       -10.2 to +7.8   -7.0 to +12.3
hold cells                         1,758 (213 before SRAM inputs)
=================================  ==============  ==============

Routing
-------

Clock nets route on M5 to M7; on lower layers the nets that turn around a
lane had 400 ps of slew at global route and hold at FF failed by 132 ps.
Global routing with reserves of 0.4 on M2, 0.2 on M3 and 0.1 above left 931
tracks over the adjusted capacity and none over the real one; with a quarter
reserved on M4 to M6 it overflowed by about 5,200. The congestion map puts
the hot spots at the foot of the strip that carries slot 1's gather bus
under the lanes and on M6 over the slot 1 bank row.

Repair on the global routes took setup from -161.8 to +40.5 ps at SS and
hold from -59 to +9.2 ps, with 3,403 more hold cells. Detailed routing left
56 markers after 17.5 minutes and 38 after a second pass of 3.8 minutes:
36 M6 shorts along the west edge of the westmost slot 1 bank (x about
165 um) and 2 M4 spacing errors at inverse-memory pins.

Cause and next step
-------------------

More wires must cross west over that bank than M6 and the strip can carry:
with M6 capacity there cut by 35%, global routing overflowed by 4,600 tracks.
Many bank read-data registers also sit outside their bank's channel (114 of
128 for bank 8), and several failing nets run from an SRAM output to such a
register. Gated clock branches that straddle a lane cause most of the extra
hold cells. The fix belongs to the floorplan and placement: a wider strip,
more room west of the slot 1 row, and the read-data registers held in their
channels.

Not run: extraction and routed timing of the top, its GDS and its sign-off.
CI stops the top at the clock tree, and the markers stand in
``signoff/pending``.
