Carlow-FRI specification
========================

Carlow-FRI folds one slice of a STARK codeword, up to 2,048 elements of the
BabyBear quartic extension, through up to three FRI rounds of arity 4 or 8. It
holds two slices in sixteen 256x128 SRAM banks, so one slot can load or drain
while the other folds, and it feeds ``LANES`` identical fold lanes (two in this
design) from a gather crossbar that reads a whole coset from eight banks in one
access. The block is hardened in ASAP7 and closes at 680 ps at SS (0.63 V,
100 C).

The port behaviour is given in the Carlow-FRI interface. This document gives
the arithmetic, the internal organisation, the floorplan and clocking, and the
sizes and margins that the implementation is held to.

Names
-----

============================  ==============================================
item                          value
============================  ==============================================
top module                    ``carlow_fri``, parameter ``LANES`` (1 to 4, set to 2)
hardened partition            ``fold_lane``, ``LANES`` copies, no parameters
clock                         ``clk`` in every mode
modes                         ``func`` (680 ps), ``shift`` (5 ns, ``scan_en`` = 1)
reset                         ``rst_n``, active low, asynchronous at the pin
scan chains                   ``TOP_CHAINS`` = 16, ``LANE_CHAINS`` = 8 per lane
top scan ports                ``SCAN_CHAINS`` = 16 + 8 * ``LANES`` (32 for two lanes)
bank request stages           ``REQUEST_STAGES`` = 2, in ``carlow_pkg``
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

The residue of 1/k is R/k, which is 2^30 for k = 4 and 2^29 for k = 8, so the
scale needs no multiplier. The lane divides each coefficient of a result by k
in one step, as (v + t * p) / k with t = -v mod k, which is exact and below p.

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

No write address is above the address at which its coset was read:

- Arity 8: coset c is read at address a = c and written at c mod (G/8), which
  is at most a.
- Arity 4: cosets a and a + G are both written at a mod (G/4), because G is a
  multiple of G/4, and that is at most a.
- n' below 8: every write goes to address 0, which is the first address read.

The write therefore never lands on an element that is still to be read,
because the banks see gathers and writes in the order in which they leave the
sequencer and the write queue:

- Gathers of one round go in ascending address order, and each address is read
  once in all eight banks.
- Gathers, drain reads, fold writes and DATA loads all pass the same two row
  request registers to the bank address register, so a gather and a write
  decided in the same cycle reach the bank on the same edge.
- The write queue yields at every lane slot at which the write's slot may be
  gathered, so a gather and a write of one slot never enter the row request
  registers together. A row takes at most one request a cycle, which an
  assertion beside each row checks.
- A result leaves its lane long after its own gather has read the banks. The
  write-order assertion checks at the write register that the address is below
  the count of gathers already issued in the round, and every gather issued up
  to that edge reaches its SRAM before the write does.

Distinct cosets map to distinct bank and address pairs, so no result overwrites
another. The output of round r is already in the layout of round r + 1's input,
and the drain reads it in natural order with the same mapping. The round's last
write reaches its SRAM at least four edges before the drain's first read of
that round, because the round finishes only when that write has been counted.

Inverse memories
~~~~~~~~~~~~~~~~

Each slot has two 256x64 inverse memories. A 64-bit word holds two coset-shift
inverses, and one word is read with each gather:

- Arity 8: gather a needs word a >> 1, half a[0] (word w is {coset 2w + 1,
  coset 2w}).
- Arity 4: gather a needs word a, which is {coset a + G, coset a}.

An INVERSES beat b carries exactly words 2b (bits 63:0) and 2b + 1 (bits
127:64) at both arities. The parser never stalls, so beats can arrive on every
edge and two words must be written per beat. Every round is therefore
interleaved over the slot's two memories. Word w goes into memory w[0] at
address base + (w >> 1), so a beat writes both memories at the same address in
one cycle, bits 63:0 to the slot's first memory and bits 127:64 to its second.
A gather reads one word from one memory.

=====  ====  ===========================  =====================================
round  base  words per memory (at most)   worst case
=====  ====  ===========================  =====================================
1      0     128                          n = 2,048, arity 4: 256 words
2      128   32                           n = 512, arity 4: 64 words
3      192   8                            n = 128, arity 4: 16 words
=====  ====  ===========================  =====================================

The bases are decoded from the round number alone (bit 7 for rounds 2 and 3,
bit 6 for round 3). At most 168 of the 256 words of each memory are used.

The memory, half and word address of a gather are worked out from the issue
register's address, round and arity beside the inverse memories. The request
then passes two request registers, like a bank request, so the inverse address
register loads on the same edge as the bank address registers. For arity 8 the
inverse read register places the selected half of the word in both halves, so
the lane finds the coset's inverse in ``gather_inverse[31:0]``. INVERSES are
written only while the slot is CONFIGURED and read only while it is FOLDING,
so reads and writes never meet, and an assertion beside each memory checks it.

Slots and packets
-----------------

Packet formats, legality and the dropping rules are given in the Carlow-FRI
interface (sections Inbound packets, Dropped packets and Slot states). Inside
the block the parser holds each slot from FREE until its DATA packet ends, and
the round sequencer holds it from then until the drain of its last round. The
states of the interface map onto the two state registers as follows:

==================  ===================  ===================
interface state     parser state         sequencer state
==================  ===================  ===================
FREE                FREE                 IDLE
CONFIGURED          CONFIGURED           IDLE
LOADING             LOADING              IDLE
READY(r)            ACTIVE               READY, round r
FOLDING(r)          ACTIVE               FOLDING, round r
DRAINING(r)         ACTIVE               DRAINING, round r
==================  ===================  ===================

The parser keeps these registers per slot:

=================  ========  ===================================================
register           width     content
=================  ========  ===================================================
state              2         FREE, CONFIGURED, LOADING, ACTIVE
configuration      9         log2 of the slice length, round count, arity per round
round sizes        24        log2 of each round's input length and INVERSES length
inverses held      3         one flag per round
challenge present  3         one flag per round
=================  ========  ===================================================

The round sizes are worked out when CONFIG is written, so the header checks of
later packets compare exponents only. Both flag sets rest at zero while the
slot is FREE. The beat counters of the packet in progress (remaining length,
bank and address of the next payload beat) are shared by both slots.

The parser marks a slot ACTIVE once it has checked the last DATA beat, and the
sequencer takes it as READY for round 1 one edge later. Every packet
decision therefore lands in registers beside the parser. DATA beats reach the
banks only while their slot is LOADING, which an assertion in the parser
checks.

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
the next one, and each slice brings its own. A challenge register is loaded
only while its present flag is clear and is read by gathers only while the
flag is set, so a round's beta cannot change once the round has started.

The sequencer leaves DRAINING on the edge that ends the cycle in which the
drain decides its last bank read, and after the last round it returns the slot
with a registered pulse, so the parser's state is FREE one edge later. The
last element then still passes eight registers before it reaches the outbound
register at edge D + 8 (see Drain and outbound path), so the slot is FREE at
least eight edges before ``out_last`` of that round can be taken. A CONFIG header accepted
on the edge after ``out_last`` always finds the slot FREE.

Round sequencer
---------------

Round context
~~~~~~~~~~~~~

The sequencer keeps one round context per slot, so one slot's rounds 2 and 3
can fold beside the other slot's round 1.

================  =======  ================================================
register          width    content
================  =======  ================================================
state             2        IDLE, READY, FOLDING, DRAINING
round             2        current round - 1
arity             1        1 for arity 8
output log        4        log2 of the round output length n'
shift             3        log2 of n'/8, the width of a tag's address
gathers           9        G, the gathers of the round
issued            9        gathers issued, which is the next gather address
results           10       results written
last result       10       n' - 1
================  =======  ================================================

The context is loaded when the slot enters a round, from the round sizes that
the parser worked out at CONFIG. The issued and results counts rest at zero
outside READY and FOLDING, so every round starts from zero. The challenges
stay in six 128-bit registers (two slots, three rounds) beside the sequencer,
and every gather reads its round's register (see Gather path).

Round r starts when the slot is READY(r) and the challenge of round r is
present. It finishes when its last result is counted, which is one edge after
the result leaves the write queue, and the slot then drains. Round r + 1 starts
only after the drain of round r has read all of its output, because it
overwrites that output in place.

Gather slots
~~~~~~~~~~~~

A free-running 6-bit frame counter gives each lane one gather slot per
64-cycle frame, at frame cycle floor(l * 64 / LANES) for lane l. The slot is
decoded a cycle ahead into a register.

=====  ==================
LANES  gather slots
=====  ==================
1      0
2      0, 32 (this design)
3      0, 21, 42
4      0, 16, 32, 48
=====  ==================

A slot is eligible for a lane slot when it is READY or FOLDING, its round's
challenge is present and it has a gather of the round left to issue.
Eligibility is registered, and it is cleared for the cycle after a gather of
that slot, so a count is never read stale. Lane slots come at least 16 cycles
apart, so this costs nothing.

Each lane slot is filled from the slot whose DATA packet ended first, when
both slots are eligible, and otherwise from the eligible one. If neither slot
is eligible, the lane slot stays empty. Two gathers to one lane are therefore
always a multiple of 64 cycles apart. Within a round, gathers go in ascending
address order, whichever lane takes them.

Gather path
~~~~~~~~~~~

The sequencer decides a gather in the cycle X of lane l's slot. Edge n is the
edge that ends cycle n, so the issue register loads at edge X. The gather
reaches the bank address registers three edges later, and from there takes
exactly four edges to the lane input register.

=========  =================================  ==========================================
edge       register                           content
=========  =================================  ==========================================
X          issue register                     slot, lane, round, arity, address, G, shift
X + 1      row request registers, stage 0     address and a read of all eight banks of
                                              the slot, inverse word address and memory
X + 2      row request registers, stage 1     the same, near the bank row and the
                                              inverse memories
t = X + 3  bank address registers (8 banks)   address a, read access, beside each bank
           inverse memory address register    word address, memory select
t + 1      SRAMs sample the address           banks and one inverse memory read
t + 2      read data registers                128 bits beside each bank, 64 beside the
                                              inverse memories
t + 3      merge register (common)            1,024-bit gather of the chosen slot, beta,
                                              both inverses, arity, both tags,
                                              ``gather_valid`` of lane l
t + 4      lane input register                inside ``fold_lane``
=========  =================================  ==========================================

The crossbar carries the gather's control beside the data in a pipeline of
five registers, from the row request stages to the read data register. The
tags are {slot, bank[2:0], address[7:0]} of each coset's output position,
worked out by the in-place rule behind the issue register. The merge register
serves all lanes, and only one lane's ``gather_valid`` is set.

The only logic between the read data registers and the merge register is the
slot select. Its select is decoded one stage ahead and held in sixteen copies,
one per 64 bits, and the challenge select is decoded one stage ahead in four
copies, one per word, so no select net drives more than 64 loads.

Write queue
~~~~~~~~~~~

Every fold result, with its tag, enters a queue of two entries per lane, so the
queue holds 2 * ``LANES`` results. An arbiter picks the lowest lane whose head
result may be written, and the result loads the write register. From there it
passes the two row request registers to the write register beside its bank.

A result whose slot may be gathered at the next edge waits. The queue yields
at every lane slot at which its slot is eligible, whether or not the gather
then goes to that slot, because the eligibility register is all it reads. This
costs a result at most one cycle at a lane slot.

The queue never fills:

- A lane makes at most two results per frame, at least two cycles apart, so at
  most 2 * ``LANES`` results arrive per frame and at most ``LANES`` in one
  cycle.
- Writes go only to FOLDING slots, and the queue yields only at lane slots,
  which come at least 16 cycles apart. A result therefore waits at most one
  cycle for a lane slot and ``LANES`` - 1 cycles for the heads of other lanes.
- A lane's two entries are free again long before its next pair of results,
  which comes a frame later.

An assertion flags a result that arrives at a lane's full queue.

Drain and outbound path
~~~~~~~~~~~~~~~~~~~~~~~

Finished rounds drain in the order in which they finished, slot 0 first when
both finish on the same edge. The drain reads the round's n' elements in
natural order, one bank read a beat, into a skid buffer. The outbound path
sends the header beat (type 5, slot, round - 1, count n') and then the
elements, with ``out_last`` on the last. The header entry passes the same
pipeline as the reads, so the order of entries is kept.

A read decided in cycle D takes these registers:

======  ==========================================================
edge    register
======  ==========================================================
D       row request register, stage 0
D + 1   row request register, stage 1, near the bank row
D + 2   bank address register
D + 3   SRAM samples the address
D + 4   read data register
D + 5   the row's drain select register, near the row
D + 6   drain input register, which selects between the two rows
D + 7   skid buffer entry
======  ==========================================================

The drain decides a read only while its credit count is below the depth of the
skid buffer. The count goes up with every read or header decided and down with
every entry taken by the outbound register, so it covers the reads in flight
and the entries held, and the buffer can neither overflow nor lose a beat when
``out_ready`` drops. The skid buffer has nine entries, one more than the eight
edges from a read decision to its entry, because a credit returns at the edge
that moves the entry into the outbound register and is used in the next cycle.
The drain then keeps one beat per cycle while ``out_ready`` is high. Every register added to the read path adds
one entry.

``out_ready`` reaches, without a register:

- the load enables of the ``out_valid`` and ``out_last`` registers and the
  clock gate of the ``out_data`` register, so a beat is taken on the edge that
  sees ``out_ready`` high,
- the 2:1 selects of the skid buffer's read pointer, fill count and credit
  count. The counts are formed one up and one down from their registers ahead
  of ``out_ready``, which only picks between them.

Fold lane
---------

Ports
~~~~~

Every data input and every output of ``fold_lane`` is registered inside the
lane. ``gather_valid`` also drives the input register's clock gate and restarts
the frame counter directly.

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
arity-4 gather (first coset, then second), with the pulses of one lane at least
two cycles apart. ``fold_valid`` is high 127 cycles after the cycle in which
``gather_valid`` is high, and 129 cycles after it for the second coset of an
arity-4 gather. The lane asserts that every word of a gather is below p and
that a gather which finds work in flight lands on a frame boundary.

Work per gather
~~~~~~~~~~~~~~~

The lane has one F_p2 Karatsuba multiplier (three base products a cycle, fully
pipelined), which every product of the fold uses. An extension product takes
three multiplier issues, one per F_p2 product, and a product of an extension
element by a base value takes two.

==========================  ===============  ===============
multiplier issues           arity 8          arity 4
==========================  ===============  ===============
z = beta * x^-1             2                4 (two cosets)
IDFT twiddles               10 (5 products)  6 (3 products)
chain seeds                 6 (2 products)   6 (2 products)
Horner steps                18 (6 steps)     18 (2 x 3 steps)
z^2 and z^4                 6                0
final H * z^4 + L           3                0
1/k scale                   0                0
total per 64-cycle frame    45               34
==========================  ===============  ===============

At arity 4 the first butterfly pass keeps the issue plan of arity 8 and
multiplies one difference by the residue of one (w_4^0). The multiplier is busy
in at most 45 of the 64 slots of a frame, which is the arity-8 case. Nine
parallel base products would double the lane's size for no throughput, because
the frame is set by the gather rate.

Multiplier
~~~~~~~~~~

``fp2_mul`` takes three Karatsuba base products with lazy reduction, so each
output coefficient has one Montgomery reduction. Its result leaves seven
cycles after issue.

=====  =========================================================================
stage  work
=====  =========================================================================
S0     operand registers (31 bits a word)
S1     a0 + a1, and the Booth digits of b0, b1 and b0 + b1
S2     three Booth partial product trees (31x31, 31x31, 32x32) as carry-save rows
S3     c0 = a0 b0 + 11 a1 b1 and c1 = (a0 + a1)(b0 + b1) - a0 b0 - a1 b1, exact,
       in carry-save form
S4     full sums of c0 and c1, and the Montgomery quotient m = c * 0x77FFFFFF
       mod 2^32 taken from both carry-save rows
S5     (c + m p) / 2^32 as the high half of c plus the high half of m p plus
       (low half of c not zero)
S6     canonical c0 and c1
=====  =========================================================================

After the multiplier, one combine cycle forms P0 + Y P1 + d and
P01 - P0 - P1 + d for an extension product (d is a coefficient or the low
chain), and one reduction cycle makes the result canonical. The result of an
extension product issued at cycle c can be read at cycle c + 11.

Horner loop
~~~~~~~~~~~

A canonical extension product is about 4.9 ns of logic at SS, about ten stages
of 500 ps. With the three multiplier issues, the combination of the F_p2
products and the addition of d_j, one Horner step cannot close in eight
cycles. The lane interleaves independent Horner chains so that each chain's
loop may take up to 16 cycles. It runs two gathers in flight and two chains
per gather:

- Arity 8: chain L holds d0 to d3 and chain H holds d4 to d7, both in z, and
  the result is H * z^4 + L.
- Arity 4: chain L is the first coset in its own z, and chain H the second.

Each chain step has a 16-cycle period against a loop of 11 cycles. The lane
holds an input register, the butterfly positions and a second copy of the
coefficients, so the IDFT of one gather overlaps the Horner steps of the
previous one.

Frame schedule
~~~~~~~~~~~~~~

A gather restarts the 64-cycle frame, so phase 0 is the cycle after the one in
which ``gather_valid`` is high. A gather is transformed in stage A during the
frame in which it arrives and evaluated in stage B during the next frame. The
cycles below are phases of the frame, and each issue is the cycle in which the
multiplier takes its operands.

Stage A works on the input register and the positions:

============  ==================================================================
phases        work
============  ==================================================================
8 to 15       pass 1 forms v_l + v_(l+4) and v_l - v_(l+4). Three differences
              are multiplied by their twiddles, issued at 10 to 15
24 to 31      pass 2 (arity 8 only), with two w_8^-2 twiddles issued at 26, 27,
              30 and 31
40 to 47      pass 3 turns each position pair (x, y) into the coefficients x + y
              and x - y
40 to 43      z = beta * x^-1 issued at 40 and 41 (arity 8) or 40 to 43 (two
              cosets)
50            coefficients copied to stage B's copy, so stage A can refill
51 to 56      both chains of this gather seeded as products with a zero operand
              plus their first coefficient
============  ==================================================================

Stage B runs in the next frame as four periods of 16 cycles. Offsets are
counted within a period.

===============  ===========================================================
issue            slots
===============  ===========================================================
chain L step     offsets 0 to 2 of periods 0, 1 and 2
chain H step     offsets 3 to 5 of periods 0, 1 and 2
z^2, z^4         offsets 6 to 8 of periods 0 and 1 (arity 8)
H * z^4 + L      phases 48 to 50 (arity 8)
first result     read at phase 60, ``fold_valid`` at phase 62 of stage B
second result    read at phase 62 (arity 4), ``fold_valid`` two cycles later
===============  ===========================================================

The issue slots of the two stages never coincide, and nothing issues at phase
0, so the control can be decoded a cycle ahead from the predicted phase. The
z registers of stage A are written after stage B has read them for the last
time in the frame. The first result leaves 1 + 64 + 62 = 127 cycles after the
cycle of ``gather_valid``, and the second two cycles later.

Reset
-----

The block has one clock and one reset, so a reset always clears the whole
block. ``rst_n`` is synchronized by ``reset_sync`` (two flops), and its output
``rst_sync_n`` is distributed through one register stage per unit and one more
inside each lane. No flop has an asynchronous reset. Only control registers
(valids, states, counters, flags) are reset.

The reset registers after the synchronizer are one each for the parser, the
sequencer, the inverse memories, the crossbar, the write queue, the drain and
outbound port, and each lane, one for each of the 16 banks and one for each of
the two rows (row request and drain select registers). Each sits beside the
logic it resets, so no reset register reaches across the die. All of them load
``rst_sync_n`` on the same edge.

For ``rst_n`` sampled low at L consecutive edges starting at edge E, the levels
are held in reset at these edges:

========================================  =====================  ===================
level                                     reset taken from       held at edges
========================================  =====================  ===================
``in_ready``, ``out_valid``,              ``rst_sync_n``         E + 2 .. E + L + 1
``out_last``, ``status_error``
registers
units, banks, rows and lane reset         one register per       E + 3 .. E + L + 2
drivers                                   unit, bank and row
lane control registers                    the lane's register    E + 4 .. E + L + 3
========================================  =====================  ===================

The port edges follow from the first row and match the Carlow-FRI interface
(section Reset). Beats are taken up to edge E + 2 and go to a parser that is in
reset at E + 3. ``in_ready`` is loaded from ``rst_sync_n`` and the parser's own
reset register, which stands for every unit because all of them load on the
same edge. It rises after edge F + 3, where F is the first edge that samples
``rst_n`` high again, which is the edge at which the units run again. The lanes
run from F + 4, long before their first gather.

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
- Shift leaves every register at an arbitrary value, and the reset that
  follows a scan test brings the block back. The RTL's assertions judge
  mission mode, so each is off from the edge at which ``scan_en`` rises
  until its own unit has taken that reset (ECO 4 note). This holds for
  release 1.4's sources and the grade's.

=========  ==========  ======  ==================
level      scan flops  chains  longest chain
=========  ==========  ======  ==================
top        10,621      16      664
lane       6,274       8       785
=========  ==========  ======  ==================

The lane is within 2% of its ceiling, so every flop added to it must be
checked against the 6,400 limit.

Clock gating
------------

Registers that load together sit behind one ``clock_gate``. Small control
registers and pipelines (valids, states, counters, tags), the bank and inverse
address registers and the select copies are not gated. The top has 107 gates and each lane 48.

==================================  ====================================================
group                               enable (each or not reset)
==================================  ====================================================
each SRAM                           its access, registered one cycle ahead
bank write register                 a write to that bank
bank read data register             a read of that bank one cycle earlier
row request registers               a request (address), a write (data), per stage and row
drain select register, per row      a drain read of that row
inverse request registers           a gather, per stage
inverse write registers             an INVERSES beat to that memory
inverse read register               a read one cycle earlier
parser port and decode registers    a beat offered, a beat taken
parser header and counters          a header, any beat
slot configuration, per slot        CONFIG accepted for that slot
round context, per slot             entry into a round
issue register                      a gather decided
challenge register, per round       CHALLENGE accepted for that slot and round
crossbar control, per stage         a gather in the stage before
merge register                      a gather at the read data registers
write queue entries                 entry write
write register                      a result chosen
drain context                       a drain start or read
drain input register                a read one stage before it
skid buffer entries                 entry write
``out_data`` register               a beat taken from the skid buffer
lane stages                         input register, frame data, butterfly operands and
                                    results, each position, coefficient copy, z, each
                                    working register, product hold, addend, combine,
                                    scale, output, each of the seven multiplier stages
==================================  ====================================================

The kit's SRAM Liberty charges 1.345 pJ on each clock edge, whatever
``ce_in`` is, so an ungated SRAM would draw about 4 mW at 1.47 GHz.

Clocking
--------

Clock tree
~~~~~~~~~~

The clock enters on the west edge at y = 167.6 um, among the inbound pins. The top's tree is built of
LVT buffers (``BUFx4`` to ``BUFx16f``, with a ``BUFx16f`` root), like the
registers, to a skew target of 25 ps and a slew limit of 60 ps. It balances
against each lane's internal insertion delay, taken from the lane's timing
view.

The SRAM clock gates are taken off the clock net before the tree is built,
because the tree builder gives no control over the SRAMs' advance (see SRAM
clock timing). Each gate is then hung through a tap buffer on an ungated net
of the built tree near it, the latest such net that still clocks its SRAM at
least 100 ps ahead of its registers at SS. Delay buffers at the gate take up
what is left over. Each gate drives its SRAM through a ``BUFx8`` of its own,
because ``ICGx1`` alone gives the SRAM's 25 fF clock pin about 400 ps of slew.

Hold repair, the only step that may use the kit's delay cells, runs at SS and
FF together with a 5 ps margin. The figures below are those of the clock tree
under the layout of runs 34 to 36 (commit d135f5d), which the released
layout (run 46, commit b9b840d) keeps unchanged up to its ECO stage. They use
placement parasitics, and the SRAM figures rest on the typical-only SRAM
view, so all are estimates.

=============================================  ===========================  =================
quantity                                       after the clock tree         limit
=============================================  ===========================  =================
SRAM clock ahead of its registers, SS          79.4 to 123.6 ps             at most 150 ps
SRAM clock ahead of its registers, FF          49.9 to 77.7 ps              at least 45 ps
port registers from the mean clock arrival     -17.9 to +12.0 ps (SS),      within 30 ps
                                               -6.9 to +14.1 ps (FF)
worst setup slack at SS                        +34.1 ps                     0
worst hold slack at FF                         +7.6 ps                      0
hold cells before SRAM inputs                  214
=============================================  ===========================  =================

At the route stage the clock nets keep to M5 to M7, where the tree was
priced. On the lower layers the nets that turn round a lane in the merge
column reached 400 ps of slew at global routing, and hold at FF failed by
130 ps.

On the global routes, slew is repaired with a margin of 25% of the limit
(80 ps) and setup twice, then hold to a 12 ps margin with a slew repair
between two hold repairs. Sign-off's own extraction read hold at FF up to
7 ps worse than the global routes foretold, which sets that margin. The ECO
stage then repairs setup, hold and slew on the extracted wires of the routed
top. Both modes hold ``scan_en`` by case analysis, so the flow's timer gives
its tree no real slews while sign-off judges them. In a round of its own,
after the other repairs, the ECO counts the tree's slews with ``scan_en`` free
and sets each driver of a net over 310 ps to ``BUFx12f``, adding no buffer:
nets routed again at the mouth of the merge column can be detoured, and new
buffers there moved the miss to their own nets (runs 39 to 43). The layout
of run 46 (commit b9b840d, release 1.0) has no router marker and about 7,300
hold cells in all. Its
sign-off timing, with extracted parasitics and the lanes timed by their
views:

======  ======  ==============  =============  ==========================================
mode    corner  setup           hold           worst paths
======  ======  ==============  =============  ==========================================
func    SS      +12.9 ps        +30.5 ps       setup a packet's round into a challenge
                                               register's clock gate
func    TT      +139.6 ps       +19.8 ps
func    FF      +188.3 ps       +11.2 ps       hold a challenge register into an
                                               inverse memory's write data
shift   SS      +2,349.3 ps     +30.5 ps
shift   TT      +2,516.2 ps     +19.8 ps
shift   FF      +2,600.6 ps     +11.2 ps
======  ======  ==============  =============  ==========================================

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

The advance is made by hanging each SRAM's clock gate on an earlier net of
the tree than its bank-side registers. It scales with the tree, whose delays at
FF are about 0.55 of those at SS, so the tree is built for 100 ps at SS, which
keeps about 60 ps at FF. It must stay at least 45 ps at FF and at most 150 ps
at SS.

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
about 320 ps of slack. These SRAM figures rest on the typical-only SRAM view and
are estimates. The advance has been measured per SRAM on the built tree at both
corners, with placement parasitics (see Clock tree), and setup and hold at SS
and FF pass there. Hold repair still put 350 hold cells in front of SRAM
inputs. On the routed top with extracted parasitics, sign-off's setup and
hold checks pass at SS, TT and FF (see Clock tree).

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
stages. In the routed lane the worst setup paths run from the multiplier's
output register to the combine register and through the multiplier's partial
product trees. In the placed top, with ideal clocks, they run from the
parser's beat valid to the slot state, from the sequencer's lane slot to the
write queue and from the bank read data registers to the drain select
registers.

Port budgets
~~~~~~~~~~~~

=======================================  ==========  =========================================
ports                                    outside     inside
=======================================  ==========  =========================================
``in_valid``, ``in_data``, ``in_last``   305 ps      330 ps to the port register after setup
``in_ready``                             305 ps      355 ps from the clock pin to the port
``out_valid``, ``out_data``,             270 ps      390 ps from the clock pin to the port
``out_last``, ``status_error``
``out_ready``                            270 ps      365 ps to the outbound load enables and
                                                     the skid buffer's selects
=======================================  ==========  =========================================

The ready signal of each stream crosses the same channel as its data, so it
gets that interface's delay. Every stream port meets one register next to its
pin, except ``out_ready``, whose 365 ps cover a small buffer tree to the
outbound valid and last registers, the ``out_data`` clock gate and the 2:1
selects of the skid buffer's pointer and counts. The inside figures include the clock's insertion
delay to the port registers. Scan ports are timed in ``shift`` only.

Lane boundary
~~~~~~~~~~~~~

``fold_lane`` is registered on both sides of its boundary. The lane's
constraints give its inputs and outputs 60% of the period outside (408 ps),
which leaves 272 ps inside. The merge register's fan-out to the lanes uses the
outside share. The flat timing run over both levels (``make flat-timing``)
checks the split with both lanes' netlists and parasitics in place. On the
released layout (``make signoff`` at commit b9b840d) it passes in both modes
at SS and FF, with +4.0 ps of setup at SS inside a lane, +3.1 ps at the top's
own endpoints, and +8.0 ps of hold at FF inside a lane.

The released constraints give every lane input a minimum delay of 0. From
release 1.2 the lane's constraints (ECO 2) give each input group a minimum
delay below the top's earliest arrival, counted from the mean clock arrival
at the lane's registers:

==================  ========  =====================================
group               minimum   top's earliest arrival, FF, release 1.1
==================  ========  =====================================
``gather_data``     25 ps     40.8 ps
``gather_beta``     30 ps     42.7 ps
``gather_inverse``  20 ps     36.5 ps
``gather_tag``      30 ps     44.9 ps
``gather_valid``    20 ps     32.9 ps
``gather_arity8``   35 ps     47.8 ps
``rst_n``           85 ps     101.9 ps
``scan_in``         65 ps     81.0 ps
==================  ========  =====================================

The ECO 2 note derives the margin, and the integration notes list the
arrivals that a later change of the top must keep.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a bounding box W x H with a notch of W/3 by H/2 at the
north-east, which the Merkle-hash tile fills. The die and the core are both
drawn as this rectilinear shape, and the core is inset by 0.54 um (two rows)
on every edge. The notch also carries a placement blockage and obstructions on
M1 to M9, so that no step which works on the bounding box can use it.

Both bank rows stand in the west leg, slot 0 on top of slot 1, and the two
lanes stand along the south edge with the merge column between them. The
strip between the lanes and the slot 1 row carries the gather buses east-west
into the top of the column. H is set by this stack, and W by the 56% target
or, where it needs more, by the west leg, which must hold a bank row and the
west strip.

- H = 1.08 + 88.56 + 20 + 84 + 0.576 + 84 = 278.22 um, rounded up to
  278.64 um. The sum is the margins, a lane, the strip, the two bank rows and
  the gap between them.
- W = 1.5 x (1.08 + 9.72 + 194.24) = 307.56 um, rounded up to 307.638 um.
  At this H the 56% target alone asks for 305.9 um, which would not leave
  the west strip beside the rows.

W is kept a multiple of 0.162 um so that 2W/3 falls on the site and M1 grid,
and H a multiple of 0.54 um so that H/2 falls on a row boundary.

====================================  ===========================================
quantity                              value
====================================  ===========================================
W x H (frozen)                        307.638 x 278.64 um
bounding box area                     85,720 um2
notch                                 102.546 x 139.32 um, inner corner at
                                      (205.092, 139.32)
core L area                           70,802 um2
cells of both levels and macros       39,358 um2 at the floorplan
utilization at the floorplan          0.556 (target 56%, 0.555 to 0.565)
====================================  ===========================================

Utilization counts all standard cells at both levels and all macros, over the
core L, on the netlists after scan insertion. Tap, fill and decap cells are
left out. ``scripts/check_usage.py`` reads it from both levels' floorplans and
reports the routed figure beside it.

The strip is as tall as the gather buses need. Over the banks only M6 runs
east-west, and no top wire can cross a lane, so the strip is the only other
way across. Without it (2.7 um) global routing found 3,140 nets crossing into
the column's mouth against the 2,340 tracks that it counted there. At 15.12 um it finished with 8% of
the die over what detailed routing can fill, and at 20 um the top routes with
no marker. The runs behind these figures are recorded with the floorplan
attempts (runs 29 to 33).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 697773e, and the outline with it at
307.638 x 278.64 um (commit 41d38f1). The outline first frozen,
360.45 x 291.60 um, came from the first floorplan's fit and missed the 56%
target, so the outline was fixed again with this floorplan while the RTL
stayed frozen. The floorplan script holds both numbers and stops on a netlist
that needs a larger box. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, given in its commit
message.

Macros and lanes
~~~~~~~~~~~~~~~~

A bank is 16.72 um wide and 84 um tall, with all of its pins on its west edge
(M4). Banks are placed in mirrored pairs whose pin edges face a common
channel, so a pair is 2 x 16.72 + 15.12 = 48.56 um wide and a row of eight
banks is 194.24 um by 84 um. Both rows start east of the west strip, so they
end at the notch. Slot 0's row is flush with the north edge and slot 1's
stands 0.576 um under it, because the slot 0 banks' lowest read data pins lie
0.048 um above their lower edge and their M4 wires broke the spacing to an
abutted bank. Every slot 0 bank sits straight above the slot 1 bank whose
data shares its gather bits. Every macro's y is on the 0.048 um M4 track pitch, so that the pins
of every bank, mirrored or not, sit on tracks.

The lanes are mirrored so that their gather pins face the common merge column
between them, and the column is centred under the third pair's channel. Lane
1 stands to the west, lane 0 to the east. Each lane's results leave its outer
edge, lane 0's into the east leg and lane 1's into the channel along the west
edge. A lane's y is on both the M4 and the M6 pitch.

The inverse memories (16.72 x 42 um) sit in the east leg in two tiers of a
mirrored pair, flush with its east edge and with the notch, slot 0's pair on
top. The tiers stand 0.576 um apart, because a memory's read data pins lie
0.024 um above its lower edge and their M4 wires broke the spacing to an
abutted memory.

==========================  ==========================================  ===========
instance                    lower-left corner (um)                      orientation
==========================  ==========================================  ===========
slot 0 banks 0, 2, 4, 6     y 194.064, x 10.26, 58.82, 107.38, 155.94   MY
slot 0 banks 1, 3, 5, 7     y 194.064, x 42.10, 90.66, 139.22, 187.78   R0
slot 1 banks 8, 10, 12, 14  y 109.488, x 10.26, 58.82, 107.38, 155.94   MY
slot 1 banks 9, 11, 13, 15  y 109.488, x 42.10, 90.66, 139.22, 187.78   R0
inverse memories 0, 1       (262.858, 96.768), (290.378, 96.768)        MY, R0
inverse memories 2, 3       (262.858, 54.192), (290.378, 54.192)        MY, R0
lane 0                      (151.902, 0.576)                            R0
lane 1                      (22.842, 0.576)                             MY
==========================  ==========================================  ===========

Channels
~~~~~~~~

===========================  =========  ==============================================
channel                      width      use
===========================  =========  ==============================================
bank channel                 15.12 um   bank-side registers of the four banks of a
                                        pair, both slots
strip above the lanes        20.35 um   both gather buses into the top of the merge
                                        column, and the other east-west wires
merge column                 40.5 um    merge register, 1,243 flops with the
                                        inverters that drive the lanes
west strip                   9.72 um    inbound registers and parser beside the
                                        west pins
west channel                 22.3 um    lane 1's results, scan inputs
east leg                     66.6 um    lane 0's results, inverse memories, drain
                                        and outbound registers beside the south
                                        pins
===========================  =========  ==============================================

Placement
~~~~~~~~~

- Global placement keeps three units in regions of their own, which the place
  stage drops once it has run: the merge register (with the inverters that
  drive the lanes, since the scan flop has only QN) alone in the column, the
  drain and outbound port in the east leg under the inverse memories, and the
  parser in the west strip. Left free, the placer filled the column with the
  drain's buffer, the sequencer and the scatter queue.
- Outside the lanes and macros the top is sparse, so global placement runs at a
  target density of 0.55 to keep unrelated logic out of the bank channels.

Pins
~~~~

No pin is placed on either edge that faces the notch, nor on the north or east
edges.

=====  =====  =========  ==============  ===============================================
edge   layer  pitch      span            order
=====  =====  =========  ==============  ===============================================
west   M4     0.864 um   y 81 to 252 um  south to north: ``scan_en``,
                                         ``scan_in[0..31]``, ``in_data[0..63]``,
                                         ``in_valid``, ``in_ready``, ``rst_n``,
                                         ``clk``, ``in_last``, ``in_data[64..127]``,
                                         ``scan_out[0..31]``
south  M5     0.48 um    x 242.1 to      west to east: ``status_error``,
                         305.0 um        ``out_data[0..63]``, ``out_valid``,
                                         ``out_ready``, ``out_last``,
                                         ``out_data[64..127]``
=====  =====  =========  ==============  ===============================================

The inbound pins start level with the slot 1 row, beside the west strip.
``scan_en`` and ``scan_in[0..8]`` sit below them beside the west channel, and
the other scan inputs beside the strip. The 198 west pins take
18 M4 tracks each and the 132 south pins 10 M5 tracks each. The south pins
are centred in the east leg, with the outbound control in the middle of the
data, where ``out_ready`` reaches every outbound register in the least wire.

Layers
~~~~~~

- Signals route on M2 to M7 at the top and on M2 to M6 inside ``fold_lane``,
  so that the top can cross a lane on M7. M1 carries cell pins only.
- Clock nets at the top route on M5 to M7.
- The power grid uses M1 and M2 rails, M5 and M6 straps, and the main mesh on
  M8 and M9.

Power grid
~~~~~~~~~~

======  ========  ==========  =====================================================
layer   width     pitch       note
======  ========  ==========  =====================================================
M1, M2  0.018 um  row         rails
M5      0.12 um   5.4 um      feed the rails and cross the SRAMs' M4 supply bars
M6      0.288 um  10.8 um     tie the M5 straps together
M8      1.6 um    10.8 um     offset 6.5 um, midway between the M6 straps, none
                              over the lanes
M9      1.6 um    12.5 um     a quarter of the bump pitch, crosses the lanes' M6
                              supply pins
======  ========  ==========  =====================================================

The rails are thin (about 28 ohm/um for M1 and M2 together), so M5 keeps a
5.4 um pitch. At 10.8 um it dropped 20 mV in a bank channel. M7 is left to
signals, so M5 reaches M8 through stacked vias. The M5 to M8 cuts are spread
to a 0.078 um pitch and the M8 to M9 cuts to 0.114 um, because the default
via arrays break the kit's cut spacing there. The SRAMs join the grid through
M4 to M5 vias, and the lanes' M6 supply pins join M9 through stacked vias.

The chip's bumps stand on a 50 um lattice for each net, VSS offset from VDD
by 21.8 um in x and 25 um in y. Each bump is a 16 um pad centred between two
M9 straps of its net and feeds both, at its centre and 6 um either side. Only
bumps whose centres lie on the L count, which gives 318 feed points (175 for
VDD and 143 for VSS). These points are the power sources of the IR analysis.

Power and IR drop
-----------------

The static IR limit of 3% per rail is divided between the levels, because their
drops add.

=============  =========  ============  ==============================
level          share      at 0.7 V      fed from
=============  =========  ============  ==============================
``fold_lane``  0.5%       3.5 mV        its own supply pins
top            2.5%       17.5 mV       M9 bump points on a 50 um lattice
=============  =========  ============  ==============================

The M9 supply points stand for the chip's bumps. The top carries the SRAMs and
the long supply paths of the L, so it takes the larger share. Sign-off adds
1.5 mW per bank and 0.5 mW per inverse memory to the SRAM power that the
Liberty and the workload give. The power estimate is in the integration notes.

The lane's sign-off IR check passes at 0.30%. The top's, with the
workload's activity on the layout of run 46 (commit b9b840d), gives 2.08% on
VDD (14.5 mV, inside lane 0) and 2.32% on VSS (16.2 mV, inside lane 1), at
60.8 mW. That counts each lane with the 11.69 mW of its own run and the SRAMs
with their Liberty power and the estimates per macro. A lane has no M8 over
it, so its supply comes down from M9 only, and the worst drop of either rail
lies inside a lane. Release 1.2 gives 2.06% on VDD and 2.30% on VSS at
60.6 mW, each lane at its own run's 11.58 mW, and 0.30% in the lane.

Sizes
-----

- Cells: the plan assumed about 20,000 per lane and 20,000 at the top, 80,000
  in all with three lanes. ``LANES`` is set from the first synthesis, within 1
  to 4, to the value that comes nearest 80,000, and a tie goes to more lanes.
  The lane came to about 26,300 cells and the top to about 19,100, so two lanes
  give about 71,800 in all and three about 98,500, and ``LANES`` = 2 (see the
  first synthesis record in runs/). The lane is never shrunk to fit, and no
  logic is added to reach a size. Hold buffers and repair cells at the top are
  counted apart from the synthesized count.
- Scan flops: 10,621 at the top against a ceiling of 12,800, and 6,274 in a
  lane against a ceiling of 6,400. The lane's largest groups are its input
  register (1,241 flops) and the two copies of the coefficients (992 each).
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
cycles with both lanes busy    9,344             10,752
inbound beats per slice        about 2,130       about 2,230
outbound beats per slice       295               675
=============================  ================  ================

The load of the next slice goes to the other slot while this one folds, and
takes about a quarter of the fold time. Round 1 alone at arity 8 takes 256
gathers, 128 frames or 8,192 cycles with two lanes.

The testbench's workload run sends 2,048-element slices back to back: each slot
is reloaded as soon as it is FREE, challenges are sent at once and
``out_ready`` stays high. It runs arities 8, 8, 8 for one figure and 4, 4, 4
for the other, and prints ``FIGURE arity8_coset_cycles`` and
``FIGURE arity4_coset_cycles``. Each figure is the number of cycles between the
round-1 output headers of the first and the last slice, times ``LANES``,
divided by the cosets folded per slice (292 or 672) times the number of slices
less one. With the lanes never idle the figures read 64.0 and 32.0. The
specification's limits are at most 66 and at most 33. The run also prints the
number of lane frames left idle. It reads 64.0 and 32.0, with no idle frame.

ECO 1: CLEAR
------------

Release 1.0 keeps ``status_error`` high from the first dropped packet until
reset. ECO 1 adds the CLEAR packet (type 6), which lowers it, as a
functional ECO on the released layout. The interface gives its behaviour
at the ports, and the ECO's plan, patch and layout stage are described in
the ECO 1 note. In the RTL the change is small:

- The parser raises ``error_clear`` while its decode stage holds a header of
  type 6 with ``length`` 0 and ``in_last`` high. That beat is no longer a
  header drop, so it neither reaches ``drop_pulse`` nor frees a slot.
- ``status_error`` takes ``error_clear`` ahead of ``drop_pulse``. A drop of the
  beat before the CLEAR reaches ``drop_pulse`` on the same edge at which the
  CLEAR reaches the flag, so giving the clear priority clears every packet
  taken before the CLEAR, and every later drop sets the flag again.
- ``error_clear`` is combinational from the decode registers, so the patch
  adds no register and no scan flop, and the flag goes low after edge
  C + 2 for a CLEAR taken at edge C.

An illegal CLEAR (another length, or ``in_last`` early or late) fails the
header checks as an unknown type did in 1.0 and is dropped. Reset is as in
1.0: the flag is reset from ``rst_sync_n`` at edges E + 2 to E + L + 1, and a
CLEAR taken in those edges is discarded with the other beats.

ECO 2: power and area recovery
------------------------------

Release 1.2 changes neither the RTL nor the ports. With the lane's inputs
budgeted as above, the lane's hold repair no longer needs most of its
delay cells, and ECO 2 removes them from the released lane's layout:
1,922 of its 3,241 hold cells, 1,147 of them on input paths, 146 on scan
links and 629 between registers, where the released repair had left more
than the target needs. It also
gives 2,055 SLVT cells with 25 ps of setup to spare at SS the LVT cell of
the same footprint. The top is release 1.1's, with the ECO 2 lane in both
places. The ECO 2 note gives the rules and the figures.

Spare cells and ECO 3 (release 1.4)
-----------------------------------

Release 1.4 is release 1.2's top with spare cells, the tapeout base, and
on it ECO 3, a change in metal alone. The spares let a fix found after the
base layers are made cost only metal masks. They are 23 groups of 16 LVT
gates (3 INV, 3 NAND2, 3 NOR2, 2 AND2 and one each of OR2, AOI21, OAI21,
XOR2 and a buffer), 368 in all, about 1% of the top's 36,684 placed cells,
each group with a tie cell that holds all its inputs low. Their outputs are
open. They stand in 13 regions by query on the base: the parser's decode
registers (two groups), the four bank channels in each bank row, the
strip, the merge column, the west channel and the east leg, one group a
region and the rest in proportion to each region's logic. They carry the
name prefix ``spare_``, are fixed in place and kept out of every repair.
There are no spare flops. The lanes carry no spares.

ECO 3 makes a header beat whose bits 15:7 are not all 0 a dropped packet,
whatever its type (interface, Header beat). The parser gates the D inputs
of its decode registers ``length_zero``, ``length_one`` and
``length_single`` with the NOR of ``port_data[15:7]``. Every header check
needs one of these flags, so a marked header fails them all and takes the
drop path that already exists, and no gate of the decision cones that ECO 1
closed changes. In the layout the NOR is a tree of 9 spares on the port
registers' QN nets and each flag's D pin takes an AND2 spare, 12 spares of
the parser's groups. The ECO 3 note gives the plan, the stages, their
targets and results, and the integration notes the spares left for the
chip's later fixes. Speed grade 1600 keeps release 1.3's function.

Speed grade 1600
----------------

The chip's faster bin runs the core at 1.6 GHz, so the block has a second
speed grade, 1600, closed at 625 ps at SS (0.63 V, 100 C). It implements the
function of release 1.2 (the released RTL with ECO 1's patches) with the same
ports, memories, modes, scan chains, outline and pin sides, from synthesis
on. Releases 1.0 to 1.2 stay as they are, and make builds them unchanged.

=================================  ============================================
item                               grade 1600
=================================  ============================================
clock                              ``clk`` 625 ps at SS in ``func``, 5 ns in
                                   ``shift``
uncertainty and OCV                as released (setup 20 ps, hold 8 ps, 5%)
port budgets of the top            as released (inbound 305 ps, outbound
                                   270 ps, minimum delay 0)
outline, pins, layers              as released
SLVT                               at most 32% of cells, per level and overall
static IR drop                     0.5% in the lane, 2.5% at the top
fold rate                          at most 66 and 33 cycles per coset per lane
cells                              at most 40,000 synthesized per level
=================================  ============================================

The grade has its own constraints (``constraints/LEVEL_1600.sdc``), layout
folders (``flow/LEVEL_1600``, whose stage scripts source the released ones
where nothing changes) and sign-off configurations
(``signoff/LEVEL_1600.toml``). ``make GRADE=1600 TARGET`` builds any level
target of the grade in ``build/1600``.

Stage budget at 625 ps
~~~~~~~~~~~~~~~~~~~~~~

================================================  ===========  ===========
item                                              680 ps       625 ps
================================================  ===========  ===========
clock-to-output (SDFHx1, LVT)                     76 to 90     76 to 90
setup                                             about 25     about 25
setup uncertainty                                 20           20
OCV (5% on data and the non-common clock path)    about 35     about 30
left for logic and wire                           about 510    about 455
================================================  ===========  ===========

A clock gate's enable has less. An ``ICGx1`` needs about 35 ps of enable
setup at SS, and a gate is clocked ahead of its registers by its place in the
tree, 40 to 160 ps in the lane. Its enable path therefore has about 400 ps
less that advance.

We keep the RTL of release 1.2 in the grade. The first run of the grade
(synthesis, placement, tree and routing at 625 ps with the released
scripts) closed both levels in the flow: the lane at +9.3 ps at SS after
routing and the top at +6.5 ps after its ECO stage, hold +7.0 and +12.1 ps
at FF, with no router marker. Synthesis and repair at 625 ps met the
multiplier's stages with more SLVT cells (27.1% of the lane's cells against
17.8% released), so no multiplier stage is added, the frame schedule stays
as above and the Horner loop keeps its 11 of 16 cycles. An RTL change would need a stage that
sizing, Vt, placement and the tree cannot close, shown by a report, and
would be a patch applied after ECO 1's.

Clock tree
~~~~~~~~~~

The trees are built as in the released levels: LVT buffers, a 25 ps skew
target and 60 ps slew in the lane and at the top, the SRAM clock gates hung
on the register tree after it is built, 100 ps ahead of their registers at
SS. Every port register must sit within 30 ps of the mean clock arrival at
SS, TT and FF, which sign-off's clocks check measures. The clock gates that
``gather_valid`` feeds in the lane stay beside their enable's driver, as in
the released lane.

Hold
~~~~

- The top's ports keep a minimum input delay of 0, which the specification's
  limits require, because that delay belongs to the chip's channel. Their
  hold is met inside the top, by the port registers' place on the tree and
  by delay cells on the port paths.
- The lane's inputs get minimum delays per input group from the first run's
  top, as ECO 2 derived them: the earliest arrival at FF at any lane input of
  the group, in either mode, less at least 12 ps (5 for extraction, 2 for the
  reference register, 5 for a later top ECO), rounded down to 5 ps, taken
  below the top's arrivals without padding (see Lane port budgets). The
  lane's hold repair then puts delay cells only where the top's real
  arrivals need them.
- Hold repair runs after setup repair and never takes a path's setup slack
  below 0, but it keeps no setup margin, so a path close to its setup limit
  can carry delay cells that its own hold needs. On the first run the top's
  worst setup path at SS, from a drain select register to a row word
  register (+6.5 ps), carries four delay cells (127.5 ps at SS), and the
  path from ``in_data`` to the parser's port register (+11.4 ps) carries
  eight (179.6 ps), because the port's minimum delay is 0 and the port
  register is clocked after the reference register at FF. Sign-off read
  setup at SS of +2.5 ps at the top (run 108), under the grade's 10 ps aim,
  and +17.5 ps in the lane (run 107), which meets it.
- The lane repairs hold 6 ps past 0, because flat timing reads hold in a
  lane 4 to 6 ps worse than the lane alone.

Lane port budgets
~~~~~~~~~~~~~~~~~

At 680 ps the lane's inputs had 60% of the period outside (408 ps). At
625 ps that rule leaves 250 ps inside, and the path from ``gather_valid`` to
the input clock gate's enable needs about 266 ps, because the gate is clocked
about 158 ps before the mean arrival. The grade therefore gives each input
group its own maximum input delay, the top's latest arrival at SS in
``func`` at any lane input of the group plus at least 40 ps, rounded up to
5 ps. Arrivals are counted from the mean clock arrival at the lane's
registers, with the lane's own driving cell and port wire taken out (the
ECO 2 note, Budgets, gives the method), and were measured with
``make 1600-arrivals`` on the grade's first four routed tops. The 40 ps
cover the spread of a single arrival between those tops, which differ in
the lane's pin order (tops 1 and 2), in the place of the lanes' reset
registers (tops 2 and 3) and in the lane's own layout (tops 3 and 4).
With 12 ps, the fourth top's ``gather_arity8`` arrived 1.1 ps after a
budget taken from the first three.

The minimum delays need more care than in ECO 2, whose top was frozen.
Here the top is laid out against the lane's timing view, whose hold
requirement at each input already counts on the lane's minimum delay, so
the top's hold repair pads an input only up to that requirement, a few ps
below the budget. On the third top, laid out against minimum delays of 30
to 70 ps, five groups arrived 1.7 to 16.5 ps under their budgets in this
way, while flat timing held. A minimum delay therefore has to lie under the
top's arrival without padding. Each minimum is the earliest arrival at FF
over the first three tops less at least 12 ps, rounded down to 5 ps, and
the lane's own hold repair covers the rest. The fourth top, laid out
against them, arrived 20 to 45 ps over every minimum.

==================  ==================================  ========  ==============================  ========
group               latest at SS, tops 1 to 4           maximum   earliest at FF, tops 1 to 4     minimum
==================  ==================================  ========  ==============================  ========
``gather_data``     266.5, 223.1, 203.2, 255.1 ps       310 ps    57.2, 46.2, 30.6, 56.3 ps       15 ps
``gather_beta``     262.4, 285.3, 246.1, 275.1 ps       330 ps    54.7, 49.1, 32.1, 57.6 ps       20 ps
``gather_inverse``  177.9, 217.8, 171.9, 194.9 ps       260 ps    53.3, 49.9, 27.7, 50.6 ps       15 ps
``gather_tag``      175.9, 189.1, 157.0, 194.3 ps       235 ps    59.4, 48.9, 33.3, 59.3 ps       20 ps
``gather_valid``    222.1, 164.6, 172.5, 186.8 ps       265 ps    61.0, 42.1, 54.3, 64.3 ps       30 ps
``gather_arity8``   152.2, 146.5, 127.3, 166.1 ps       210 ps    62.0, 52.2, 37.3, 62.5 ps       25 ps
``rst_n``           203.2, 232.2, 163.6, 193.1 ps       275 ps    84.8, 89.6, 53.5, 60.1 ps       40 ps
``scan_in``         none                                375 ps    77.4, 76.3, 75.9, 85.8 ps       60 ps
==================  ==================================  ========  ==============================  ========

``scan_in`` has no setup check in ``func`` at either level, so it keeps 60%
of the period. In ``shift`` every input keeps 60% of 5 ns as its maximum
and the same minimum as in ``func``, since the earliest arrivals at FF are
equal in both modes. Outputs keep 60% of the period outside (375 ps). The
flat timing run over both levels checks the split with both lanes'
netlists and parasitics in place, and ``make 1600-budgets`` checks the top's
arrivals against both budgets of every group on the final layouts.

Threshold voltage
~~~~~~~~~~~~~~~~~

Registers and clock trees stay LVT. Synthesis and repair use SLVT where
timing needs it, priced at 1.3 times its area. The first run gave 27.1% of
the lane's cells and 9.4% of the top's as SLVT, 20.7% overall, and the
signed-off layouts 30.8%, 7.7% and 22.5%, under the 32% limit at each
level and overall. The lane's share is what bounds its setup margin: a
15 ps margin in its repairs took it to 35.5%.

Scan
~~~~

No flop is added, so the chains are the released ones: eight lane chains of
at most 785 flops and sixteen top chains of at most 664, 32 top scan ports.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The top's outline, macro places, channels and pins are the released ones.
The lane keeps the released 86.4 um square core (88.56 um die), because the
top stacks a lane, the strip and both bank rows in its frozen height. The
grade's lane synthesizes 1.6% larger and fills that core to about 63% at
the floorplan, against 62% released.

The lane keeps every pin of the released lane in its place, because the
top's merge column was drawn round them. Pins placed afresh for the
grade's netlist left 2,660 tracks of overflow at the mouth of the column
and 36 router markers there, against 401 tracks and none with the released
pins. Each lane's reset register and the inverter that drives its
``rst_n`` pin join the merge column's region at the top, beside the
lanes' ``rst_n`` pins at the column's foot. Left free, the register of
lane 1 was placed 130 um from its pin.

Release 1.2's worst VSS drop at the top (2.30%) lies inside lane 1, which
has no M8 over it, and follows the lane's power. At 625 ps the lanes draw
about 9% more, which takes it to about 2.5%. On the bump lattice (Power
grid) each bump feeds two of the four M9 straps of its net in each 50 um,
so half of the M9 straps over a lane have no bump of their own, and the lane's own M6 pins run
parallel to M8, so the grade adds M8 straps over the lanes joined to M9
only. They carry current from the bump-fed M9 straps to the others without
taking M7 tracks from the top's routes over the lanes.

Results of the grade
~~~~~~~~~~~~~~~~~~~~

``make 1600-signoff`` from a clean checkout of commit a08b6b2 gave SIGNOFF
PASS at both levels (runs 107 and 108), and every own check of the grade
passed on the same build.

==============================  ====================  ====================
figure                          lane                  top
==============================  ====================  ====================
setup at SS (func)              +17.5 ps              +2.5 ps
hold at FF                      +7.2 ps               +11.0 ps
flat setup at SS                +12.4 ps              +1.4 ps
flat hold at FF                 +7.0 ps               +12.1 ps
static IR drop                  0.41%                 1.66% VDD, 1.79% VSS
power (workload, TT)            13.02 mW              64.16 mW
synthesized cells               27,148                21,701
SLVT share of cells             30.8%                 7.7% (22.5% overall)
global route overflow                                 544 tracks
router markers                  0                     0
==============================  ====================  ====================

The lane meets the grade's aim of 10 ps of setup for a later ECO, the top
does not. Its worst path at sign-off runs from the parser's
``beat_noncanonical`` register, behind the parser's decode clock gate, into
the enable of a challenge register's clock gate in the sequencer, which is
clocked 194 ps ahead of that register. The first top read +12.7 ps on the
same kind of path, so the figure moves with the placement of the parser
and the sequencer between tops. The lane's setup is limited by SLVT: a
15 ps setup margin in the lane's repairs gave +16.6 ps in the flow with
35.5% SLVT cells, over the 32% limit.

The global route's overflow is in tracks over the adjusted capacity, and
two thirds of what its congestion report lists lies at the mouth of the
merge column (x 100 to 120 um,
y 80 to 120 um). The strip above the lanes, which carries both gather
buses into the column's top, is 20 um tall, fixed by the frozen outline's
height less the lane and both bank rows. Detailed routing closed with no
marker in every run with the released lane pins.

Changes from the architecture plan
----------------------------------

- The SRAM clocks are early against their bank-side registers instead of late,
  because a late SRAM clock fails hold on every SRAM input pin (see SRAM clock
  timing).
- The two inverse memories of a slot hold alternate words of every round
  instead of one memory for round 1 and the other for rounds 2 and 3, because
  an INVERSES beat carries two words and beats may come on every edge.
- Every challenge flag of a slot clears when it enters FREE, and a challenge
  for a round above the round count is refused, so a challenge never outlives
  its slice.
- A slot becomes FREE when its drain's last bank read is decided, before
  ``out_last`` is offered, and the first beat after reset is always a header.
- Beta is not copied into the round context at round start. Every gather reads
  it from the challenge register, which cannot be loaded again while its flag
  is set.
- Every bank request passes two row request registers ahead of the bank
  address register, because requests and write data did not reach the far
  banks in one cycle after placement. The gather still takes four edges from the bank
  address register to the lane, and the skid buffer has nine entries.
- The write queue yields to the whole slot at every lane slot at which that
  slot may be gathered, instead of waiting for a cycle in which its bank is not
  read, so a row takes at most one request a cycle.
- Each gather runs a low and a high Horner chain in z, joined by H * z^4 + L
  at arity 8, instead of the even and odd halves of a coset in z^2.
- The 1/k scale is an exact division of v + t * p by k instead of a base
  product.
- The outline is 307.638 x 278.64 um instead of 336 x 250 um. Both bank rows
  stand in the west leg and the lanes along the south edge, instead of the
  lanes between the rows, because a lane is 88.56 um square and two lanes with
  the column do not fit the planned band (see Outline).
- The inverse memories sit in the east leg instead of beside the sequencer.
- The tapeout base's [frozen] table excepts the spares and their tie cells
  alone, not the fill that its stage takes out and places again: sign-off's
  frozen check leaves fill out and fails an except entry that matches no
  change. It keeps the netlist as well, so that every released connection
  is held.
- No spare flop is placed, since ECO 3 needs none and a tied flop would sit
  on no chain.
