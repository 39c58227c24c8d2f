Top placement: long paths across the L
======================================

The first placement of the top (run 3 in the table) missed 680 ps by 178 ps
with ideal clocks. Every failing path crossed the die in one cycle, because
the two bank rows lie on the two legs of the L, the lanes and the merge
register near the inner corner, and the drain and outbound registers at the
west part of the south edge::

  rst_banks_n                      -> bank clock gate enables     -178.2 ps
  u_scatter.write_bank[0]          -> u_banks.g_bank[5].access    -140.8 ps
  u_scatter.write_bank[0]          -> u_banks.g_bank[5].write     -121.9 ps
  bank 12 read data register       -> drain skid buffer entries   (on a later outline)

Placement runs design repair only, so these figures are the RTL's own.

Fixes
-----

We moved every long path into registers in the RTL, keeping the port
behaviour and the four edges from the bank address register to the lane
input register:

- Every bank request (gather, drain, folded-value write, load) passes two row
  request registers, the second near its row, ahead of the bank address
  register.
- Drain reads are selected per row into a register, then a drain input
  register, then the skid buffer, which grew from five entries to nine.
- Each bank, each row and each block near the banks has its own reset
  register, fed from the synchronizer like the units' own, so no reset
  register fans out across the die.
- The skid buffer's fill and credit counts are formed ahead of `out_ready`,
  which then drives only a two-way select there.

Results on the outline of run 8:

========  ==================================================  ==========  ========
run       change                                              WNS ps      TNS ps
========  ==================================================  ==========  ========
4         RTL before the fixes                                -126.4      -6,380
5         row request registers, per-row drain select,        -37.3       -37.3
          reset copies
6         drain input register, nine-entry skid buffer        +22.4       0
7         skid counts ahead of out_ready                      +37.7       0
8         second row request register                         +33.6       0
========  ==================================================  ==========  ========

The top registers grew from 8,979 to 10,621, in 16 chains of at most 664.

Remaining worst paths (run 8)::

  parser beat_valid          -> slot state                  +33.6 ps  (about 12 logic levels)
  sequencer lane_hit         -> write queue register        +50.3 ps
  bank 13 read data register -> row 1 drain select register +53.1 ps
  bank 15 SRAM               -> read data register          +77.3 ps

Threshold voltage mix, counted by cell name in the netlists of this run
(taps and fill left out): the lane's routed netlist holds 17.8% SLVT cells,
the top's placed netlist 3.1%, and both levels together with two lanes 13.3%,
against at most 32%. No script makes this count yet.

Not checked
-----------

All figures are at SS with ideal clocks and placement parasitics. The clock
tree, the SRAM clock advance, routing and the FF corner were not run at the
top. The utilization of the L is 48.4% against 56%: the lanes as built are
88.56 um squares, which do not fit the band between the bank rows at 56%, so
the outline grew to 360.45 x 275.40 um. This stands in `signoff/pending`.
