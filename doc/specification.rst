Carlow-FRI specification
========================

Carlow-FRI folds one slice of a STARK codeword, up to 2,048 elements of the
BabyBear quartic extension, through up to three FRI rounds of arity 4 or 8. It
holds two slices in sixteen 256x128 SRAM banks, so one slot can load or drain
while the other folds, and it feeds ``LANES`` identical fold lanes (planned 3)
from a gather crossbar that reads a whole coset from eight banks in one access.
The block is hardened in ASAP7 and closes at 680 ps at SS (0.63 V, 100 C).

The port behaviour is given in the Carlow-FRI interface. This document gives
the arithmetic, the internal organisation, the floorplan and clocking, and the
sizes and margins that the implementation is held to.

Names
-----

============================  ==============================================
item                          value
============================  ==============================================
top module                    ``carlow_fri``, parameter ``LANES`` (1 to 4, planned 3)
hardened partition            ``fold_lane``, ``LANES`` copies, no parameters
clock                         ``clk`` in every mode
modes                         ``func`` (680 ps), ``shift`` (5 ns, ``scan_en`` = 1)
reset                         ``rst_n``, active low, asynchronous at the pin
scan chains                   ``TOP_CHAINS`` = 16, ``LANE_CHAINS`` = 8 per lane
top scan ports                ``SCAN_CHAINS`` = 16 + 8 * ``LANES`` (40 for 3 lanes)
SRAM wrappers                 ``bank_ram`` (16 banks), ``inverse_ram`` (4 macros)
other wrappers                ``clock_gate``, ``reset_sync``
============================  ==============================================

Every module has its own file under ``rtl/`` with the module's name. The lane's
files are listed in ``rtl/fold_lane.f`` and the rest of the top in
``rtl/carlow_fri.f``, in compile order, with paths from the repository root.

Arithmetic
----------

Base field
~~~~~~~~~~

Every base value is a 32-bit Montgomery residue a * R mod p, always canonical
(below p). Multiplication is a 32x32 product followed by Montgomery reduction.
Both reduction constants are shift-and-add constants, so the only full
multiplier in a base product is the 32x32 one.

=====================  ============================  ===========================
constant               value                         note
=====================  ============================  ===========================
p                      0x78000001 (2,013,265,921)    2^31 - 2^27 + 1
R                      2^32
R mod p (one)          0x0FFFFFFE
R^2 mod p              0x45DDDDE3                    conversion into residues
-p^-1 mod 2^32         0x77FFFFFF                    2^31 - 2^27 - 1
11 as a residue        0x37FFFFE9                    not needed in hardware
=====================  ============================  ===========================

Both operands of every base product are canonical. The 64-bit product is then
below p^2, the reduced value is below 2p, and one conditional subtraction of p
makes it canonical. The Karatsuba sums (a0 + a1) are reduced to canonical
before they enter the multiplier for the same reason.

Multiplying a residue by the plain integer 11 gives the residue of 11 times
the value, so the factor 11 in the extension is a shift-and-add (8 + 2 + 1)
followed by a reduction of a 35-bit value, with no base product.

Extension and tower
~~~~~~~~~~~~~~~~~~~

The extension is F_p[X]/(X^4 - 11), packed as four 32-bit coefficients with
the constant term in bits 31:0. 11 is not a square mod p, and p = 1 mod 4, so
X^4 - 11 is irreducible. We multiply it as a tower of two quadratic extensions,
the same decomposition that is used for the composite-field S-box of AES
(Bertoni and Breveglieri, Advanced Encryption Standard and Mode of Operation,
section HW Implementation):

- F_p2 = F_p[Y]/(Y^2 - 11), and F_p4 = F_p2[X]/(X^2 - Y).
- An element a0 + a1 X + a2 X^2 + a3 X^3 is A0 + A1 X with A0 = a0 + a2 Y and
  A1 = a1 + a3 Y.
- An F_p2 product takes three base products: t0 = a0 b0, t1 = a1 b1 and
  t2 = (a0 + a1)(b0 + b1), giving c0 = t0 + 11 t1 and c1 = t2 - t0 - t1.
- An F_p4 product takes three F_p2 products: P0 = A0 B0, P1 = A1 B1 and
  P2 = (A0 + A1)(B0 + B1), giving C0 = P0 + Y P1 and C1 = P2 - P0 - P1.
  Multiplying by Y is (u0 + u1 Y) Y = 11 u1 + u0 Y.
- An extension element times a base value is two multiplier cycles, with the base
  value as an F_p2 operand whose Y coefficient is zero.

We checked the tower product against the direct product of the reference
model on 2,000 random pairs.

Fold
~~~~

A coset of k values v_l (l < k) with coset-shift inverse x^-1 folds to

- d_j = (1/k) * sum over l of v_l * w_k^(-j l), for j < k,
- z = beta * x^-1,
- out = sum over j of d_j * z^j, evaluated by Horner's rule,

with w_k = 31^((p-1)/k) mod p. The arithmetic is exact, so the 1/k scale may be
applied anywhere in the chain, and the RTL matches the reference model bit for
bit. The twiddles are base-field constants:

=====  ===================  ==============================================
k      w_k (standard form)  w_k^-j as residues, j = 0 .. k-1
=====  ===================  ==============================================
4      1728404513           0FFFFFFE 5BC72AF0 68000003 1C38D511
8      1592366214           0FFFFFFE 02EC07F3 5BC72AF0 3A7AD672
                            68000003 7513F80E 1C38D511 3D85298F
=====  ===================  ==============================================

The residue of 1/k is R/k, which is 2^30 for k = 4 and 2^29 for k = 8. A
multiplication by it is therefore log2(k) halvings mod p (shift right, after
adding p when the value is odd), and the lane may scale without using the
multiplier.

Data layout
-----------

Banks
~~~~~

Banks 0 to 7 hold slot 0 and banks 8 to 15 hold slot 1. A round whose input
holds n elements (a power of two, 8 to 2,048) keeps element i in bank
i / (n/8) of its slot at address i mod (n/8). Let G = n/8, the number of
gathers of the round. A gather reads one address a (a < G) in all eight banks
of the slot:

- Arity 8: element j (bank j) is value v_j of coset a.
- Arity 4: banks 0, 2, 4, 6 hold coset a and banks 1, 3, 5, 7 hold coset
  a + G, so element 2l is v_l of coset a and element 2l + 1 is v_l of coset
  a + G.

In-place writes
~~~~~~~~~~~~~~~

The folded value of coset c, with output length n' = n/k, is written to bank
c / (n'/8) at address c mod (n'/8). When n' is below 8 (last round only) it is
written to bank c at address 0. A round input below 8 elements is illegal.

The write never lands on an element that is still to be read:

- Arity 8: coset c is read at address a = c and written at c mod (G/8), which
  is at most a.
- Arity 4: cosets a and a + G are both written at a mod (G/4), because G is a
  multiple of G/4, and that is at most a.
- n' below 8: every write goes to address 0, which is the first address read.
- Gathers of one round go in ascending address order and each address is read
  once in all eight banks. A result leaves its lane after the read of its own
  gather, so every address that receives a write has been read already.

Distinct cosets map to distinct bank and address pairs, so no result overwrites
another. The output of round r is already in the layout of round r + 1's input,
and the drain reads it in natural order with the same mapping.

A top-level assertion flags any write to an address of the folding slot that
has not yet been gathered in its round.

Inverse memories
~~~~~~~~~~~~~~~~

Each slot has two 256x64 inverse memories. A 64-bit word holds two coset-shift
inverses, and one word is read with each gather:

- Arity 8: gather a needs word a >> 1, half a[0] (word w is {coset 2w + 1,
  coset 2w}).
- Arity 4: gather a needs word a, which is {coset a + G, coset a}.

An INVERSES beat b carries exactly words 2b (bits 63:0) and 2b + 1 (bits
127:64) at both arities. The parser never stalls, so beats can arrive on every
edge and two words must be written per beat. We therefore interleave every
round over the slot's two memories: word w goes into memory w[0] at address
base + (w >> 1), and a beat writes both memories at the same address in one
cycle. A gather reads one word from one memory.

=====  ====  ===========================  =====================================
round  base  words per memory (at most)   worst case
=====  ====  ===========================  =====================================
1      0     128                          n = 2,048, arity 4: 256 words
2      128   32                           n = 512, arity 4: 64 words
3      192   8                            n = 128, arity 4: 16 words
=====  ====  ===========================  =====================================

The bases are decoded from the round number alone (bit 7 for rounds 2 and 3,
bit 6 for round 3). At most 168 of the 256 words of each memory are used. INVERSES are written only
while the slot is CONFIGURED and read only while it is FOLDING, so reads and
writes never meet.

Slots and packets
-----------------

Packet formats, legality and the dropping rules are given in the Carlow-FRI
interface (sections Inbound packets, Dropped packets and Slot states). Inside
the block each slot holds the following state.

=================  ========  ===================================================
register           width     content
=================  ========  ===================================================
state              3         FREE, CONFIGURED, LOADING, READY, FOLDING, DRAINING
round              2         current round (READY, FOLDING, DRAINING)
configuration      9         log2 of the slice length, round count, arity per round
inverses held      3         one flag per round, cleared whenever the slot enters FREE
challenge          3 x 128   beta per round
challenge present  3         one flag per round, cleared whenever the slot enters FREE
load counter       11        DATA beat index while LOADING
=================  ========  ===================================================

Bank use depends only on the slot's state, so the two slots never compete for
a bank:

============  ==================================  ================================
state         reads                               writes
============  ==================================  ================================
LOADING       none                                one element per DATA beat
FOLDING       gathers, eight banks at once        fold results from the write queue
DRAINING      drain, one bank per beat            none
============  ==================================  ================================

A CHALLENGE is refused for a round above the slot's round count, and every
challenge-present and inverses-held flag is cleared when the slot enters FREE.
A challenge or an inverse table from an abandoned slice therefore never serves
the next one, and each slice brings its own.

A slot leaves DRAINING at the edge after the drain's last bank read. The last
element still passes the read data register, the skid buffer and the outbound
register, so the new state (READY(r + 1) or FREE) is set at least three edges
before ``out_last`` of that round can be taken. The parser reads the state
through at most one register, so a CONFIG header accepted on the edge after
``out_last`` always finds the slot FREE.

Round sequencer
---------------

Round context
~~~~~~~~~~~~~

The sequencer keeps one round context per slot, so one slot's rounds 2 and 3
can fold beside the other slot's round 1.

================  =======  ================================================
field             width    content
================  =======  ================================================
address counter   8        next gather address, 0 to G - 1
result counter    10       results written, up to n/k
beta              128      copied from the challenge register at round start
arity             1        1 for arity 8
log length        4        log2 of the round input length n
================  =======  ================================================

Round r starts when the slot is READY(r) and the challenge of round r is
present. It finishes with its last write (result counter equal to n/k), and the
slot then drains. Round r + 1 starts only after the drain of round r has read
all of its output, because it overwrites that output in place.

Gather slots
~~~~~~~~~~~~

A free-running 6-bit frame counter gives each lane one gather slot per
64-cycle frame, at frame cycle floor(l * 64 / LANES) for lane l.

=====  ==================
LANES  gather slots
=====  ==================
1      0
2      0, 32
3      0, 21, 42
4      0, 16, 32, 48
=====  ==================

Each lane slot is filled from the slot whose slice was loaded first (slot 0
on a tie), among slots that are READY with the challenge present or FOLDING.
If neither slot has a gather to start, the lane slot stays empty. Two gathers to
one lane are therefore always a multiple of 64 cycles apart. Within a round,
gathers go in ascending address order, whichever lane takes them.

Gather path
~~~~~~~~~~~

A gather takes exactly four edges from the bank address register to the lane
input register. The sequencer decides in lane l's slot cycle and loads the
address registers at the edge t that ends it.

======  =================================  ==========================================
edge    register                           content
======  =================================  ==========================================
t       bank address registers (8 banks)   address a, read access, beside each bank
        inverse memory address register    word address, memory select
t + 1   SRAMs sample the address           banks and one inverse memory read
t + 2   read data registers                128 bits beside each bank, 64 beside the
                                           inverse memory
t + 3   merge register (common)            1,024-bit gather of the chosen slot, beta,
                                           both inverses, arity, both tags,
                                           ``gather_valid`` of lane l
t + 4   lane input register                inside ``fold_lane``
======  =================================  ==========================================

The merge register serves all lanes, and only one lane's
``gather_valid`` is set. For arity 8 the merge register places the selected
half of the inverse word in ``gather_inverse[31:0]``. The tags are
{slot, bank[2:0], address[7:0]} of each coset's output position, computed by
the in-place rule.

Write queue
~~~~~~~~~~~

Every fold result, with its tag, enters a write queue of 2 * ``LANES`` entries.
The queue head is written to its bank through the write register beside the
bank, in a cycle in which that bank is not read. Reads take precedence.

The queue never fills:

- A lane makes at most two results per frame, at least two cycles apart, so at
  most 2 * ``LANES`` results arrive per frame and at most ``LANES`` in one cycle.
- Writes go only to FOLDING slots. Such a bank is read only by gathers, which
  come at most once per lane slot, at least 16 cycles apart. The head therefore
  waits at most one cycle.
- The queue retires one write per cycle otherwise, so its occupancy stays at
  or below ``LANES`` + 1.
- Split into two entries per lane, the same holds per lane: a result waits at
  most ``LANES`` + 1 cycles, and the lane's next result after its second one
  comes a frame later.

An assertion flags an arrival at a full queue.

Drain and outbound path
~~~~~~~~~~~~~~~~~~~~~~~

Finished rounds drain in the order in which they finished, slot 0 first when
both finish on the same edge. The drain reads the round's n' elements in
natural order, one bank read a beat, into a skid buffer. The outbound path
sends the header beat (type 5, slot, round - 1, count n') and then the
elements, with ``out_last`` on the last.

The drain starts a read only when the skid buffer has room for it, counting
the reads in flight. The skid buffer holds at least one entry more than the
edges from the departure of a beat to the arrival of the read that replaces it.
With the path as planned (address register, SRAM, read data register, skid
write) that is five entries, and every register added to the path adds one.

``out_ready`` drives the load enables of the ``out_valid``, ``out_data`` and
``out_last`` registers and the skid buffer's read pointer directly. Every other
use of it takes the registered copy beside the pin.

Fold lane
---------

Ports
~~~~~

Every input and output of ``fold_lane`` is registered inside the lane.

========================  ====  ====================================================
port                      dir   function
========================  ====  ====================================================
``clk``                   in    clock
``rst_n``                 in    synchronous reset from a top register, registered again inside
``gather_valid``          in    one-cycle pulse, a gather is on the bus
``gather_data[1023:0]``   in    element j (bits 128j + 127 : 128j) from bank j
``gather_arity8``         in    1 for one arity-8 coset, 0 for two arity-4 cosets
``gather_beta[127:0]``    in    challenge of the round
``gather_inverse[63:0]``  in    x^-1 of the first coset in [31:0], of the second in [63:32]
``gather_tag[23:0]``      in    first result's tag in [11:0], second's in [23:12]
``fold_valid``            out   one-cycle pulse per result
``fold_data[127:0]``      out   folded element
``fold_tag[11:0]``        out   tag of that result, unchanged
``scan_en``               in    scan enable and test enable of the lane's clock gates
``scan_in[7:0]``          in    scan chain inputs
``scan_out[7:0]``         out   scan chain outputs, tied to 0 in RTL
========================  ====  ====================================================

A lane takes a gather every 64 cycles, sustained, at either arity and mixed
freely, with no flush. It gives one result per arity-8 gather and two per
arity-4 gather (first coset, then second), at a fixed latency of at most 320
cycles, with the pulses of one lane at least two cycles apart.

Work per gather
~~~~~~~~~~~~~~~

The lane has one F_p2 Karatsuba multiplier (three base products a cycle, fully
pipelined), which every product of the fold uses. An extension product takes
three multiplier cycles, one per F_p2 product.

==========================  ===============  ===============
work                        arity 8 cycles   arity 4 cycles
==========================  ===============  ===============
z = beta * x^-1             2                4 (two cosets)
IDFT twiddles               10 (5 products)  4 (2 products)
Horner steps                21 (7 steps)     18 (2 x 3 steps)
1/k scale                   0 (halvings)     0 (halvings)
total per 64-cycle frame    33               26
==========================  ===============  ===============

The multiplier is busy about half of the frame. Nine parallel base products
would double the lane's size for no throughput, because the frame is set by the
gather rate.

Horner loop
~~~~~~~~~~~

A canonical extension product is about 4.9 ns of logic at SS, about ten
stages of 500 ps. With the three multiplier cycles, the combination of the
F_p2 products and the addition of d_j, one Horner step cannot close in eight
cycles. The lane interleaves independent Horner chains, either two gathers in
flight or the even and odd halves of a coset in z^2, so that each chain's loop
may take up to 16 cycles. Seven dependent steps at 16 cycles take 112 cycles,
which two gathers in flight cover in two frames.

The lane holds an input register, an IDFT stage and double-buffered
coefficient registers, so the IDFT of one gather overlaps the Horner passes of
the previous one.

Frame schedule
~~~~~~~~~~~~~~

The cycle-by-cycle frame table (multiplier use, chain interleave, loop length and
latency) is kept in the comments of the lane RTL. Its latency and loop length
are entered here once the lane RTL is in the repository.

Reset
-----

The block has one clock and one reset, so a reset always clears the whole
block. ``rst_n`` is synchronized by ``reset_sync`` (two flops), and its output
``rst_sync_n`` is distributed through one register stage per unit and one more
inside each lane. No flop has an asynchronous reset. Only control registers
(valids, states, counters, flags) are reset.

For ``rst_n`` sampled low at L consecutive edges starting at edge E, the levels
are held in reset at these edges:

========================================  =====================  ===================
level                                     reset taken from       held at edges
========================================  =====================  ===================
``in_ready``, ``out_valid``,              ``rst_sync_n``         E + 2 .. E + L + 1
``status_error`` registers
parser, sequencer, bank side,             one register per unit  E + 3 .. E + L + 2
drain and outbound, lane reset drivers
lane control registers                    the lane's register    E + 4 .. E + L + 3
========================================  =====================  ===================

The port edges follow from the first row and match the Carlow-FRI interface
(section Reset). Beats are taken up to edge E + 2 and go to a parser that is in
reset at E + 3. ``in_ready`` rises after edge F + 3, where F is the first edge
that samples ``rst_n`` high again, which is the edge at which the units run
again. The lanes run from F + 4, long before their first gather.

The minimum reset is ``rst_n`` low at four consecutive edges:

- A transfer started before the reset must meet a receiver that is in reset.
  A lane's result can still leave it at E + 3 and reach the write queue at
  E + 4, so the units must still be in reset at E + 4 (L at least 2).
- With L at least 3 all three levels are in reset together at edge E + 4, so
  no level runs with a neighbour that still holds state from before the reset.
- One more edge covers a fall of the asynchronous ``rst_n`` too close to an edge
  to be sampled reliably.

Every clock gate's enable includes its unit's reset (enable = load or not
reset), so each of these edges reaches the registers behind the gates. A reset
leaves both slots FREE, every challenge flag clear and the lanes empty. The
first beat accepted after reset is always a header, and the sender must abandon
a packet that the reset cut. The bank and inverse memory contents are not
cleared and are not read before they are written again.

Scan
----

Full mux-D scan uses SDFH flops, which have only an inverting output, so a
chain may invert. The scan ports stand in the RTL with ``scan_out`` tied to 0,
and the flow replaces the flops and stitches the chains by placement.

- The top has 16 chains. Lane l brings its 8 chains through its own scan
  ports to top bits 16 + 8l to 16 + 8l + 7.
- No chain is longer than 800 flops, so the top may hold at most 12,800 scan
  flops and a lane at most 6,400.
- In ``shift`` the clock runs at 200 MHz with ``scan_en`` at 1. ``scan_en`` is
  every clock gate's test enable, so every gate, the SRAM gates included, is
  open during shift. ``scan_en`` has its own buffer tree.

Clock gating
------------

Registers that load together sit behind one ``clock_gate``. Groups below about
eight flops are not gated.

==================================  ======================================
group                               enable (each or not reset)
==================================  ======================================
each SRAM                           its access, registered one cycle ahead
bank read data register             read of that bank one cycle earlier
bank write register                 write from the queue or a DATA beat
merge register                      a gather that loads it at t + 3
challenge and inverses-held fields  their packet beat
round context                       round start
write queue entries                 entry write
skid buffer entries                 entry write
lane pipeline stages                stage load
==================================  ======================================

The kit's SRAM Liberty charges 1.345 pJ on each clock edge, whatever
``ce_in`` is, so an ungated SRAM would draw about 4 mW at 1.47 GHz.

Clocking
--------

Clock tree
~~~~~~~~~~

The clock enters on the west edge at mid-height. A trunk runs to the centre of
the L, with branches to the two bank rows, the lanes, the port registers and
the band logic. The top's tree balances against each lane's internal insertion
delay from the lane's timing view. Port registers sit within 30 ps of the mean
clock arrival.

SRAM clock timing
~~~~~~~~~~~~~~~~~

The clock of each SRAM arrives about 60 ps before the clock of its bank-side
registers. The SRAMs need 50 ps of hold on every input, 55 ps with the 10%
derate of a typical-only view, on about 2,500 input pins. An early SRAM clock
meets that hold without a buffer on each pin. The address and write-data
paths, which run only a few microns from the register beside the bank to the
pin, pay for it in setup.

The table gives SRAM input hold with s as the delay of the SRAM clock after
its registers' clock (negative when early), 8 ps of hold uncertainty and the
register's clock-to-output at a load of about 6 fF. The late rows are before
OCV and the early rows use the 5% early derate.

===========  ======  ========  ==========================  ===================  ===========
arrangement  corner  s         needed (55 + 8 + s)         clock-to-output      slack
===========  ======  ========  ==========================  ===================  ===========
late         SS      +60 ps    123 ps                      76 to 90 ps          -33 to -47
late         FF      +33 ps    96 ps                       43 to 47 ps          about -50
early        SS      -110 ps   -47 ps (met by any path)    72 after derate      about +120
early        FF      -60 ps    3 ps                        41 ps after derate   about +35
===========  ======  ========  ==========================  ===================  ===========

A late SRAM clock fails hold by at least 33 ps on every address, data and
control pin, and its repair would take thousands of hold buffers in the 15 um
channels. The early one passes at both corners.

The advance is made by taking each SRAM's clock gate from the bank branch
ahead of the bank-side register subtree. It scales with the tree, whose delays
at FF are about 0.55 of those at SS, so we build it for 60 ps at FF, which
gives about 110 ps at SS. It must stay at least 45 ps at FF and at most 150 ps at SS.

SRAM setup and read paths at SS with an advance of 110 ps (5% OCV, SRAM figures
with the 10% derate):

==============================  ==========================================  ========
path                            budget                                      slack
==============================  ==========================================  ========
register to SRAM address/data   680 - 110 - 55 setup - 20 = 495 ps,         about
                                used about 110 ps                           +385 ps
register to SRAM clock gate     680 - 110 - 35 gate - 30 setup - 20         about
enable                          = 485 ps, used about 110 ps                 +375 ps
SRAM to read data register      arrives -110 + 240 + 15 = 145 ps,           about
                                needed by 680 - 25 - 20 = 635 ps            +490 ps
==============================  ==========================================  ========

The read path gains the advance. With the SRAM clock 60 ps late it would have
about 320 ps of slack. These SRAM figures rest on the typical-only SRAM view and are
estimates. The advance is measured on the placed design at both corners, per
bank, and the hold and setup checks at SS and FF are the proof.

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

================================================  ===========
item                                              SS
================================================  ===========
period                                            680 ps
clock-to-output (SDFHx1, LVT)                     76 to 90 ps
setup                                             about 25 ps
setup uncertainty                                 20 ps
OCV (5% on data and the non-common clock path)    about 35 ps
left for logic and wire                           about 510 ps
================================================  ===========

We budget 500 ps of logic and wire per stage. A 32x32 multiply takes several
stages. The expected critical paths are the multiplier stages and the gather
hop from the read data registers to the merge register.

Port budgets
~~~~~~~~~~~~

=======================================  ==========  =========================================
ports                                    outside     inside
=======================================  ==========  =========================================
``in_valid``, ``in_data``, ``in_last``   305 ps      330 ps to the port register after setup
``in_ready``                             305 ps      355 ps from the clock pin to the port
``out_valid``, ``out_data``,             270 ps      390 ps from the clock pin to the port
``out_last``, ``status_error``
``out_ready``                            270 ps      365 ps to the outbound load enables
=======================================  ==========  =========================================

The ready signal of each stream crosses the same channel as its data, so it
gets that interface's delay. Every stream port meets one register next to its
pin, except ``out_ready``, whose 365 ps cover a buffer tree to 130 load
enables and the skid pointer. The inside figures include the clock's insertion
delay to the port registers. Scan ports are timed in ``shift`` only.

Lane boundary
~~~~~~~~~~~~~

``fold_lane`` is registered on both sides of its boundary. The lane's
constraints give its inputs and outputs 60% of the period outside (408 ps),
which leaves 272 ps inside. The merge register's fan-out to the lanes uses the
outside share. A flat timing run over both levels checks the split.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a bounding box W x H with a notch of W/3 by H/2 at the
north-east, which the Merkle-hash tile fills. The notch is blocked on every
layer and holds no rows.

====================================  ===========================================
quantity                              value
====================================  ===========================================
standard cells, both levels           about 14,000 um2 (80,000 cells)
macros                                25,281 um2 (16 x 1,404.5 + 4 x 702.2)
utilization                           56% of the L
L area                                (14,000 + 25,281) / 0.56 = about 70,000 um2
W x H                                 336 x 250 um, notch 112 x 125 um
L area check                          84,000 - 14,000 = 70,000 um2
====================================  ===========================================

The cell area assumes about a third of the cells are scan flops (0.36 um2
each) and the rest average about 0.08 um2. Utilization counts all standard
cells at both levels and all macros, over the L, on the netlist after scan
insertion. W and H are a starting point. The outline is fixed at RTL freeze,
scaled at this aspect ratio to the cell area then measured. W is kept a
multiple of three sites (0.054 um) and H a multiple of two rows (0.27 um), so
the notch edges fall on the grid.

Bank rows
~~~~~~~~~

A bank is 16.72 um wide and 84 um tall, with all of its pins on its west edge
(M4). Banks are placed in mirrored pairs, FN on the left and N on the right,
whose pin edges face a common channel of 15 um. The channel holds the
bank-side registers of both banks (about 530 flops, about 195 um2 of the
1,260 um2) and the routing to 2 x 267 pins at a 0.31 um pitch.

=====================  ================================================
quantity               value
=====================  ================================================
pair width             2 x 16.72 + 15 = 48.4 um
row of eight banks     4 x 48.4 = 193.8 um by 84 um
slot 0 row             north edge of the west leg (224 um wide), 30 um
                       left for gaps between pairs
slot 1 row             south edge of the south leg, at its east end,
                       leaving about 140 um of the south edge to the west
band between rows      about 78 um tall, from y of about 86 to 164 um
=====================  ================================================

Placement
~~~~~~~~~

- The lanes sit in the band between the rows, next to the inner corner, at
  about equal wire length from both rows. A lane is about 3,500 um2 of cells
  and about 5,000 um2 of outline at 70%.
- The merge register sits between the rows and the lanes, where both 1,024-bit
  gather buses end. Only the scatter, load and drain buses pass the inner
  corner. The longest gather hop, from the west end of slot 0's row to the
  merge register, is about 290 um.
- The inverse memories (16.72 x 42 um) sit beside the sequencer, near the lanes.
- The parser sits near the inbound pins on the west edge. The drain and
  outbound registers sit near the outbound pins on the west part of the south
  edge, clear of slot 1's row.

Pins
~~~~

=============  ===================================================  =====  ============
edge           pins                                                 count  mean pitch
=============  ===================================================  =====  ============
west           inbound stream (131), ``clk``, ``rst_n``, scan (81)  214    1.2 um
south, west    outbound stream (131), ``status_error``              132    1.05 um
part
=============  ===================================================  =====  ============

No pin is placed on either edge that faces the notch, and none on the north or
east edges.

Layers
~~~~~~

- Signals use M1 to M7. ``fold_lane`` routes its signals on M1 to M6, so that
  the top can cross it on M7.
- The power grid uses M1 and M2 rails, sparse M5 and M6 straps that also cross
  the macros' M4 supply pins, and the main mesh on M8 and M9.

Power and IR drop
-----------------

The static IR limit of 3% per rail is divided between the levels, because their
drops add.

=============  =========  ============  ==============================
level          share      at 0.7 V      fed from
=============  =========  ============  ==============================
``fold_lane``  0.5%       3.5 mV        its own supply pins
top            2.5%       17.5 mV       M9 points on a 50 um pitch
=============  =========  ============  ==============================

The M9 supply points stand for the chip's bumps. The top carries the SRAMs and
the long supply paths of the L, so it takes the larger share. Sign-off adds
1.5 mW per bank and 0.5 mW per inverse memory to the SRAM power that the
Liberty and the workload give. The power estimate is in the integration notes.

Sizes
-----

- Cells: about 20,000 per lane and 20,000 at the top, 80,000 in all with three
  lanes. After the first synthesis ``LANES`` is set, within 1 to 4, to the value
  that comes nearest 80,000, and a tie goes to more lanes. The lane is never
  shrunk to fit, and no logic is added to reach a size. Hold buffers and
  repair cells at the top are counted apart from the synthesized count.
- Scan flops: about 9,500 at the top against a ceiling of 12,800. A lane is
  estimated at 6,000 to 7,000 flops (input register 1,240, coefficient
  registers 2,050, multiplier pipeline about 2,200, Horner state about 1,000)
  against a ceiling of 6,400, so the lane's flop count is checked at its first
  synthesis.
- Threshold voltage: LVT for registers and the clock tree, SLVT only where
  timing needs it, at most 32% of the cells at each level and overall.

Throughput
----------

A lane folds an arity-8 coset in 64 cycles and an arity-4 coset in 32 (two
cosets per gather).

=============================  ================  ================
slice of 2,048 elements        arities 8, 8, 8   arities 4, 4, 4
=============================  ================  ================
cosets folded                  256 + 32 + 4      512 + 128 + 32
                               = 292             = 672
gathers                        292               336
cycles with 3 lanes busy       6,229             7,168
inbound beats per slice        about 2,130       about 2,230
outbound beats per slice       295               675
=============================  ================  ================

The load of the next slice goes to the other slot while this one folds, and
takes about a third of the fold time. Round 1 alone at arity 8 takes 256
gathers, 86 frames or about 5,500 cycles with three lanes.

The testbench's workload run sends 2,048-element slices back to back: each slot
is reloaded as soon as it is FREE, challenges are sent at once and
``out_ready`` stays high. It runs arities 8, 8, 8 for one figure and 4, 4, 4
for the other, and prints ``FIGURE arity8_coset_cycles`` and
``FIGURE arity4_coset_cycles``. Each figure is the number of cycles between the
round-1 output headers of the first and the last slice, times ``LANES``,
divided by the cosets folded per slice (292 or 672) times the number of slices
less one. With the lanes never idle the figures read 64.0 and 32.0. The
specification's limits are at most 66 and at most 33. The run also prints the
lanes' idle slot count.

Changes from the architecture plan
----------------------------------

- The SRAM clocks are early against their bank-side registers instead of late,
  because a late SRAM clock fails hold on every SRAM input pin (see SRAM clock timing).
- The two inverse memories of a slot hold alternate words of every round
  instead of one memory for round 1 and the other for rounds 2 and 3, because
  an INVERSES beat carries two words and beats may come on every edge.
- Every challenge flag of a slot clears when it enters FREE, and a challenge
  for a round above the round count is refused, so a challenge never outlives
  its slice.
- A slot becomes FREE when its drain's last bank read is done, before
  ``out_last`` is offered, and the first beat after reset is always a header.
- The 1/k scale is done by halvings mod p instead of a base product.
