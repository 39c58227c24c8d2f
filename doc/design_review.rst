Carlow-FRI design review
========================

The architecture plan was reviewed before design work by working concrete
cases through it. Findings 11 to 14 are the four cases of the second review.
Each finding was shown with a failing case, and each is fixed in the
specification. The last column names the testbench run or flow run that
covers it and its outcome. The runs are listed under Status of the runs.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``out_ready`` taken through a register: when it is low at one edge
       only, the logic sees it a cycle late, and beat 11 of a 256-beat drain
       is lost or sent twice.
     - high
     - ``out_ready`` drives the load enables of the outbound registers and the
       skid read pointer directly, within 365 ps.
     - backpressure run, with ``out_ready`` dropped at every beat position
       of a short case and stalled at random over a random case, every
       element checked. Passes.
   * - 2
     - A dropped packet returned a busy slot to FREE. A repeated CHALLENGE
       during round 1 frees slot 1, a reload writes bank 12 address 0, and a
       late fold result then lands there. A DATA packet to a draining slot cuts
       its outbound packet.
     - high
     - Only a CONFIGURED or LOADING slot returns to FREE. READY, FOLDING and
       DRAINING slots are never changed by a packet. Beta is checked on its
       beat. It stays in its challenge register, which cannot be loaded again
       while its round's flag is set.
     - errors run, every bad packet kind aimed at a slot in every state, the
       running slot's results and ``status_error`` checked. Passes.
   * - 3
     - The ports stayed open after ``rst_n`` fell. With ``rst_n`` low from
       edge 0 the parser resets at edge 4, and ``in_ready`` takes beats at
       edges 1 to 4, the last while the parser is in reset.
     - high
     - ``in_ready``, ``out_valid`` and ``status_error`` clear from the
       synchronizer output, one stage ahead of the units, and open last. The
       closing edge is stated (E + 2).
     - reset run, ``rst_n`` asserted at every beat of an inbound DATA packet
       and of both outbound packets, and a transfer in the first accepting
       cycle after reset. reset_min run. Both pass.
   * - 4
     - A clock gate blocked the synchronous reset. A lane output stage that
       starts with ``fold_valid`` = 1 behind a closed gate survives reset and
       writes a random word. A challenge flag survives a reset in mid-traffic.
     - high
     - Every gate's enable includes its unit's reset.
     - four-state simulator run and random-start simulator runs of reset_min,
       with no unknown control output after reset. Reset run and reset_min
       run in mid-traffic. All pass.
   * - 5
     - One round at a time left the lanes idle. With arities 8, 8, 4 slot 0's
       rounds 2 and 3 wait behind slot 1's round 1, both slots then free
       together, and the lanes idle 1,862 cycles a slice (88 cycles per coset
       per lane).
     - high
     - One round context per slot. Each lane slot goes to the older slice
       first.
     - workload run, both fold-rate figures and the idle lane frames. Reads
       64.0 and 32.0 with no idle frame.
   * - 6
     - The fold-rate figure measured latency. From the last DATA beat to the
       round-1 header, slice 2 of a back-to-back run reads 106.7 cycles per
       coset per lane.
     - medium
     - The figures are taken between the first and the last round-1 headers of
       a back-to-back run. The limits of 66 and 33 stand.
     - workload run. Reads 64.0 (limit 66) and 32.0 (limit 33).
   * - 7
     - The in-place rule needs ascending gather order, which was not stated.
       With lanes given blocks of addresses, gather 86 writes bank 2 address 22
       before coset 22 is read.
     - medium
     - Gathers of a round go in ascending address order. An assertion flags a
       write to an address not yet gathered.
     - the assertion, live in every run. Random runs (seeds 1 and 2) over both
       arities and lengths 8 to 2,048. All pass.
   * - 8
     - The Horner loop cannot close in eight cycles. A canonical extension
       product is about 4.9 ns at SS, 9.5 stages of 510 ps, and a 9-cycle loop
       gives 72 cycles per arity-8 coset.
     - high
     - Independent Horner chains are interleaved, so a loop may take up to 16
       cycles. Stages are budgeted at 500 ps.
     - routed timing of ``fold_lane`` at SS, +4.0 ps setup with 11-cycle
       loops in 16-cycle periods. Workload run at 64.0.
   * - 9
     - SRAM power was three times the estimate. The SRAM Liberty charges
       1.345 pJ on every clock edge, so ungated clocks give 4.1 mW a macro and
       82 mW in all.
     - medium
     - One clock gate per SRAM. The IR limit is split 0.5% in the lane and
       2.5% at the top.
     - power and ir checks of the whole sign-off runs at both levels, both
       passed (``runs/signoff_fold_lane.txt``, ``runs/signoff_carlow_fri.txt``).
   * - 10
     - The cell estimate did not fit a lane with nine parallel base products,
       which makes 40,000 to 45,000 cells a lane. SRAM hold repair by buffers
       would add about 12,500 cells at the top.
     - medium
     - One F_p2 multiplier per lane. SRAM hold is met by the early SRAM clock of
       finding 11, without buffers on the pins.
     - cell counts per level at the first synthesis, ``LANES`` set to 2 from
       them, in runs/. The lane has 3,239 hold cells after its clock tree.
       The routed top has 6,017, most of them on scan inputs and on SRAM
       read data, and 230 of the 1,768 after its clock tree sat before SRAM
       inputs.
   * - 11
     - The SRAM clock delay had the wrong sign. A bank-side register launches at
       0 ps and the SRAM, clocked 60 ps later, needs 55 ps of hold plus 8 ps of
       uncertainty, so the old value must stay until 123 ps. Clock-to-output
       is 76 to 90 ps at SS and less at FF, so every address, data and control
       pin fails by at least 33 ps.
     - high
     - The SRAM clocks run about 60 ps ahead of their bank-side registers (60 ps
       at FF, about 110 ps at SS). The advance is charged to the address and
       write-data setup paths, which have over 350 ps of slack, and the read
       path gains it.
     - fixed in the specification and built by the top's clock tree: the
       SRAMs are 95.0 to 125.7 ps ahead at SS and 43.8 to 90.5 ps at FF
       (bank 14 1.2 ps under the 45 ps floor). Sign-off timing of the routed
       top passes setup and hold at SS, TT and FF.
   * - 12
     - A challenge from an abandoned slice folds the next one. Slot 0 takes
       CHALLENGE A while CONFIGURED, its DATA packet is dropped for a
       non-canonical word, and the slot returns to FREE with A still present.
       The next slice starts round 1 with A at once and refuses B. A one-round
       slice sent a challenge for round 2 passes it on the same way.
     - high
     - Every challenge flag of a slot clears when it enters FREE. A challenge
       for a round above the round count is refused.
     - errors run (dropped DATA after a challenge, then a reload with another
       beta). Reload run, stale_challenge case (a one-round slice sent a
       round-2 challenge, then a slice with another beta). Fixed, both pass.
   * - 13
     - After a reset in mid-packet the rest of the packet was parsed as a new
       one. The sender, not reset, resumes beat 1,001 of a 2,048-beat DATA
       packet when ``in_ready`` rises, and the parser decodes an element as a
       header. This sets ``status_error`` or, for a header-like element,
       changes a slot's state.
     - medium
     - The first beat accepted after reset is always a header, and the sender
       must abandon a cut packet before ``in_ready`` rises. This is stated at
       the ports and in the integration notes.
     - specified, and tested by the reset run, which cuts every beat of a
       DATA packet and starts a new packet with a header after reset.
       Passes.
   * - 14
     - No event told the user when a slot could be reloaded. If the slot is
       freed when ``out_last`` is taken at edge T, the parser sees FREE at
       T + 3, while a CONFIG sent at once reaches it at T + 2. CONFIG,
       INVERSES and DATA are dropped, and the user waits for output that never
       comes.
     - high
     - Taking ``out_last`` of the final round permits a new CONFIG. The slot is
       FREE once the drain's last bank read is done, at least three edges
       before ``out_last`` can be taken.
     - reload run, early_config case, CONFIG on the first edge after
       ``out_last``. Fixed, passes.
   * - 15
     - The inverse memories cannot take INVERSES at the beat rate. Round 1
       of a 2,048-element slice at arity 4 has 128 INVERSES beats, sent on
       consecutive edges, and each carries two 64-bit words. With round 1 in
       one single-port 256x64 memory, 256 writes are due in 128 cycles, so
       half of the inverses are lost unless 128 words are buffered.
     - high
     - Each round's words are interleaved over the slot's two memories by word
       parity, so a beat writes both memories at one address in one cycle.
     - workload run (INVERSES beats back to back at both arities, n = 2,048).
       Random runs. All pass.
   * - 16
     - The lane's own limits allow signals up to M7. A lane routed on M7
       passes its sign-off, and the top's scatter, load and drain buses, which
       pass over the lanes at the inner corner, lose their crossing layer.
     - low
     - The lane's flow routes signals on M1 to M6 only.
     - layer check of the lane in CI, which finds no signal net or pin above
       M6. Passes. The routed lane has 0 router DRC markers.

Status of the runs
------------------

The testbench runs on the RTL in Verilator with every assertion of the RTL
live. All eight runs pass in about 5 s together.

======================  =======================================================
run                     content
======================  =======================================================
workload                2,048-element slices back to back at arities 8, 8, 8
                        and 4, 4, 4, both fold-rate figures
random, seeds 1 and 2   random configurations, gaps and ``out_ready``
backpressure            ``out_ready`` dropped at every beat position, then
                        stalled at random
errors                  every bad packet kind against a slot in every state
reload                  stale_challenge and early_config cases
reset                   reset at every beat of inbound and outbound packets
reset_min               minimum resets alone, back to back, long, and at spread
                        points of a case
======================  =======================================================

The other checks stand as follows:

- The four-state simulator run and the random-start simulator runs of
  reset_min pass.
- The mutant check passes at both levels. At the top 28 of 30 mutants are
  caught, and 16 of 20 control mutants, in the whole sign-off run of the
  routed top (one more mutant was found equivalent by the sign-off command
  itself). In the lane 29 of 30 are caught, and
  18 of 20 control mutants.
- Line coverage is 100% at both levels. Branch coverage is 99.7% at the top
  and 99.3% in the lane.
- The lane is routed and signed off: +6.4 ps setup at SS, +7.4 ps hold at
  FF, 0 router markers.
- The top is routed with 0 router markers. Its whole sign-off run gives
  +84.0 ps setup at SS and +2.3 ps hold at FF (``runs/top_route.rst``).
- The flat timing run over both levels passes in both modes at SS and FF,
  with +4.0 ps setup at SS inside a lane and +5.8 ps hold at FF.
- The scan shift simulation of the routed netlists passes through all 32
  chains.

Surviving mutants
-----------------

Each surviving mutant below was simulated with the ports traced on every edge
over all eight runs, from three power-up states, and gave the same traces as
the RTL. That rests on the existing stimuli. The argument given for each claims
that it changes no port behaviour for any stimulus. The top's numbers are
those of the whole sign-off run of the routed top, the lane's those of the
lane's run at commit c987745. An earlier run of the top numbered its
mutants 28, 95 and 103 where this one has 29, 96 and 105, with the same
changes.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - mutant
     - change
     - why no port behaviour changes
   * - top 18, lane 100 and 106
     - a multiplier stage's clock gate enable stuck open
     - The next stage loads only on the edge after a valid load, so the extra
       loads are never read. Only power changes.
   * - top 29
     - the lane's ``combine_half`` tests only one bit of the step
     - The mutant also takes a step-0 result as the second half, but a step-0
       result never loads the combine registers.
   * - top 93
     - reset removed from the clock gate enable of a round-3 challenge
       register
     - Reset clears the round's present flag, and the register is read only
       after a new CHALLENGE has loaded it.
   * - top 96
     - a READY slot moves to FOLDING without being picked
     - The sequencer treats READY and FOLDING alike for gathers, and the only
       exit from FOLDING needs the round's writes to be counted.
   * - top 97
     - the all-banks flag of slot 0's second row request register stuck at 1
     - Every slot 0 request then reads all eight banks of the slot, but write
       enables and write data are unchanged, so the SRAM contents stay the
       same and only the read data registers load more often. The merge
       register samples them on the edge after a gather's own read has
       loaded them, and the drain select register on the edge after a drain's
       own read. Any other request of the row reaches the read data registers
       no earlier than that sample edge, which still takes the old word. Only
       power changes. Its port traces equalled the RTL's on 340,710 edges of
       the eight runs and from four power-up states.
   * - top 105
     - reset removed from the clock gate enable of the merge register
     - ``gather_valid`` is reset, and it rises only on the edge that loads the
       merge register.
   * - lane 8
     - a position register's clock gate fed an inverted clock
     - Within the frame this register is written at phases 14, 26 and 42 and
       read at 24, 40 and 50, so no write meets a read. This is a timing
       fault only.
