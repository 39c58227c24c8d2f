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

Floorplan review at 56%
-----------------------

The floorplan of commit 41d38f1 was reviewed from the specification and the
floorplan script and its placed DEF alone, by working concrete cases through
them before the first whole sign-off run. Track counts use the DEF's own
track grid less the power straps, and net counts are the nets with placed
pins on both sides of a cut. The last column names the run that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - no.
     - case and numbers
     - verdict
     - covered by
   * - FP-1
     - Outline, notch and core L: 307.638 x 278.64 um, box 85,720 um2, notch
       102.546 x 139.32 um, core L 70,802 um2, as in the specification. The
       bank rows end 0.052 um inside the core's notch edge.
     - holds
     - floorplan check, run 33; sign-off goals (die area), runs 36 and 46
   * - FP-2
     - Utilization 39,358 / 70,802 = 0.556 at the floorplan. The placed top
       reads 0.564, since repair and hold cells come on top.
     - holds
     - utilization check at the floorplan, runs 36 and 46
   * - FP-3
     - All 22 macro and lane positions and orientations as in the table, on
       the track grid.
     - holds
     - floorplan check, run 33
   * - FP-4
     - Column mouth: 1,399 nets against 2,535 tracks (55%, 74% after the
       router's reserve). The track figures that the specification quoted
       for the mouth did not match the grid.
     - holds
     - global routing of run 33; the text now gives the grid's figure
   * - FP-5
     - Vertical cuts beside the column, over the strip and both rows: about
       2,130 nets west of the column against 3,630 tracks (59%, 78% after
       the reserve), 1,700 east of it (47%).
     - tight
     - global routing of run 33 (612 tracks over the adjusted capacity,
       none over the real one), detailed route with no marker
   * - FP-6
     - The strip holds 1,660 flops (the challenge registers, the write
       queue, both drain selects). At x = 110 um, 902 nets that must use it
       cross against 1,170 tracks (77%, 103% after the reserve).
     - tight
     - global routing of run 33, fullest at 133% in the strip west of the
       mouth; the four nets that detoured past the slew limit there are
       repaired by the ECO stage, runs 36 and 46. A partial placement blockage over
       the strip made global routing worse (14,831 tracks over) and was
       dropped. Nets routed again at the mouth were detoured up to twelve
       times their length; the ``scan_en`` tree's drivers are sized for
       that by the ECO, and sign-off's electrical check passes, runs 39 to
       44 and 46.
   * - FP-7
     - Other cuts (into the east leg, across the row gap, the foot of the
       slot 1 row) at 20 to 24% of their tracks.
     - holds
     - global routing of run 33
   * - FP-8
     - Read data registers of banks 0, 1, 7, 8 and 9 lie partly outside
       their pair channel (0 to 46 of 128), and slot 0's drain select sits in
       the strip. The read path has about 490 ps to spare.
     - tight
     - setup at SS in the sign-off run, runs 36 and 46
   * - FP-9
     - 198 west pins on M4 at 0.864 um, y 81.2 to 251.4 um, clear of every
       M4 blockage, port registers a median 2.8 um from their pins.
       scan_in[9..31] face the strip, not the west channel.
     - holds
     - floorplan check, run 33; the text is corrected
   * - FP-10
     - 132 south pins on M5 at 0.48 um. Nine sit on an M5 track that a power
       strap takes from 0.52 or 0.79 um above the edge and must leave on M4
       at once. The out_data registers lie a median 53 um from their pins.
     - tight
     - detailed route with no marker (run 33), sign-off drc and the output
       budgets of the timing check, runs 36 and 46
   * - FP-11
     - Three of lane 0's M6 result pins face an M6 strap that starts 0.32 um
       from the lane's edge.
     - tight
     - detailed route with no marker (run 33), sign-off drc, runs 36 and 46
   * - FP-12
     - Lane result channels: about 1,400 northward tracks for 150 to 200
       nets on either side.
     - holds
     - global routing of run 33
   * - FP-13
     - Hold buffers beside the SRAM inputs: the slot 1 channel segments are
       40 to 44% used, the slot 0 ones 14 to 17%.
     - holds
     - hold repair of run 33, and sign-off hold of runs 36 and 46
   * - FP-14
     - IR drop: up to about 8.7 mV at the slot 1 SRAMs' VSS bars from the M5
       run to the nearest M8 strap, and the lanes fed only through M9, about
       12 to 15 mV likely against the 17.5 mV of the 2.5% limit.
     - tight
     - sign-off ir check, runs 36 and 46
   * - FP-15
     - The clock pin is at y 167.6 um, not at mid-height. The farthest sink
       is 453 um away, and the outbound port registers are 360 to 453 um
       from the pin against 4 to 66 um for the inbound ones.
     - tight
     - port-register skew and clock checks of the sign-off run, runs 36 and 46; the
       text is corrected
   * - FP-16
     - Text against script and DEF: strip 20.4 against 20.352 um, 1,242
       against 1,243 merge flops (with both ``gather_valid`` flops), hold
       cells in front of the SRAMs given as 230 and as 350, and figures of
       the earlier outline quoted without saying so.
     - problem (text)
     - the specification now gives the DEF's figures and names the run of
       each figure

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

The mutant check of sign-off 1.6d, run on the RTL and testbench of commit
8318eba, leaves the mutants below. Each one changes the contents of a
register at a time when nothing reads them, or moves a load within a
schedule that never reads and writes in the same cycle. The testbench drives
and samples only the ports, and the sign-off's bench rules keep it out of the
design, so no run can tell these mutants from the RTL. A check that a clock
gate stays closed in idle cycles would need to reach inside the design, so
we state each claim as a formal property of the unchanged RTL instead. The
sign-off still counts these nine as survivors, because it judges the
testbench runs alone.

==========  ========  ======  ========  ========  ==========================
level       draw      caught  survived  bar       survivors
==========  ========  ======  ========  ========  ==========================
top         all       28      2         26 of 30  18, 29
top         control   16      4         14 of 20  93, 96, 97, 105
lane        all       29      1         26 of 30  8
lane        control   18      2         14 of 20  100, 106
==========  ========  ======  ========  ========  ==========================

One more mutant of the top's draw was found equivalent by the sign-off
command itself and replaced. Both checks pass. The top run took 476 s and the
lane run 217 s.

Proofs
~~~~~~

Each proof is a property of the RTL as it stands, written in a checker module
under ``tb/proofs/`` that is bound into the unit, and proved with sby and
ABC's PDR on a model with every clock edge (``multiclock``) and the clock
gate cell model in ``sim/models/``. Where the mutant changes when a
register loads, the checker holds a shadow register that loads the way the
mutant's does, and the property compares the two wherever the register is
read. The properties are judged from the first reset on (the product stages
from the first edge), because power-up contents are free, and with
``scan_en`` held at 0 as in mission mode, since the test enable opens every
gate. ``tb/proofs/run.sh`` runs them all, or the ones named, and prints the
verdict and time of each. ``make proofs`` runs them all, and ``make ci``
runs that target.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - mutant
     - change
     - proof
     - what it shows
   * - top 18, lane 100
     - clock gate of product stage 3 stuck open (enable at 1, or the reset
       term at 1)
     - ``product_stage3``, PASS
     - Whenever stage 3 is valid, its registers hold what an always-open
       gate would have loaded. Stage 4 loads only from a valid stage 3.
   * - lane 106
     - clock gate of product stage 1 stuck open (the reset term at 1)
     - ``product_stage1``, PASS
     - The same for stage 1.
   * - top 29
     - ``combine_half`` decoded from step bit 0 alone (bit 1 stuck at 1)
     - ``combine_step``, PASS
     - Wherever the combine registers load outside reset, the mutated
       decode gives the RTL's value. It differs only for step 0, which
       never loads them.
   * - top 93
     - reset term removed from the gate enable of slot 0's round-3
       challenge register
     - ``beta_reset``, PASS
     - Whenever the merge register loads outside reset with that challenge
       selected, the register holds what it would without the reset load.
       The steps (present flag, wait, issue register, each crossbar stage)
       are proved with it.
   * - top 96
     - a READY slot 0 moves to FOLDING without being picked
     - ``ready_count``, PASS
     - No result is counted for a slot in READY. The sequencer treats READY
       and FOLDING alike except in ``finish``, which needs a counted result,
       so the early FOLDING changes nothing.
   * - top 97
     - all-banks flag of slot 0's last row request stage stuck at 1
     - ``row_read``, PASS
     - The merge register takes slot 0's read data exactly one edge after a
       gather's own read loaded them, and the drain select register one
       edge after a drain's own read. An extra read started by another
       request of the row reaches the read data registers on that sample
       edge at the earliest, so the old word is taken.
   * - top 105
     - reset term removed from the gate enable of the merge register
     - ``merge_reset``, PASS
     - Whenever a lane sees ``gather_valid``, the merge register holds what
       it would without the reset load.
   * - lane 8
     - the clock gate of position register 3, half 0, fed an inverted clock,
       so the register loads at the falling edge of its write cycle
     - ``position_read``, PASS
     - Outside reset that register is never written in a cycle whose edge
       samples it, through the butterfly operands or the pending copy.

The proofs and their times, from one ``tb/proofs/run.sh`` run of all eight
(8 min 47 s) on the RTL of commit 8318eba:

==============  ======  =======
proof           time    verdict
==============  ======  =======
beta_reset      35 s    PASS
combine_step    11 s    PASS
merge_reset     388 s   PASS
position_read   11 s    PASS
product_stage1  37 s    PASS
product_stage3  36 s    PASS
ready_count     2 s     PASS
row_read        7 s     PASS
==============  ======  =======

Each proof but ``product_stage1``, which shares the checker of
``product_stage3``, was also run once on a broken copy of the RTL, and each
failed there. For ``combine_step`` and ``position_read`` PDR reached the
failing frame within a second, and the replay of its trace was cut.

==============  ================================================  =================
proof           broken copy                                       failure
==============  ================================================  =================
product_stage3  stage 3 gate opened by its own valid, one edge    step 3
                late
combine_step    combine registers loaded on step 0 as well        frame 27
position_read   pending copy at phase 42, where pass 3 writes     frame 89
ready_count     write order assumption left out                   step 5
merge_reset     merge gate opened one stage early                 step 15
row_read        crossbar valids reset to 1, so the merge          step 5
                register loads with no gather behind it
beta_reset      round-3 register loaded by no CHALLENGE           step 15
==============  ================================================  =================

The proofs leave some things open:

- A register behind a gate also loads during reset, and there the mutant
  can load a different value. Such a value sits behind a cleared valid and is
  written again before it is read. This rests on the reset rule in the
  specification, section Reset, and on the four-state and random-start
  simulator runs of reset_min, not on these proofs.
- ``position_read`` takes the lane's own frame assertion (a gather that finds
  work in flight lands on a frame boundary) as its environment, and
  ``ready_count`` takes the sequencer's write order assertion. Both
  assertions are live in every testbench run but are not proved here.
- ``row_read`` shows the sample timing only. That an extra read leaves the
  SRAM contents alone, because the write enables and data are unchanged, is
  read from the RTL.
- The lanes and SRAMs are black boxes in ``beta_reset`` and ``row_read``, so
  their outputs are free there.


ECO 1 review
------------

The plan of ECO 1 (the CLEAR packet, see the ECO 1 note) was reviewed from
the statement of work, the plan, the interface, the RTL patch and the
layouts of the stage's first three runs, by working the ordering, reset and
layout cases through them. The RTL and the interface held in every ordering
and reset case worked (D = C - 2, C - 1, C + 1, C + 2, back-to-back CLEARs,
an illegal CLEAR before a legal one, a CLEAR after a DATA packet cut by an
early ``in_last``, CLEARs at E - 2 to E + 2 and at F + 4). The findings are
in the layout and sign-off part of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - no.
     - case and numbers
     - severity
     - fix and covering run
   * - E1-1
     - The goals on ``cells_added`` and ``nets_rerouted`` were open. Sign-off
       counted 730 to 768 rerouted nets on runs 49 to 51, against 278 nets
       whose pins the patch and the repair change: the detailed router takes
       up the wires of about 450 neighbours, 7 clock nets among them.
     - high
     - The goals were first set at ``cells_added`` at most 119 and
       ``nets_rerouted`` at most 816, with the neighbours as a limit of the
       router. From run 55 the stage holds every other net's wires as
       fixed metal while the router works, and frees only nets with wire
       within 0.4 um of a routed pin: 341 nets rerouted, 51 of them with
       unchanged pins, no clock net. The repair then needs 17 cells, and
       the goals are ``cells_added`` at most 125 and ``nets_rerouted`` at
       most 363 (the patch's 272 nets and a third more). Goals check,
       run 59.
   * - E1-2
     - "Every released cell is locked" was false on runs 49 and 50: the
       repair widened the scan flop ``u_parser.beat_data[6]`` (SDFHx1 to
       SDFHx2) and shifted it by 0.054 um. The kit's Liberty has no
       footprint attribute, so the footprint option restricted nothing.
     - medium
     - The repair holds every released cell and may give released gates
       another threshold voltage only (run 51 on), and the plan says so.
       ``cells_moved`` at most 0 and ``cells_resized`` at most 65, the
       released cells on the patched cones. Frozen and goals checks,
       run 59.
   * - E1-3
     - "An ordinary single-cycle path of a few gates" did not hold. Before
       repair, setup at SS was -172.3 ps. The mean-place rule put the
       flag's last gate at (93.4, 89.9) um, midway between the parser and
       the flag, and its own feedback ran about 480 um. The slot-state
       cones are 14 levels of unsized cells.
     - medium
     - The gate that drives each patched register is placed at the
       register (run 53 on: -131.7 ps before repair, +1.2 ps after). The
       plan gives the figures before and after repair. Slack check,
       run 59.
   * - E1-4
     - The hold repair adds a buffer at
       ``u_sequencer.g_beta_slot[1].g_beta_round[2].value[3]/SI``, whose
       hold at FF read +11.66 ps, over 0 but under the stage's 12 ps
       target.
     - low
     - The 12 ps target is the released stage's, kept because sign-off
       read hold up to 4.6 ps under this flow. The plan states it and
       the buffer counts in ``cells_added``. Run 53.
   * - E1-5
     - The interface's Reset section said ``status_error`` is low after
       edge E + 3. It is low after E + 2, since ``rst_sync_n`` resets it.
     - low
     - The interface states E + 2 and notes that 1.0's E + 3 also holds.
       Testbench run ``clear_reset``.

A sign-off run during the review (run 52, on the layout of run 51) found
two inputs of the patch left undriven: the patch's sweep of dead gates
had not counted the patch's own loads on reused released nets. The sweep
now counts them, and the patch computation checks its own result (every
input driven, each patched register's input equal in structure to the
patched synthesis). On the old sweep that check fails with five undriven
inputs.

ECO 2 review
------------

The plan of ECO 2 (lane power and area recovery, see the ECO 2 note) was
reviewed from the statement of work, the plan, the patched constraints, the
sign-off configurations, the measured arrivals and the stage's first
layout, by timing the lane alone, the flat chip and the top with lane views
written from that layout, one corner a session, and by repeating sign-off's
extraction. The budgets held against the top's real arrivals at every
corner, in both modes and for both lanes, and the top needs no change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - no.
     - case and numbers
     - severity
     - fix and covering run
   * - E2-1
     - The top's [frozen] table named ECO 1's DEF as both start and final
       layout. Sign-off refuses that ("frozen.start is the final layout
       itself"), so the frozen check and the goals on cells and nets could
       not run, and CI's layout check of the 1.2 top would have failed.
     - high
     - The 1.2 top has no [frozen] table and no goals on cells and nets.
       ``make check-eco2-top`` holds the top's DEF, netlist and SPEF to ECO
       1's byte for byte and the lane's abstract to the released one, in
       CI and ``make signoff``. Seen to fail on a netlist copy with one
       more line.
   * - E2-2
     - ``make eco2-results`` looked for a report line that the stage does
       not write, so it always failed, and it contradicted the plan's rule
       on clock spacing.
     - medium
     - The check reads the stage's own line, new wires within a clock
       net's spacing rule, which must be 0, and the count of removable hold
       cells left, which must be 0.
   * - E2-3
     - A hold cell's gain is not an upper bound. At SS ``in_tag[1]/D`` read
       5.70 ps after its cell went, against a bound of 6.63 ps: the input
       net's driver sped up from 32.28 to 28.46 ps on the lighter joined
       net, and the register's hold time rose from 7.89 to 8.95 ps with the
       sharper slew. Over the lane 986 of 1,897 ends at SS and 1,021 at FF
       fell further than the sum of the gains, by up to 8.07 and 4.30 ps.
     - medium
     - The plan no longer claims that the choice needs no timing. Each
       round is routed, extracted and timed again, and the repair restores
       the target where it misses; on the final stage hold is +6.6 ps at SS
       and +7.1 ps at FF in the flow with no repair cell.
   * - E2-4
     - The ``nets_rerouted`` bound of 2,560 would fail. Sign-off counts
       every net present on one side only: 1,921 removed nets and 1,904
       with other wires, 3,826 in all.
     - medium
     - Two nets for each removal (2 x 1,950) and a tenth more: 4,290.
       Goals check.
   * - E2-5
     - ``except = ["hold*"]`` also matched the 124 registers ``hold0[*]``
       and ``hold1[*]``, clock tree sinks that would have escaped the
       placement, clock tree and logic keeps. ``hold0[2]`` is the reference
       register of the ECO 2 constraints.
     - low
     - The except list names the removed cells one by one, written by
       ``scripts/frozen_except.py`` from the stage's list and checked
       against it in ``make eco2-results``.
   * - E2-6
     - The lane's setup at SS fell on a port path, ``gather_valid`` to the
       input clock gate's enable: +6.72 to +4.91 ps with sign-off's
       extraction. The reference register's clock moved by +0.77 ps, the
       ``gather_valid`` port net took 1.88 to 2.21 fF from new neighbours,
       and the capture clock moved by +0.5 ps. The swap rule leaves port
       paths alone, so it could not protect this one.
     - low
     - The stage keeps new wires off the track beside every clock and port
       net wire (routing bands while the router works). The lane's setup at
       SS is back to +6.4 ps at sign-off; the next-track count at clock
       wires fell from 1,192 to 654 sides.
   * - E2-7
     - With sign-off's extraction the group minima of E fall by up to
       4.4 ps (``gather_arity8`` 47.8 to 43.4 ps), and single pins by up to
       7.3 ps.
     - low
     - Inside the 5 ps allowed for extraction on every group minimum; the
       plan gives the figures. The budgets keep at least 8.4 ps under
       sign-off's extraction.
   * - E2-8
     - The plan defined the gain with the latest arrival at the loads,
       which for ``hold4637`` at SS is the setup arrival and gives 512 ps.
       The stage uses the earliest.
     - low
     - The plan says earliest.
   * - E2-9
     - The named port entries of the lane's configuration had no mode, so
       they bound the shift mode's maximum input delay to 0.408 ns instead
       of 3.0 ns.
     - low
     - Each group has a func and a shift entry. Sdc check.
   * - E2-10
     - The first clock spacing round left 12 markers between a clock net
       and the stage's own obstructions.
     - resolved
     - The bands start a layer's spacing away from the wire (run 71 on).

Checked and found sound: each lane's ``clk`` comes from the top's ungated
leaf buffer while the launch registers sit behind ``u_merge_gate``, and E is
the same in both modes; in the flat chip with the ECO 2 lanes at FF the
hold slack at sampled inputs exceeds the lane-alone slack by more than E
less the budget (3.6 to 10.1 ps to spare), since the lane alone gets no
clock reconvergence credit; the top's hold at the lane pins against the
new views is at least 37.1 ps at FF (``gather_beta[53]``) and its setup at
the lane inputs improves; the views do not depend on the input delays;
none of the 2,057 swapped cells of the first layout lies on a port path or
a clock net; the lane's [frozen] keeps allow the removed buffers and the
swaps.

Speed grade 1600 review
-----------------------

The grade's idea was reviewed before its plan from the statement of work,
the plan, the specification of release 1.2 and the grade's limits, with the
budgets recomputed at 625 ps (G1 to G5). The grade's plan (specification,
Speed grade 1600) was then reviewed from the statement of work, the
specification, the grade's limits, constraints and sign-off configurations
and the first run's reports, by timing the first run's top with both lanes
at SS and FF (G6 to G11). Each finding is fixed in the plan, the limits,
the constraints or the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - no.
     - case and numbers
     - severity
     - fix and covering run
   * - G1
     - An added multiplier stage overfills the lane's scan chains. 6,274
       scan flops on 8 chains leave 126 flops under 800 a chain, and a
       stage 2 cut holds about 376 flops, so chains would average 831.
     - high
     - The plan states the headroom. The grade adds no flop, because the
       first run closed the lane without an RTL change, so the chains stay
       at 785 at most. Scan shift through every chain of the grade and the
       chain lengths of the floorplan check: 32 of 32 chains shift through
       (``make 1600-signoff``, commit a08b6b2).
   * - G2
     - The 60% lane input rule fails ``gather_valid`` at 625 ps. 375 ps
       outside leaves 250 ps inside, and the path to the input clock gate
       needs about 266 ps.
     - high
     - Each input group has its own maximum input delay from the top's
       latest arrival at SS (265 ps for ``gather_valid``). Flat timing of
       the grade at SS (+12.4 ps in a lane) and ``make 1600-budgets`` (every
       budget met) pass in the same build.
   * - G3
     - Minimum input budgets at the top are not allowed. The locked
       ``in_*`` budget requires a minimum of at most 0, which belongs to
       the chip's channel.
     - high
     - Minimum budgets at the lane only. The top's ports keep 0 and meet
       hold inside the top. Hold at FF and setup at SS of ``in_data`` to
       ``u_parser.port_data`` in the grade's sign-off: the top's hold at FF
       is +11.0 ps and its setup at SS +2.5 ps over all paths (run 108).
   * - G4
     - The top's IR drop reaches its 2.5% at the grade's power. Release
       1.2's worst VSS drop is 2.30% inside lane 1, which has no M8 over
       it, and follows the lane's power, so at 625 ps it is about 2.50%.
     - medium
     - M8 straps over the lanes, joined to M9 (G6). The split stays at
       0.5% and 2.5%. The ``ir`` check of ``carlow_fri_1600`` with the
       lanes at their own power at 625 ps: 1.66% on VDD and 1.79% on VSS
       (run 108), the lane 0.41% (run 107).
   * - G5
     - ``status_error`` had no output budget in the limits, so an SDC with
       a 100 ps output delay would pass against the specification's
       270 ps.
     - low
     - The grade's limits give it 270 ps in ``func``, and its
       configuration in ``shift``. The ``sdc`` check of
       ``carlow_fri_1600`` passes (run 108).
   * - G6
     - The plan's M8 straps over the lanes existed only in the plan. The
       grade's grid script sourced the released one, which puts no M8 over
       the lanes, and 2.30% scaled by 680/625 is the 2.5% limit itself.
     - high
     - The grade's own grid script adds M8 straps over the lanes, in the
       gaps between the lane's M6 pin pairs (5.466 um from the lane's
       lower edge, then every 5.4 um, the nets alternating), joined to M9
       alone. The grid reports no part of either net cut off. The ``ir``
       check of ``carlow_fri_1600`` passes at 1.79% (run 108).
   * - G7
     - The lane's minimum budgets were release 1.1's, and ``rst_n`` broke
       its own. The first run's top delivers ``g_lane[1].u_lane/rst_n``
       84.8 ps after the lane's mean clock arrival at FF, against 85 ps.
       The budget check could not run on the grade: it stopped on a full
       adder's open output (``_48577_/CON``) and was not among the grade's
       checks.
     - medium
     - Both budgets of every group from the grade's own arrivals on its
       first routed tops: the maximum with 40 ps of margin, the minimum
       with 12 ps under the top's arrivals without padding (15, 20, 15, 20,
       30, 25, 40 and 60 ps). Budgets from one top alone failed on the
       next by up to 27.8 ps (specification, Lane port budgets). The check skips drivers
       with an open output and checks the latest arrivals too. ``make 1600-budgets`` in
       CI and ``make signoff``, seen to fail on a constraints copy with
       ``gather_data`` at 250 ps (latest arrival 266.5 ps). Every budget
       is met on the signed-off layouts (``make 1600-signoff``, commit
       a08b6b2).
   * - G8
     - The top's scan port budget in ``func`` was the 680 ps figure. The
       configuration asked for 0.272 ns and the grade's constraints set
       40% of 625 ps, 0.250 ns. Sign-off's sdc check failed 16 scan ports.
     - medium
     - 0.250 ns in the configuration. The ``sdc`` check of
       ``carlow_fri_1600`` passes (run 108).
   * - G9
     - The plan claimed that hold repair keeps setup above a margin. No
       hold repair gives one, and on the first run the top's worst setup
       path at SS (+6.5 ps) carries four delay cells (127.5 ps) and the
       path from ``in_data[63]`` to its port register (+11.4 ps) eight
       (179.6 ps).
     - medium
     - The plan states that hold repair keeps setup at 0 or better with
       no margin, and gives both paths. Their delay cells meet hold at FF
       of a port at minimum delay 0 and of an SRAM read. Sign-off's setup
       at SS passes at +2.5 ps (run 108), under the grade's 10 ps aim.
   * - G10
     - The grade had no hand-off. The hand-off rules read the released
       constraints and ECO 2's folders, so the grade's SDC and views would
       have carried 680 ps, and the integration notes gave release 1.2's
       clock and arrivals alone.
     - medium
     - ``make 1600-handoff``, ``1600-check-handoff`` and
       ``1600-compare-models`` with the grade's constraints and period,
       and a grade section in the integration notes. Every view of the
       signed-off build read back, at 625 ps, and the models agree with
       the top's own timing within 1.2 ps with the derate applied.
   * - G11
     - The review table did not carry G1 to G5.
     - low
     - This section.

Checked and found sound: about 460 ps of logic a stage after flop
overhead, uncertainty and OCV; the clock gate enable budget, whose setup
measured 47.2 ps, and ``gather_valid``, which the lane's constraints give
265 ps outside against the top's latest 222.1 ps (the flow's timer reads
42.9 ps of setup at SS from ``gather_valid`` to the input clock gate in the
lane of run 107, so that lane would take about 308 ps); port registers
within -17.7 to +4.0 ps of the mean at SS and -9.3 to +5.7 ps at FF; SRAM
advance 93.0 to 115.5 ps at SS and 51.4 to 82.9 ps at FF; SLVT 27.1% of
the lane's cells, 9.4% of the top's and 20.7% overall; 27,103 and 21,723
synthesized cells; every chain at 785 flops or fewer; the L at 0.558 at the
floorplan and the lane's core at 63.3%; M8 straps over the lanes clear of
the lane's via pads by at least 0.5 um and using no M7 track; both grade
limits files as locked, and the lane's constraints and configuration equal
for every group in both modes.

Spare cells and ECO 3 review
----------------------------

The plan of release 1.4 (spare cells as a placement ECO on release 1.2's
top, and ECO 3 in metal on that base, see the ECO 3 note) was reviewed
twice. The first review read the plan with ECO 1's note, records, patches
and stage, the parser's RTL and the sign-off configurations of ECO 1 and
ECO 2 (S1 to S5). A second review read the statement of work, the
specification, the interface and the ECO 3 note, and worked packets, the
netlist change, the sign-off tables and the checks through them against
the ECO 1 layout and netlist (S6 to S14).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - no.
     - case and numbers
     - severity
     - fix and covering run
   * - S1
     - Joining the new term late puts a spare gate in series on the cones
       that ECO 1 closed (slot state, ``drop_pulse``, ``packet_ok``, the
       configuration gate enables, ``error_clear``), which read -307.9 ps
       before ECO 1's repair and +4.0 ps after it. One x1 spare costs about
       27 ps at SS, and a metal-only change may not repair.
     - high
     - The term enters one stage ahead: the D inputs of ``length_zero``,
       ``length_one`` and ``length_single`` are gated with the NOR of
       ``port_data[15:7]``, in the RTL patch too. On the base those paths
       read +215.7 to +322.8 ps at SS. ECO 3's sign-off reads setup and
       hold of the whole top (run 129); equivalence of ECO 3's netlist
       with the patched RTL (``make equiv-eco3``).
   * - S2
     - Traffic legal in 1.2 is dropped. The model filled bits 15:7 at
       random: random1 had 40 of 65 headers with them set, random2 32, and
       ECO 1's clear cases 31 CLEARs.
     - high
     - The interface states that bits 15:7 must be 0 from 1.4. The model
       patch narrows the reserved mask and the random fill, and the cases
       are regenerated by patch. The bench's ``marked`` run and the whole
       bench pass on the patched RTL (``make eco3-sim``, sign-off's bench
       of ``carlow_fri_eco3``); the two faults that narrow the mask to
       bits 15:8 and 14:7 fail the bench.
   * - S3
     - A marked CLEAR frees a CONFIGURED slot named by a bit that the
       sender was told is ignored.
     - medium
     - The dropped-packet rule holds for marked headers of every type, and
       the interface's CLEAR paragraph and the integration notes say that
       a marked CLEAR acts on its slot bit. The ``marked`` run sends a
       marked CLEAR at a CONFIGURED slot of each number.
   * - S4
     - The 1600 grade keeps release 1.2's function, so a 1600 part folds a
       marked packet with ``status_error`` low.
     - medium
     - None in the grade's layout until its own tapeout base carries the
       patch. The interface, the integration notes and the README state
       the difference by grade.
   * - S5
     - Spare scan flops off the chains fail the project's chain count
       (10,621 of 10,641 with 20 spare flops), and their clock pins would
       float.
     - medium
     - No spare flops: ECO 3 needs none. The floorplan and scan check
       leaves a flop named ``spare_*`` out of the count, with the reason in
       the script; on both layouts 16 chains hold 10,621 of 10,621 flops.
   * - S6
     - The plan brought an RTL patch alone. With the released cases the
       patched bench fails: random1's first marked CONFIG is dropped, its
       slot's INVERSES, DATA and CHALLENGE meet a FREE slot, and no RESULT
       arrives. The bench also had no ``marked`` run.
     - high
     - Model, cases and testbench patches (S2). All 11 runs of the bench
       pass on the patched RTL, and the ``marked`` run fails on ECO 1's RTL
       and on either narrowed mask.
   * - S7
     - Moving ``length_one``'s D pin frees, under the 0.4 um pin margin,
       the QN net of ``u_parser.beat_data[4]``, which starts the top's worst
       setup path (+5.3 ps at SS, run 83), and ECO 3 may not repair.
     - medium
     - Both stages hold every net whose driver has less than 30 ps of setup
       at SS, and every port net, even near a pin that they route. ECO 3
       rerouted exactly the 26 nets whose pins it changed
       (``reports/eco3_rerouted.txt``); sign-off's setup is that of run 83
       (runs 121 and 122).
   * - S8
     - The spares stage sets the spares ``dont_touch``, and a pin of a
       ``dont_touch`` cell cannot be disconnected (ODB-0370).
     - medium
     - ECO 3's stage clears the mark on each spare that it joins and sets
       it again. Its first run stopped on ODB-0370 (run 117).
   * - S9
     - The interface and integration notes spoke of one function for both
       grades, yet a marked CHALLENGE is taken by a 1600 part and dropped
       by 1.4.
     - medium
     - The interface's header table and the integration notes give the
       rule by release and grade (S4).
   * - S10
     - The sign-off files did not hold the plan's bounds: no
       ``nets_rerouted`` goal for ECO 3, no ``cells_added`` goal for the
       base, and an except entry under the placement keep that matches
       nothing, with no keep on the released connections.
     - medium
     - Goals ``nets_rerouted`` at most 52 (ECO 3) and 46 (base), and
       ``cells_added`` exactly 391. The base keeps the netlist, with
       ``spare_*`` excepted (391 changes); an entry for fill failed as
       matching no change (run 121) and was dropped.
   * - S11
     - The base's timing goals are 1 ps wide on both sides, so a layout
       1.1 ps better would fail; ECO 1's held route had moved hold by 3.5
       ps through new wires beside a clock branch.
     - medium
     - None: the window is the plan's target, release 1.2's timing within
       1 ps. The stage holds setup-critical, port and clock nets and keeps
       new wires off the tracks beside clock and port wires. Sign-off reads
       setup +5.331 ps and hold +7.721 ps, those of run 83 (run 121).
   * - S12
     - Dropping spare cells from the equivalence count by their prefix
       would also let the 12 joined spares, which drive the flags' D pins,
       be dropped.
     - low
     - The checker drops no spare: on both layouts it dropped 117,801
       cells, the fill and taps alone, and the count stays exact
       (``make equiv-spares``, ``make equiv-eco3``).
   * - S13
     - The interface kept "fields marked ignored may hold any value", the
       old list of drop causes and CLEAR's "every other field is ignored",
       and the integration notes gave no spares for the chip's ECO work.
     - low
     - The interface's header table, drop causes and CLEAR paragraph, and
       an integration section of release 1.4 with the spares by region,
       those left after ECO 3, and the lanes, which carry none.
   * - S14
     - The plan's text disagreed with its stage: the parser's box is a
       region of its own, so 14 groups are fixed and 9 shared; the flags
       lie outside that box; the tree has four levels before the AND2.
     - low
     - The ECO 3 note follows the stage.

Checked and found sound: every header check fails for a marked header
(CONFIG and CLEAR through ``length_zero``, CHALLENGE through ``length_one``,
INVERSES and DATA through ``length_single``) and no body beat reads the
flags; the QN nets of the port registers carry the complements of
``port_data[15:7]``, so the AND of all nine is the NOR needed; two parser
groups hold the 5 NAND2, 3 NOR2, 1 INV and 3 AND2; 36,684 placed cells
give 1% as about 370; the tie cells have no fanout or capacitance limit in
the kit's Liberty; ``base_layers`` suits a metal-only change; the change
touches 26 nets.
