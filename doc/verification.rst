Tulip-FBC verification
======================

The block is verified at its ports by one self-checking testbench, written
from the specification, against the streams of a bit-exact reference model.
The sign-off command runs the testbench in Verilator on the RTL and on the
netlists, measures coverage and draws mutants. The project's own scripts cover
what the command does not: the scan chains, unknown values after reset, the
threshold-voltage mix and the clock arrival at the port registers.

Reference model
---------------

``model/tulip_model.py`` is an independent reading of the specification in
Python. It encodes lines of pixels into words and decodes them again, asserts
the four invariants of the rate allocation on every line, and checks that the
decoder reproduces the encoder's reconstruction exactly. ``model/test_model.py``
holds hand-worked examples of each section mode, an escape section, the
nominals and the budget loop, and checks that each invariant's assertion fails
on a broken input.

``model/make_cases.py`` makes the test images itself (gradients, text, flat
areas, flat areas under noise, noise, colour bars, a smooth synthetic photo, a
quiet random walk) and writes each case to ``tests/cases/`` as five files:
configuration, input segments, expected words, expected decoded segments, and
the word that completes each section. ``--check`` fails when a committed file
differs from what the model makes.

====================  ======  =====  ========  ==================================================
case                  ratio   nseg   lines     purpose
====================  ======  =====  ========  ==================================================
workload              2:1     256    2 x 6     throughput, latency and power; flat then noisy
                                               lines, cheap then detailed halves
ratio3, ratio4        3:1,    64     2 x 4     other ratios
                      4:1
short                 2:1     16     2 x 16    128-pixel lines back to back. Every line of
                                               the second frame ends in a section that makes
                                               three words at once, at each of the four places
                                               of the encoder's word queue
odd                   3:1     17     6         odd segment count
flat2, flat3, flat4   each    32     6         black, white and flat lines exact from line 1
zerospend2, 3, 4      each    256,   3         nominals near the line budget under many zero
                              64               sections
carrycap, carrycap64  2:1     64     4         carry cap 0 and 64
frames3               2:1     32     3 x 3     first-line rules between frames
coded2, coded3        2:1,    64     6         coded sections
                      3:1
spikes2               2:1     64     8         coded sections with escaped samples
nearflat2, 3, 4       each    16,    12        samples alternating 700 and 701, an escape on
                              17,              line 0, then coded sections whose shift falls
                              32               to 0, exact from line 6, 7 and 8
blankline2            2:1     256    2 x 3     a busy line under a line of zero sections
                                               (nominals of 120), and under one with a single
                                               busy segment
oddstall              2:1     21     114       carry cap 93; R and G within a few codes of
                                               two levels drawn for the frame, B within 30 of
                                               300, so that most sections are coded; for
                                               stepped back-pressure at the end of odd lines
====================  ======  =====  ========  ==================================================

Image quality
~~~~~~~~~~~~~

``python3 model/psnr.py`` gives the PSNR of the decoded images over R, G and
B with a peak of 1,023, on 16 lines of 2,048 pixels of each of the project's
own images, with ``QMAX`` at 8:

=====  =======  ======  ======  =======  ========
ratio  PSNR dB  zero %  flat %  coded %  escape %
=====  =======  ======  ======  =======  ========
2:1    45.35    40.8    4.2     35.6     19.5
3:1    35.24    40.9    4.1     32.5     22.5
4:1    27.64    40.9    4.1     23.7     31.3
=====  =======  ======  ======  =======  ========

Before coded sections had a shift the same run gave 42.63, 31.34 and
26.34 dB, with 45.6, 53.1 and 55.0% of the segments escaped, because a line
under an escape was predicted from truncated samples and escaped again. Flat
areas, black, white and colour bars decode exactly from their second line.
Smooth content (the gradient, the photo and the flat area under noise) now
escapes on 7 to 26% of its segments. It escapes on the whole first line of a
frame, and again every few lines where the shift has fallen one step too far
for the section to fit, after which the shift starts again from the escape's.
At 4:1 the quiet picture escapes on 90% of its segments, because two kept bits
reconstruct samples just below and just above 512 at 384 and 640. Noise
escapes on every segment, and text on about half, so their quality is that of
truncation at the budget's bit depth. These are properties of the specified
algorithm, not of the implementation.

Testbench
---------

``tb/tulip_fbc_tb.sv`` drives the block at its ports. It configures it over
the register ring, staging RATIO, SEGMENTS and CARRY_CAP and then writing ARM
for the halves that must take them. It feeds the cases' segments, checks every
word against the expected stream, stores the words in a model of the memory
port that keeps each line's word count and returns only those words, and
checks every decoded segment. It also checks that every line fits its slot and
that valid and data hold until each transfer. ``tb/tulip_ring_agent.sv`` drives
the ring and checks every beat on ``ring_out`` against a model of the node, its
staging registers and both armed configurations.

Both files model the reset synchronizers as two plain stages on their own
clock, so the edges E0, E1 and E2 of ``doc/interface.rst`` follow from the
clock and the raw reset. In every run the bench checks that each ready and
valid output, ``ring_out_valid`` included, changes only at a rising edge of its
own clock, that it is low whenever the modelled second stage is low (from just
after E1 until the second edge after the release), and that no transfer
completes at an edge at which that stage is low. A transfer at E0 or E1 is
accepted.

=========================  ========================================================  ======================
run                        what it shows                                             section covered
=========================  ========================================================  ======================
workload                   the workload case twice, 24 lines back to back at 2:1     Throughput, Latency
                           with both outputs ready; prints enc_line_cycles,
                           dec_line_cycles and dec_latency_cycles; the activity
                           for power
ratios (seeds 1, 2)        3:1 and 4:1 with random input gaps and back-pressure on   Back-pressure, FIFOs
                           both outputs, both FIFOs filled, a configuration staged   and memories;
                           and armed for both halves in mid-frame                    Configuration transfer
starved                    one word every four cycles; the plain pipeline latency    Latency
                           must be exactly 10 cycles
short                      128-pixel lines with heavy output stalls, the busy frame  Back-pressure,
                           twice and then the frame whose lines end in three words   Stream format,
                           at once; then ``oddstall`` under stepped back-pressure    Throughput, Memories
                           (odd_stall, below)
directed                   every other case back to back, with the line rate and     Stream format,
                           latency checked in both halves                            Throughput
core_reset (seeds 1, 2)    core reset alone under traffic after odd and even         Resets
                           numbers of ARM writes, once with the ring clock stopped
                           and once with an ARM write in flight; staging registers
                           that differ from the armed configuration, so the halves
                           show that the core received the armed one; ready only
                           after the configuration, a transfer in the first ready
                           cycle
ring_reset                 ring reset alone in mid-frame after odd and even          Resets,
                           numbers of ARM writes, once with an ARM write in          Configuration transfer
                           flight; a packet in ring cycles 1 and 2 after the
                           release and another in cycle 3 after a valid beat, both
                           dropped whole; staging registers at their reset values;
                           the next frame at the configuration that the core held
markers                    missing sof, sof in mid-line, early and late eol at       Markers at the
                           both inputs, an overlong coded section, STATUS and        encoder and decoder
                           frame counts after each frame; then the decoder alone     inputs, Nominal
                           on the ``stride31`` stream (below)                        budgets
split_config               the encoder coding ``odd`` (3:1, 17 segments, cap 128)    Configuration transfer
                           while the decoder decodes a stored frame of
                           ``carrycap64`` (2:1, 64 segments, cap 64), both checked
                           bit for bit; a ring reset in the middle of both frames,
                           after which each half codes or decodes its next frame
                           at the configuration that it held; ARM = 2 in the
                           middle of a decoder frame, taken at its next start of
                           frame; the encoder's armed configuration back at its
                           reset value after the ring reset and posted by that
                           write; the decoder's feed held in the stored frame's
                           second replay until the ARM write is on the ring
                           (below)
reset_edges                core_rst_n falling between edges under traffic on all     Resets
                           four ports: both ready outputs still high between E0
                           and E1, every output low just after E1, a transfer in
                           the first ready cycle after the release; ring_rst_n
                           falling between edges while a run of beats is copied:
                           ``ring_out_valid`` high between E0 and E1 and low just
                           after E1; after three ring resets, a write cut after
                           its header in cycle 2, a header in cycle 3 after a
                           valid beat, and a write in cycle 4 after three idle
                           cycles, with the packet after each cut one executed;
                           core traffic and configuration kept through the ring
                           resets; then the status snapshots around resets           Status
                           (below)
=========================  ========================================================  ======================

Status snapshots around resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``reset_edges`` run ends with two sequences on one-line frames of the
first line of ``nearflat2`` (2:1, nseg 16, carry cap 128, ARM = 3), which also
run alone as ``+test=status_core_reset`` and ``+test=status_ring_reset``.

In the first, frame C follows frame B by 20 to 60 cycles (all 21 spacings,
each after one and after two earlier frames, so that C's post moves the
status toggle either way), and a core reset of five cycles has E0 on the
first core edge after C's first segment is taken, or in the ECO revision
after it leaves E8. 300 cycles after both halves are ready, ENC_FRAMES must
read two more than before B and STATUS must read C's flags (B is sent
without its eol). A decoder snapshot taken 1 to 17 edges before a core
reset, just behind an encoder snapshot, must reach DEC_FRAMES too. That makes
47 core resets.

In the second, after one, two, three and four frames, each posted alone, a
ring reset must clear STATUS, ENC_FRAMES and DEC_FRAMES (and ESCAPES in the
ECO revision), and a core reset of five cycles after it, with nothing sent,
must leave them at 0. A ring reset after one and after two writes to ARM
must leave the core's configuration as it was.

Coded sections over their budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/make_cases.py`` writes the ``stride31`` stream for the decoder
alone: 18 frames of two lines at 2:1, nseg 16 and carry cap 128, built from
the section format, with the pixels and budgets that the model decodes. Line
0 of each frame but the last two carries one coded section longer than its
budget: stride 31 at segment 5 (258 bits against 120, so w(5) = 258 and
nominal(4) = 112 on line 1), strides 24 to 30 at segment 5, stride 31 at
segments 1, 4, 5, 6, 7 and 15 after a flat section on line 1 so that carry
flows, lane 7 filled to the section's last bit, and a stride-31 section from
bit 126 of a word. Every pixel is checked against the model, STATUS must
show ``dec_section_error`` at the next start of frame, and a wrong escape
section is reported with the budget that it was parsed at. The ECO copies
write the stream with their patched model, so it checks their cap rule too.

Stepped back-pressure at odd lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``short`` run ends with the ``oddstall`` frame (2:1, nseg 21, carry cap
93, ARM = 3, 114 lines), which also runs alone as ``+test=odd_stall``, with
``enc_pix_valid`` high in every cycle. ``enc_cmp_ready`` is held low until
``enc_pix_ready`` has refused offers for 200 cycles with no transfer between
them, so that the word FIFO is at its stall level; it is then high one cycle
in every three to seven, so that the pipeline moves a cycle at a time, until
the input takes the last segment of a line, and from the next cycle high for
two to five lines, after which it is held again. The pipeline is then often
stopped in the cycle after an odd line, so the run shows that the line
buffer's spare cycle is taken in a cycle in which the pipeline advances:
otherwise a window misses a pair of the line above (the encoder's assertions
``window_in_time`` and ``window_present``) and the words differ from the
model's. ``dec_pix_ready`` is stepped the same way, held until
``dec_cmp_ready`` has refused for 200 cycles and let through a cycle at a
time until the output gives a segment at a position of its line drawn for
each step. Every word and segment is checked against the model, and the run
fails with fewer than ten steps at either half. The frame draws from a seed
of its own, so the ECO copies, whose patched model adds a case, hold the
same frame.

The sequence of ``split_config``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run stores one 2:1 frame of ``carrycap64`` (four lines of 64 segments),
arms the encoder alone with the 3:1 configuration of ``odd``, and has the
decoder replay the stored frame twice while the encoder codes ``odd``:

1. Once the encoder has coded its first line and the decoder has given out
   eight segments of the first replay, the ring reset falls; the run checks
   that neither half has finished its frame, reads back RATIO, SEGMENTS and
   CARRY_CAP at their reset values, and stages the 3:1 configuration again.
2. The encoder starts a second frame of ``odd``, which it must code at the
   configuration that it holds, since nothing has been armed since the reset.
3. The decoder's memory feed is held once the second replay's first line has
   been taken (at most one word later), and the run waits until the encoder
   is in its second frame and the decoder has given out the second replay's
   first line.
4. ARM = 2 is written with the feed held. The feed is let go at the first
   core cycle after the write's first beat is on the ring, so the decoder is
   taking words again while the write is executed on the ring and crosses to
   the core. When the ring agent has seen the write executed and its beats
   drained, the run checks that the decoder has not finished the replay.
5. The memory lines of both ``odd`` frames are let into the feed: the decoder
   must take the 3:1 configuration at the first of them. A frame at the reset
   values follows, staged and armed once the decoder is in the second ``odd``
   frame.

The hold in step 3 is there because the ARM write comes after the ring reset,
three register reads and a staging, which take a fixed time on the 100 MHz
ring clock, while the replays take a number of core cycles. Without the hold,
the run reached its ARM write by the ratio of the two clocks: at 937.5 ps the
decoder finished the second replay first and the run stopped at its own check
(release 1.2's form of the run). With the hold, the write is issued with the
decoder at the same point of the replay at every core period, with three of
its four lines still to decode. The check of step 4 still fails where the
decoder finishes the replay before the write comes back: a copy of the run
whose hold leaves one line instead of three fails it at 700 ps
(``make split-config-periods-fault``).

``make split-config-periods`` runs ``split_config`` with a probe bound into
the RTL that prints each cycle at which the core domain takes a posted
configuration, and writes ``runs/split_config_periods.rst``: the run passes at
1,066.7 ps on the base and ECO revisions' RTL and at 937.5, 1,200, 800 and
700 ps on the grade's, and release 1.2's form of the run fails at 937.5 ps on
the grade's RTL. In that record the ARM write is issued at every period with
the decoder 65 segments into the replay of 256, the core domain takes it 77
to 96 segments in, and the decoder is 105 to 139 segments in when the write
comes back.
The probe names RTL signals, so those runs are of the RTL alone; the
sign-off command runs the testbench itself on the RTL and on the netlists.

The invariants that the ports cannot show (nominals within the line budget,
budgets within 256 bits, no line-buffer pair read before it is written, the
line's running sum within 16 bits) are assertions in the RTL, in
``tulip_allocator``, ``tulip_enc_budget``, ``tulip_dec_parser`` and
``tulip_line_buffer``, and are checked in every run.

Each check was seen to fail once on a bad input: a corrupted expected word and
decoded segment, a slot ten words short, and faults planted in a scratch copy
of the RTL (a ready output not gated by the reset, a configuration taken during
reset, ``ring_out_valid`` not gated by the reset, decoded data changing while
stalled).

The checks added for the armed configuration and the synchronized resets were
seen to fail on the RTL of commit f8f609e, which has one shared configuration
and resets that act at once, and on faults planted in scratch copies of the
present RTL:

=================================================  ==================================================
check                                              seen to fail on
=================================================  ==================================================
outputs change only at their clock's edge          f8f609e: a core output and ``ring_out_valid``
                                                   fell with the raw reset, between edges
ready outputs still high between E0 and E1         f8f609e (reset_edges)
``ring_out_valid`` high between E0 and E1 while    f8f609e (reset_edges)
beats are copied
outputs low just after E1, low while the           ``enc_pix_ready`` not gated by the synchronized
synchronized reset is low, no transfer from E2     reset, which took a segment at E2
``ring_out_valid`` low just after E1               ``ring_out_valid`` not gated by the synchronized
                                                   reset
nothing taken or copied after a ring reset         f8f609e and a node that takes beats without
until an idle cycle                                waiting: the data beat of a cut packet was taken
                                                   as a header and copied (ring_reset, reset_edges)
register values read back after each cut packet,   a node that waits for two idle cycles: the packet
and after the earliest packet                      after each cut one and the earliest packet were
                                                   not executed
the bench's own count of packets that the model    the cut packet's stimulus with the idle cycle
executes after a release                           taken out, and a header moved to ring cycle 4
staging alone changes nothing; each half on its    f8f609e: a staging write reached both halves at
own configuration (split_config, core_reset)       once and the stored 2:1 frame was misparsed
configuration kept through a ring reset            f8f609e: the reset values were posted and the
                                                   next frames were coded at 2:1
split_config's checks that both frames are in      a first form of the run that waited for the
progress at the ring reset and at the ARM write    decoder too long; release 1.2's form at 937.5
                                                   ps; a hold that leaves one line of the replay,
                                                   at 700 ps (make split-config-periods-fault)
=================================================  ==================================================

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command's coverage and mutant checks pass on the RTL. In the run
of commit 1f94e2f two mutants survived of 50:

* an inverted bit of the payload length in one comparator of the escape
  plane mask in ``tulip_dec_fields``. The mask of the first 30 payload bits is
  constant, because no budget is below 32 bits, so a mutant on one of those
  comparators changes no output; a test cannot reach it, and the proof that it
  is redundant needs the budget's lower bound from another module.
* the clock of the decoder's first stage gate inverted. It shortened the
  pipeline by one cycle, which the bench then held only to its ceiling of 12.
  The specification now states the plain latency of 10 cycles, and the
  starved run fails at 9; the mutant is caught since commit b569162.

In the whole run signoff-3 (tree 3fb8607) coverage was 100% of lines and 99.8%
of branches, and two of 30 mutants survived:

* a place of the encoder's four-place word queue stuck at 0
  (``tulip_enc_words``), which gives a wrong word only when a line's last
  section makes three words at once with the write pointer at 2. No case did
  that, so the ``short`` case gained a second frame whose every line ends in
  such a section, at each of the four places (commit dff083f). The bench fails
  on the mutated RTL, and a mutants run on the new bench caught 29 of 30.
* an inverted bit of the payload length in one comparator of
  ``tulip_dec_fields``, which differs only at budgets of 6, 8, 262 or 264
  bits. The decoder's budget stays between 32 and 256 bits in every cycle
  after reset, so the mutant changes no output, as in the first item above.

Equivalence
-----------

The sign-off command compares the final netlist, register by register, with
the synthesized netlist (equiv) and with the RTL (rtl), in functional mode with
``scan_en`` and ``test_mode`` at 0. The equiv check proves every point. The rtl
check proves 50,255 of its 50,265 compare points on the layout of route-6,
and the other ten rest on 64 random runs of 20,000 cycles, in which the two
designs never differed (runs signoff-3 and rtl-proof):

=========================================  ==========  ========================
register                                   bits        verdict
=========================================  ==========  ========================
``u_enc.u_allocator.nominal_after_q``      0 to 4      undecided, random runs
``u_enc.u_allocator.nominal_after_q``      5 to 7      proved
``u_dec.u_allocator.nominal_after_q``      0 to 4      undecided, random runs
``u_dec.u_allocator.nominal_after_q``      5 to 7      proved
=========================================  ==========  ========================

Synthesis keeps both registers under their own names, so nothing was merged,
renamed or retimed. Below the limit of 96 the nominal is the share plus 32, so
bits 0 to 4 are bits 8 to 12 of the product of the section length (9 bits) and
the scale (14 bits). The last digit of the scale comes straight
from the division in its third cycle, so the product's inputs arrive late, and
synthesis builds it from radix-4 digits for speed, in both allocators. The rtl
check reads the RTL's product as rows of AND gates. Proving the middle bits of
two multipliers of different form equal is beyond the fixed effort of its
proof, so these points are undecided by structure and not for lack of time.

These settings were tried on the same RTL in run rtl-proof, one at a time:

======================================  =================================================
setting                                 result
======================================  =================================================
``patience = 6`` in place of 2          the same ten points. Patience lengthens each
                                        tool's time-out but not the effort of the proof,
                                        which had ended well inside its time.
synthesis without the rewrites that     both products still in radix-4 digits, 85,022
are hardest to prove                    cells against 83,526
synthesis with the goal of least area   both products still in radix-4 digits, 84,640
                                        cells
======================================  =================================================

Synthesis has no setting that picks the form of a product, which follows from
the clock, the library and the price of time, and the RTL is frozen. The
configuration and the synthesis script are therefore unchanged. A
``[[retimed]]`` entry for the allocators is not used, because it would only
move these points, and what they feed, to the random runs.

The project's equivalence tool covers them. ``make equivalence`` proves the
synthesized netlist, and the recipe of ``make equivalence-placed`` the final
netlist of route-6, equal to the RTL at every output and macro pin, in 42 and
40 s. It is guided by the stages that synthesis writes, which lead from the RTL
to the netlist in small steps. It leaves the registers free, so the ten bits
are proved wherever an output or a macro pin sees them, through ``nominal_q``
and the budget of each scaled segment, but not as each register's next state
alone.

The project's own checks
------------------------

``make checks`` runs these on the final layout. Each prints PASS or FAIL and
fails when it cannot run, and ``make checks-fault`` shows each one failing on a
bad input.

=============================================================================================  ============================================================
script                                                                                         check
=============================================================================================  ============================================================
``scripts/scan_shift.py``                                                                      a pattern through each of the 17 chains of the final netlist
                                                                                               in shift mode, arriving after exactly the traced length with
                                                                                               the traced inversion parity
``scripts/xcheck.py``                                                                          a four-state simulation of the final netlist through ring
                                                                                               writes, traffic and both resets, in which no valid, ready,
                                                                                               sof or eol output is unknown from the third edge of its
                                                                                               clock after the first reset assertion on
``scripts/vt_share.py``                                                                        SLVT at most 35% of the cells of the final layout
``scripts/clock_report.tcl``                                                                   insertion delay and skew of each clock, and port registers
                                                                                               within 53 ps of the mean clock arrival (46.9 ps for speed
                                                                                               grade 8533), at the slow, typical and fast corners
``scripts/check_floorplan.py``                                                                 outline, utilization, halos, blockages, pin sides and order,
                                                                                               macro orientations, routing layers, scan flip-flops and the
                                                                                               17 chains of the chain table given by ``--chains``; with
                                                                                               ``--reference``, the same die, core, pins, bump sites and
                                                                                               scan chains as a reference layout
``scripts/compare_abstracts.py``                                                               the size and the pins of two abstracts equal, run by ``make
                                                                                               handoff`` on speed grade 8533's abstract against the base's
``scripts/gds_compare.py``                                                                     two GDS files equal record by record apart from their dates
=============================================================================================  ============================================================

The scan and four-state simulations use the kit's behavioural cell models,
which exist for RVT cells only, so LVT and SLVT cells are simulated as their
RVT twins.

The ECO revision
----------------

The two late changes carry their own model, cases and testbench changes as
patches in ``eco/``, which ``make -f eco/eco.mk`` applies to copies of the
tree. ``model/make_cases.py --eco1`` writes the cases with the capped carry,
and ``--eco2`` adds the expected ESCAPES and STATUS bit 15 after every line
of every case (``<case>_escapes.hex``), the case ``overflow`` (4:1, 256
segments) and ``overflow_repeat.hex``, one frame of 258 lines in which 66,048
segments escape. The model's tests cover the restart of the count at each
frame, its saturation with the flag, and a frame cut short by
``enc_pix_sof``.

The patched testbench reads ESCAPES and STATUS over the ring and compares
them with the model:

==========================================  =====================================================
run                                         reads checked
==========================================  =====================================================
``directed``                                after every case, after a frame cut short by
                                            ``enc_pix_sof`` (``frames3``), after the overflow frame
                                            (65,535 and bit 15 set) and after the frame that
                                            follows it (bit 15 clear); with ENC_FRAMES, while
                                            back-pressure holds the first segment of each of six
                                            frames in a row after three, four, six, seven and
                                            twice nine advances, again 5,000 cycles later, and
                                            after the stalls
``markers``                                 after each step
``core_reset``                              0 at the first frame after each core reset, then the
                                            model's count; with ENC_FRAMES, the last snapshot
                                            while the core is held in reset in mid-frame and after
                                            the release before any frame, and the snapshot before
                                            the lost one while back-pressure holds the first
                                            segment of a frame in E3 through a core reset and
                                            after its release
``ring_reset``                              0 after a ring reset in mid-frame and after one
                                            between frames, then the model's count
==========================================  =====================================================

The testbench holds the first segment of a frame by stopping
``enc_cmp_ready`` until the encoder stops, then letting single words through
until the input has taken the segment and a few more. The input takes a
segment at every advance of the pipeline while one is offered, so the
segments taken after the first count its advances. A word can let the
pipeline advance more than once, so the stages reached depend on the words,
and the run prints them.

With the first segment of a frame held after seven advances, the first
form of the directed run (commit 4eb0c8d) expected the snapshot taken, since
``doc/interface.rst`` then put it at E7, and failed on the ECO revision's RTL:
ENC_FRAMES read 0x0020 where 0x0021 was expected, and ESCAPES 0x0067 where
the model's count of the frame before, 0x00BC, was expected. The RTL takes
the encoder's part of the snapshot as the first segment leaves E8, with its
line buffer write, one advance later. The document now states E8 (design
review finding 35), and the run checks both sides of that stage: it fails
unless some stall holds the segment in E8 and some beyond it.

The new checks were seen to fail on faults planted in scratch copies of the
patched RTL. With ESCAPES and STATUS bit 15 cleared on the ring side by the
core reset, core_reset read 0 in both resets in mid-frame, after the release
and around the core reset in a stall. With the encoder's snapshot taken when
the first segment of a frame leaves E1, and the count itself unchanged, the
directed run's holds after three, four and six advances read the next
frame's ENC_FRAMES and count, and so did core_reset in the stall, in the core
reset and after its release.

The sign-off configuration ``signoff/tulip_fbc_eco.toml`` runs this testbench,
its coverage and mutants on the patched RTL and gate-level runs on the ECO
netlist. The ECO stages' netlists are proved equal to their patched RTL by the
equivalence tool (``runs/eco_routed.rst``), and ``make -f eco/eco.mk
eco-checks`` runs the project's own checks on the ECO layout.

The mutants of the ECO revision's release runs (signoff-6, signoff-7) left
one control mutant uncaught: ``if (!rst_n)`` held false for ``first_line_q``
of the decoder's allocator. It changes no output, and ``make -f eco/eco.mk
eco2-mutant-proof`` proves this with SymbiYosys on the patched RTL in about
30 s. A miter of ``tulip_allocator`` against the mutated copy that
``eco/proof/mutate.py`` writes shares all inputs and starts both copies in the
same arbitrary state. The spend memory is cut: both copies are proved to drive
its pins alike in every cycle and are given the same free read data.
Induction of depth 2 proves ``nominal``, ``cap`` and every register equal in
every cycle, except ``first_line_q`` between a reset and the first take after
it. The miter assumes that this take starts a frame. A second proof shows this
on ``tulip_dec_parser`` with the output stage and the parse clock gate, all
other inputs free, by induction over four core cycles. It assumes only that
every reset of the decoder spans at least two clock edges, which the
specification's three cycles of ``core_rst_n`` give through the synchronizer.
A reset of one edge while the output stage has stopped the pipeline does not
reach the gated parser, and the mutant then changes ``cap``. The target
requires a counterexample in that case, for the miter without the parser's
guarantee, and for a lost reset of ``next_scaled_q``. A single reset edge
from the synchronizer's power-up contents in the first two cycles is not
covered.

Not tested in the ECO revision: a stall that holds the first segment of a
frame in E1 to E3, E6 or E9 (the runs hold it in E4, E5, E7, E8 and E10), and
a core reset with that segment in a stage other than E3.

Not verified
------------

* Image quality beyond the PSNR table: no customer image was used.
* Gate-level runs of the testbench outside the sign-off command.
* The next state of bits 0 to 4 of ``nominal_after_q`` in both allocators,
  register by register (see Equivalence).
* A four-state simulation of the RTL. Since reset assertion passes the
  synchronizers, the synchronized reset is unknown until the second clock
  edge, and the modules' assertions written with ``disable iff (!rst_n)``
  would fire there. The testbench runs two-state, and the four-state check
  runs on the final netlist, which has no assertions.

Known weaknesses of the specified algorithm, seen in the model:

* A segment whose residuals are all zero at its shift but not at shift 0 is
  sent as a coded section of the smallest stride, not as a zero section.
* The shift falls by one a line, so content that fits only above some shift
  escapes again every few lines, and recovery at 4:1 passes through a larger
  error on the second line after an escape.
* Under a line with one busy segment, that segment's nominal stops at 128 bits
  and about 7,200 bits of the remainder go unshared.

Speed grade 8533
----------------

Speed grade 8533 runs the ECO revision's RTL, model, cases and testbench at a
core period of 937.5 ps, which its design description gives the testbench.
In release 1.2, fifteen of the sixteen runs passed in its sign-off runs
(signoff-8533-1, -2 and signoff-8): ``split_config`` stopped at its own check
that the decoder was still replaying the stored frame when the ARM write
landed, and the coverage, mutant and gate-level checks that need that run
stood open. Since the run reaches its ARM write by events (The sequence of
``split_config``, above), it passes at 937.5 ps, and so do the checks that
need it. In a partial sign-off run of the grade with the testbench of commit
b22ccb7 (release 1.2's pending rows still in place, each of which then failed
for having nothing under it), the bench passed 16 of 16
runs, coverage was 100% of lines (958) and 99.8% of branches (488 of 489, the
ECO revision's uncovered branch in ``tulip_enc_escape``), the mutants 30 of 30
and 19 of 20 in control, and the gate-level runs 24 of 24 on the synthesized
and final netlists; these are the ECO revision's scores in release 1.2. The
surviving control mutant is the ECO revision's, whose proof above holds for
the same RTL. Release 1.2.1's run signoff-9 judged them again
(``runs/signoff_ninth.rst``).

With the changed run, the base revision's coverage (100% of 920 lines, 455 of
456 branches) and mutants (29 of 30, 20 of 20 in control) and the ECO
revision's (100% of 958 lines, 488 of 489 branches; 30 of 30, 19 of 20) are
those of release 1.2 (signoff-8) in partial sign-off runs with the
testbench of commit b22ccb7, and again in signoff-9: the hold changes when
the decoder takes words in one run, and the counts of covered lines and
branches and of caught mutants, with the same uncovered branch and the same
survivors, did not move.

The grade's own checks run as ``make -f grade8533/grade.mk checks`` with port
registers held within 46.9 ps, and the floorplan check compares the grade's
routed layout with the base's (die, core, pins and their order, bump sites,
scan ports and chains). ``make -f grade8533/grade.mk floorplan-fault`` plants
seven faults in a copy of the grade's routed layout, and each fails the
comparison that it should. In CI the same comparison runs on the placed
layouts, where the chains are not yet stitched and are left out with a note.

Compact derivative
------------------

The compact derivative has the ECO revision's RTL, so its testbench runs,
coverage, mutants and gate-level runs are the ECO revision's, judged again on
its own synthesized and final netlists by its sign-off runs
(signoff-compact-1, and signoff-compact-2 with its spare cells): 16 of 16 runs, 958 of 958 lines and 488 of 489
branches, 30 of 30 mutants and 19 of 20 in control with the same survivor,
and 24 of 24 gate-level runs. Its own checks run as ``make -f
compact/compact.mk checks`` with port registers held within 53 ps. Its
floorplan check holds the layout to the slot's own figures: the frozen die
and core, the starting utilization of 55.5%, a placed utilization of at most
66%, the halos and keep-outs, the bus pins at 0.3458 um alternating over M5
and M7 in the fabric's order, the north pins in their order at 0.864 um about
the centre, 17 chains and the routing layers. ``make -f compact/compact.mk
floorplan-fault`` plants a grown die, a bus pin moved 0.1 um, two north pins
swapped and a chain missing, and each fails the check that it should. The
congestion map and the band densities (``make -f compact/compact.mk maps``)
are figures for the eye and the records, and ``maps-fault`` sees both scripts
fail on guides cut short and on a missing layout.

With its spare cells the floorplan check also holds each of the 48 islands to
the plan: its 13 cells and their mix, its place inside the band or the gap,
clear of the halos, the channels and the hot area and within a quarter pitch
of its grid site, every data input of a spare on its own island's tie cells,
every gate output open, and each spare flip-flop clocked from its port
without a clock gate and on a chain of its own clock. ``floorplan-fault`` adds
an island whose cells are deleted and a spare gate input moved onto another
net, and each fails the spare item that it should. On the metal revision's
layout the check takes the spare gates that the change connected
(``--spares-used``) as used, and fails if one of them is not connected.

``compact/base_fingerprint.txt`` holds the digest of each base layer and of
every placed instance of the signed-off layout. ``make -f compact/metal.mk
fingerprint-check`` compares a rebuilt layout with it, and
``fingerprint-fault`` sees the comparison fail on a standard cell moved by
one site, on a gate shape moved by one database unit, on a missing GDS and
on a fingerprint without layers.

Metal revision
--------------

The metal revision resets CARRY_CAP to 32 in the ring node's staging register
and both armed configurations, and adds REVISION at 0x09. Its model, cases
and testbench changes are the patches ``eco/metal_model.patch`` and
``eco/metal_bench.patch``, which ``compact/metal.mk`` applies after both late
changes and ``eco/metal_rtl.patch``. ``model/make_cases.py --metal`` writes
the ECO revision's cases and two more with the same pixels. ``poweron32`` is
one frame of four 2,048-pixel lines at the reset configuration (2:1, 256
segments, a cap of 32), and ``poweron128`` is the same frame at a cap of 128.
Its first line alternates flat and noise segments, so each noise segment is
offered 86 bits of carry and takes 32 of them at a cap of 32 and 60 at 128.
The model's tests show that more than 100 budgets of every line differ
between the two caps, that the words differ from the second word on (632
words against 656), and that a cap of 64 gives the words of 128.

The design description allows no more runs, so the new checks go into the
existing ``ring_reset`` run, ahead of its ring-reset tests because the frame
after power-on must come before any ring write:

==========================================  =====================================================
run                                         checks
==========================================  =====================================================
``ring_reset``                              the frame after power-on with no ring write, against
                                            ``poweron32``; CARRY_CAP (32), REVISION (0x0001) and
                                            ID (0x7FBC) in the first ring accesses after power-on,
                                            after a ring reset alone in mid-frame and between
                                            frames, after a core reset alone in mid-frame and
                                            between frames, and after both resets in mid-frame,
                                            each kind of reset followed once by CARRY_CAP and once
                                            by REVISION first; two frames at 128 across a ring
                                            reset in mid-frame, then the frame at 32 after ARM; a
                                            core reset in mid-frame while the core holds 128 and
                                            the armed configurations 32, then a frame at 32; both
                                            resets in mid-frame at 128, then a frame at 32;
                                            REVISION unchanged by a write
``split_config``                            CARRY_CAP reads 32 after a ring reset, and the encoder
                                            codes ``poweron32`` from its armed configuration after
                                            that reset
``ring_reset +reset_cap=128``               must end in BENCH FAIL on the words of the frame after
(``make -f compact/metal.mk bench-fault``)  power-on
==========================================  =====================================================

On the ECO revision's RTL the same testbench fails ``ring_reset`` and
``split_config``: CARRY_CAP reads 0x0080 and REVISION 0x0000 after every
reset, and 631 of the 632 words of every frame expected at 32 differ. Faults
planted by hand in copies of the ring node (each armed or staged cap reset to
128, 64, 0 or 160, REVISION at 0 or decoded at 0x08 or 0x0B) are each caught
by ``ring_reset`` or ``split_config``, and those in the decoder's armed cap by
``ring_reset`` alone. The core's own copies of the cap reset to 128, which no
port shows, so the testbench cannot tell them from 32; the equivalence proof
of the metal revision's netlist covers them.

In its sign-off run (signoff-compact-metal-1) the testbench passed 16 of 16
runs, coverage was 959 of 959 lines and 489 of 490 branches (the ECO
revision's uncovered branch), the gate-level runs passed 24 of 24, and the
mutants on the metal revision's RTL were caught 30 of 30 and 19 of 20 in
control. In a run of the mutants alone with the same draw, the two ring node mutants that were drawn (bit 0 of
``nseg`` inverted, the decoder's ARM condition inverted) were caught by
``split_config``, and the surviving control mutant is the ECO revision's
(``first_line_q`` of the decoder's allocator without its reset), whose proof
above holds, since the allocator and parser are the ECO revision's. A probe
with another seed drew four other survivors, none in the ring node, all in
RTL that the metal change leaves as the ECO revision has it: the core reset's
bypass select held at 1, the FIFO's read enable held at 1, bit 10 of the
spend memory's write data held at 1, and the allocator's ``take`` held at 1 in
``take && line_last``. They are listed here and have no better test yet.
Gate-level runs of the metal revision's testbench outside the sign-off
command were not made.
