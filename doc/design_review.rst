Carlow-FRI design review
========================

The architecture plan was reviewed before design work by working concrete
cases through it. Each finding below was shown with a failing case, and each is
fixed in the specification. The last column names the testbench run or flow
run that covers it. A run marked planned has not been run yet.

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
     - backpressure run, with ``out_ready`` dropped at every beat position,
       every element checked and a protocol assertion (planned)
   * - 2
     - A dropped packet returned a busy slot to FREE. A repeated CHALLENGE
       during round 1 frees slot 1, a reload writes bank 12 address 0, and a
       late fold result then lands there. A DATA packet to a draining slot cuts
       its outbound packet.
     - high
     - Only a CONFIGURED or LOADING slot returns to FREE. READY, FOLDING and
       DRAINING slots are never changed by a packet. Beta is checked on its
       beat and copied at round start.
     - errors run, every bad packet kind aimed at a slot in every state, the
       running slot's results and ``status_error`` checked (planned)
   * - 3
     - The ports stayed open after ``rst_n`` fell. With ``rst_n`` low from
       edge 0 the parser resets at edge 4, and ``in_ready`` takes beats at
       edges 1 to 4, the last while the parser is in reset.
     - high
     - ``in_ready``, ``out_valid`` and ``status_error`` clear from the
       synchronizer output, one stage ahead of the units, and open last. The
       closing edge is stated (E + 2).
     - reset run, ``rst_n`` asserted at every cycle offset of a transfer and
       a transfer in the first accepting cycle after reset; reset_min run
       (planned)
   * - 4
     - A clock gate blocked the synchronous reset. A lane output stage that
       starts with ``fold_valid`` = 1 behind a closed gate survives reset and
       writes a random word. A challenge flag survives a reset in mid-traffic.
     - high
     - Every gate's enable includes its unit's reset.
     - reset_min run from a random start, random-start simulator run, four-state
       simulator run with no unknown control output after reset, reset run in
       mid-traffic (planned)
   * - 5
     - One round at a time left the lanes idle. With arities 8, 8, 4 slot 0's
       rounds 2 and 3 wait behind slot 1's round 1, both slots then free
       together, and the lanes idle 1,862 cycles a slice (88 cycles per coset
       per lane).
     - high
     - One round context per slot. Each lane slot goes to the older slice
       first.
     - workload run, both fold-rate figures and the lane idle count (planned)
   * - 6
     - The fold-rate figure measured latency. From the last DATA beat to the
       round-1 header, slice 2 of a back-to-back run reads 106.7 cycles per
       coset per lane.
     - medium
     - The figures are taken between the first and the last round-1 headers of
       a back-to-back run. The limits of 66 and 33 stand.
     - workload run (planned)
   * - 7
     - The in-place rule needs ascending gather order, which was not stated.
       With lanes given blocks of addresses, gather 86 writes bank 2 address 22
       before coset 22 is read.
     - medium
     - Gathers of a round go in ascending address order. An assertion flags a
       write to an address not yet gathered.
     - the assertion, live in every run; random runs (seeds 1 and 2) over both
       arities and lengths 8 to 2,048 (planned)
   * - 8
     - The Horner loop cannot close in eight cycles. A canonical extension
       product is about 4.9 ns at SS, 9.5 stages of 510 ps, and a 9-cycle loop
       gives 72 cycles per arity-8 coset.
     - high
     - Independent Horner chains are interleaved, so a loop may take up to 16
       cycles. Stages are budgeted at 500 ps.
     - placed timing of ``fold_lane`` at SS, workload run (planned)
   * - 9
     - SRAM power was three times the estimate. The SRAM Liberty charges
       1.345 pJ on every clock edge, so ungated clocks give 4.1 mW a macro and
       82 mW in all.
     - medium
     - One clock gate per SRAM. The IR limit is split 0.5% in the lane and
       2.5% at the top.
     - power and ir checks of the sign-off runs at both levels (planned)
   * - 10
     - The cell estimate did not fit a lane with nine parallel base products,
       which makes 40,000 to 45,000 cells a lane. SRAM hold repair by buffers
       would add about 12,500 cells at the top.
     - medium
     - One F_p2 multiplier per lane. SRAM hold is met by the early SRAM clock of
       finding 11, without buffers on the pins.
     - cell counts per level at the first synthesis, ``LANES`` set from them,
       hold buffer count after the clock tree, all in runs/ (planned)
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
     - hold and setup at SS and FF on the SRAM pins in the top's sign-off
       timing, advance measured per bank, hold buffer count in runs/ (planned)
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
       beta); reload run (a one-round slice sent a round-2 challenge, then a
       slice with another beta) (planned)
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
     - reset run, reset during a DATA packet and a new packet from edge
       F + 4, ``status_error`` checked low (planned)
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
     - reload run, CONFIG on the first edge after ``out_last`` (planned)
   * - 15
     - The inverse memories cannot take INVERSES at the beat rate. Round 1
       of a 2,048-element slice at arity 4 has 128 INVERSES beats, sent on
       consecutive edges, and each carries two 64-bit words. With round 1 in
       one single-port 256x64 memory, 256 writes are due in 128 cycles, so
       half of the inverses are lost unless 128 words are buffered.
     - high
     - Each round's words are interleaved over the slot's two memories by word
       parity, so a beat writes both memories at one address in one cycle.
     - workload run (INVERSES beats back to back at both arities, n = 2,048);
       random runs (planned)
   * - 16
     - The lane's own limits allow signals up to M7. A lane routed on M7
       passes its sign-off, and the top's scatter, load and drain buses, which
       pass over the lanes at the inner corner, lose their crossing layer.
     - low
     - The lane's flow routes signals on M1 to M6 only.
     - layer check of the placed lane in CI (planned)
