Tulip-FBC specification
=======================

Tulip-FBC is a frame-buffer compression codec for a smartphone display
subsystem. It compresses each composed frame line by line at a fixed 2:1, 3:1
or 4:1 ratio on its way to LPDDR5X and decompresses it again on the way to the
panel, so that scanout can fetch any line alone. It is one flat block,
``tulip_fbc``, with an encoder and a decoder that each take one eight-pixel
segment per cycle on the core clock of 937.5 MHz (the DFI clock of a
7,500 MT/s channel). A 2,048-pixel line therefore takes 256 cycles each way. A
register ring on its own 100 MHz clock configures both halves.

The algorithm follows the reference paper *Display Driver with on-chip frame
buffer and a scalable image compression engine*, section 2.1 (DPCM with an
accurate predictor, a Golomb-Rice-like code with a predicted divider, and
segment bit-rate distribution) and section 3 (eight pixels per clock). The
ports, registers and the ring protocol are in ``doc/interface.rst``, and the
floorplan, clocking and power grid in ``doc/implementation.rst``.

Stream format
-------------

Pixels and segments
~~~~~~~~~~~~~~~~~~~

A pixel is 30 bits, R in bits 29 to 20, G in 19 to 10 and B in 9 to 0. A
segment is eight pixels side by side. Pixel *i* of a segment occupies bits
30i+29 to 30i of a 240-bit beat, pixel 0 leftmost on the panel. A line holds
``nseg`` segments, 16 to 256, set by the ring, so line widths of 128 to 2,048
pixels in steps of 8 are supported. A frame is the run of lines from one start
of frame to the next. The block has no notion of frame height.

Each of the 24 samples of a segment is coded by one of eight lanes: lane *i*
codes the three components of pixel *i*. Sample *j* of a segment is component
*c* of pixel *i* with j = 3i + c, where c is 0 for R, 1 for G and 2 for B.

Prediction and the Rice parameter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sample is predicted from the reconstructed line above only, so the
eight lanes of a segment are independent. For the sample at column x of a line
other than the first line of a frame, with the same component of the
reconstructed line above:

* b is the sample above (column x),
* c is the sample above left (column x-1, or b at x = 0),
* d is the sample above right (column x+1, or b at the line's last column).

With g1 = \|b - c\|, g2 = \|d - b\| and the edge threshold T = 16, the
prediction p is

=================================  ==========================
condition                          p
=================================  ==========================
g1 <= T and g2 <= T                (c + 2b + d + 2) >> 2
g1 <= T and g2 > T                 (c + b + 1) >> 1
g1 > T and g2 <= T                 (b + d + 1) >> 1
g1 > T and g2 > T                  b
=================================  ==========================

The Rice parameter is k = min(9, bitlen((g1 + g2) >> 1)), where bitlen(0) is
0 and bitlen(n) is the position of the highest set bit plus one. On the first
line of a frame every sample has p = 512 and k = 7.

Residual mapping and the sample code
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every sample of a coded section is coded at the section's shift s, 0 to 7,
which the encoder chooses for the segment as described below. The shift drops
the s low bits of both the sample x and its prediction p. With the mask
M = 2^s - 1, the difference

  d = ((x AND NOT M) - (p AND NOT M)) mod 1024

is read as a signed 10-bit value and shifted right arithmetically by s, which
gives the residual e in -2^(9-s) to 2^(9-s) - 1. It is mapped to v = 2e for
e >= 0 and v = -2e - 1 otherwise, and the Rice parameter of the sample at that
shift is k_s = max(0, k - s). At s = 0 the mask is empty and e is the plain
residual, ((x - p + 512) mod 1024) - 512.

With q = v >> k_s, a sample is coded as follows. ``QMAX`` is the design's
sizing parameter, 8 to 16, and is 8 in this revision, the value that comes
nearest the planned cell count.

================  ===============================================  ==============
case              code                                             length (bits)
================  ===============================================  ==============
q < QMAX          q ones, a zero, then the k_s low bits of v       q + 1 + k_s
q >= QMAX         QMAX ones, then the 10-bit sample x              QMAX + 10
================  ===============================================  ==============

A sample coded with q >= QMAX (an escaped sample) carries all ten bits of x at
every shift and is reconstructed exactly. For q < QMAX the decoder recovers
e = v >> 1 for even v and e = -((v + 1) >> 1) for odd v, and reconstructs

  x' = ((p AND NOT M) + e x 2^s) mod 1024 + h,

where h = 2^(s-1) for s > 0 and h = 0 for s = 0. This is the same value as
(x AND NOT M) + h, which the encoder writes to its line buffer, so both halves
predict the next line from identical pixels. A coded sample is therefore exact
at s = 0 and within 2^(s-1) of x at s > 0.

Bits are sent least significant first everywhere in the stream. In a code
value, the first bit sent is bit 0, so the ones stand in bits 0 to q-1, the
zero in bit q and bit 0 of the remainder in bit q+1. An escaped sample puts
bit 0 of x in bit QMAX. A lane chunk is the codes of R, G and B of one pixel in
that order, R starting at bit 0. It is at most 3(QMAX + 10) bits.

Sections
~~~~~~~~

Each segment is sent as a section, a 2-bit mode header followed by a payload.
The payload's length is the segment's spend.

======  =====  ==========================================================  ===============
mode    code   payload                                                     section length
======  =====  ==========================================================  ===============
zero    0      none; every sample of the segment equals its prediction     2
flat    1      bits 31 to 2 hold one pixel; all eight pixels are equal     32
coded   2      bits 6 to 2 hold the stride m, the longest lane chunk, and  10 + 8m
               bits 9 to 7 the shift s. Lane i's field is m bits from bit
               10 + i*m, chunk bit 0 first, padded with zeros above a
               shorter chunk
escape  3      the 24 samples truncated to fill the budget (below)         B
======  =====  ==========================================================  ===============

The encoder takes the first mode in the table that applies and fits in the
segment's budget B. Zero and flat always fit, because no budget is below 32
bits. Coded fits when m <= 31 and 10 + 8m <= B, with m taken at the segment's
shift. Otherwise the segment escapes. The spend of a coded section is 8 + 8m.
The decoder reconstructs zero sections as the prediction and flat sections as
the pixel, both exactly, and coded sections as given above, which is lossless
at s = 0.

An escape section is exactly B bits long. With t = min(10, floor((B - 2) / 24))
and r = (B - 2) - 24t when t < 10 (r = 0 when t = 10), sample j keeps
n_j = t + 1 bits for j < r and t bits otherwise. Its payload is laid out by
bit planes: payload bit 24p + j holds bit 9 - p of sample j for p < n_j. The
payload starts at section bit 2, and the bits beyond the last plane up to B are
zero. A sample kept with n < 10 bits is reconstructed at the middle of the
dropped range, as (x >> (10 - n)) << (10 - n) plus 2^(9 - n). The bit-plane
order puts every payload bit at a fixed place for a given B, which keeps the
encoder's packing and the decoder's extraction free of shifters.

Choice of the shift
~~~~~~~~~~~~~~~~~~~

A line under an escape section is predicted from truncated samples, and at
s = 0 the truncation error alone can cost more than the budget, so that such a
segment would escape again on every line. The encoder therefore codes the
segment below an escape at the precision that the escape kept, and gains one
bit of precision on each later line. The shift of a segment is set by the
section of the same segment index on the line above:

=========================================  ===============================
section above                              shift s
=========================================  ===============================
none (first line of a frame)               0
zero or flat                               0
coded at shift s'                          max(0, s' - 1)
escape with budget B                       min(7, max(0, 9 - t)), with
                                           t = min(10, floor((B - 2) / 24))
=========================================  ===============================

Here t is the number of bits that every sample of the escape section kept
(its n_j for j >= r). The encoder tries no other shift, and a segment whose
coded section does not fit at this shift escapes. Because the shift falls by
one on every line, content that fits only above some shift escapes again once
the shift has fallen below it, and the cycle repeats every few lines. It keeps the shift for the
line below beside each segment's reconstructed pixels in the line buffer, so
that the shift arrives with the above-row window, and ignores it on the first
line of a frame. The decoder reads s from the header and never needs the
rule.

For example, at 2:1 a 2,048-pixel picture in which every sample alternates
between 700 and 701 along the line escapes on line 0 at B = 120. Its samples
keep t = 4 bits (22 of them keep 5) and most reconstruct at 688. Line 1 is
coded at s = 5, each later line at one shift less, and from line 6 every
segment is coded at s = 0 and exact. At 3:1 the picture is exact from line 7
and at 4:1 from line 8.

Lines and slots
~~~~~~~~~~~~~~~

Sections follow one another with no gap, from bit 0 of the line's first word.
The last word of a line is padded with zeros, and the next line starts in a new
word. Each line owns a slot of ceil(nseg x A / 128) words in memory, where A is
the nominal segment budget of the ratio, so any line can be fetched alone. The
rate allocation below keeps every line within its slot.

The compressed links carry only the words that hold data. The encoder marks the
last word of each line with ``enc_cmp_eol`` and the first word of a frame with
``enc_cmp_sof``. The memory port must place each line's words at the start of
its slot, keep the line's word count, and return the same words in the same
order to the decoder, with ``dec_cmp_eol`` on the line's last word and
``dec_cmp_sof`` on the first word of a frame.

Segment rate allocation
-----------------------

Budgets
~~~~~~~

========  =========  ================
ratio     A (bits)   line budget
========  =========  ================
2:1       120        nseg x 120
3:1       80         nseg x 80
4:1       60         nseg x 60
========  =========  ================

Segment s of a line gets the budget

* B(0) = nominal(0) = A,
* B(s) = nominal(s) + min(carry(s-1), cap(s)) for s >= 1,

where carry(s) = B(s) - length(s) is the part of the budget that section s did
not use. In the base revision cap(s) is the register field ``carry_cap`` (reset
value 128, at most 128) for every segment. Carry above the cap is dropped, so a
budget is at most 128 + 128 = 256 bits, and a coded section's stride is at
most 30.

In the ECO revision the carry into a segment is also held to half its nominal,
and a segment whose section on the line above spent nothing takes no carry:

* cap(s) = min(carry_cap, floor(nominal(s) / 2)), or
* cap(s) = 0 where spend'(s) = 0 on the line above, except on the first line of
  a frame, where every spend counts as nonzero.

The decoder applies the same rule from the section headers, so both halves
keep the same budgets. The ECO revision also counts the encoder's escaped
segments of each frame (``doc/interface.rst``, ESCAPES).

The metal revision of the compact derivative resets ``carry_cap`` to 32 in the
ring node, so a frame coded before software writes the ring has cap(s) =
min(32, floor(nominal(s) / 2)). The cap then binds wherever a nominal is 66 or
more, for example on every segment of the first line of a frame at 2:1, where
the nominal is 120. A reset value of 64 would have changed no coded bit, since
floor(nominal(s) / 2) is at most 64. The write clamp stays at 128, and the
revision adds the read-only register REVISION (``doc/interface.rst``).

Nominal budgets
~~~~~~~~~~~~~~~

On the first line of a frame every nominal is A. On every later line the first
four nominals are A, and the rest follow the lengths of the previous line's
sections:

* nominal(s) = min(128, L + floor(w(s) x S / 256)) for s >= 4,
* S = floor(256 x R / P),
* R = nseg x A - 4A - (nseg - 4) x L,
* P = the sum of w(s) for s = 4 to nseg - 1,

where w(s) = spend'(s) + 2 is the length of section s of the line above,
spend'(s) its spend, and L = 32 the least nominal, enough for a flat section
and for one bit a sample in an escape. Every division and product rounds down.
Because every section is at least 2 bits long, P is never zero, and a line
under a line of zero sections gets an even share of the remainder rather than
the least nominal everywhere. Since R = (nseg - 4)(A - 32) and
P >= 2(nseg - 4), S is at most 128(A - 32) = 11,264 and fits 14 bits.

Invariants
~~~~~~~~~~

The following hold on every line and are asserted by the testbench.

#. The nominals of a line add up to at most its line budget, so the bits of a
   line never exceed its slot. The sum of the floored products is at most R.
#. No nominal exceeds 128 bits and no budget exceeds 256 bits. Over any run of
   n segments the sections hold at most 128n + 128 bits, so the packer and the
   parser, which each move one word a cycle, fall at most one word behind.
#. No value read from an SRAM is used before it was written in the same frame.
   On the first line of a frame nothing read from the line buffer or the
   spend memory is used.
#. B(s) fits the 9-bit budget register (at most 256), and the line's running
   sums fit 16 bits. Spends are held at 9 bits, because in the decoder a coded
   section of stride 31, which only corrupt memory carries, is 258 bits long,
   spends 256 and gives w(s) = 258 on the line below.

Configuration and frames
~~~~~~~~~~~~~~~~~~~~~~~~

The ratio, nseg and carry_cap are written over the register ring into staging
registers, which alone change nothing in the core. Software then arms them for
the encoder, the decoder or both, and each half keeps its own armed
configuration, which reaches the core as a whole. Each half applies the newest
configuration that it has received when it takes a start of frame (the encoder
at its input, the decoder when its parser takes the word with
``dec_cmp_sof``) and keeps it to the end of that frame. A frame is coded from
start to end with the configuration that its first line met. The decoder needs
the configuration that the encoder used for the frame, which software arms for
the decoder before the decoder reads the first frame coded with it, so the
encoder can code new frames at one ratio while the decoder still reads stored
frames at another. The staging and arming registers, the transfer to the core
and the outcome of each reset are specified in ``doc/interface.rst``.

Encoder
-------

The encoder accepts one segment a cycle from the pixel input, codes it and
packs the sections into 128-bit words, which leave through a FIFO of 128 words.
Its stages are:

=====  ==========================================================================
stage  work
=====  ==========================================================================
E1     input register, marker checks, segment and line counters
E2     above-row alignment, gradients and k
E3     prediction and residual
E4     mapping, quotient, escape test and code lengths
E5     lane chunks, stride (maximum of eight) and the zero and flat tests
E6     budget loop and mode
E7     escape truncation and reconstruction
E8     line buffer write, merge level 1 (lane pairs)
E9     merge level 2
E10    merge level 3 and section assembly
E11    word assembly and FIFO write
=====  ==========================================================================

Back-pressure from the compressed output stops the whole pipeline through its
stage clock gates, from a registered stall that the FIFO's fill level raises
early enough for the words still in flight. ``enc_pix_ready`` is a register
output and is low while the pipeline is stopped. The pipeline advances in
every cycle in which it is not stopped, and ``enc_pix_ready`` is low only
then, in the first cycle after a line of odd nseg in which the pipeline
advances, and until the configuration has arrived after a core reset.

Decoder
-------

The decoder accepts one word a cycle into its FIFO and parses one section a
cycle. Its stages are:

=====  ==========================================================================
stage  work
=====  ==========================================================================
D1     input register
D2     FIFO write
D3     FIFO read, registered
D4     section pointer loop and budget loop
D5     lane field extraction and escape planes
D6     residual decode, first half (quotients and remainders)
D7     residual decode, second half
D8     reconstruction
D9     output register and line buffer write
=====  ==========================================================================

The section pointer loop keeps the pointer as a word index and a bit offset,
extracts the 10-bit header at the pointer and adds the section length: 2, 32,
10 + 8m, or B for an escape section. Only a coded section uses the upper eight
bits, and its shift travels with the section to the residual decode. The
budget loop mirrors the encoder's. The line buffer's above-row window and k
reach D6 in time for the residual decode.

Latency
~~~~~~~

With ``dec_pix_ready`` held high, a segment's pixels leave the output at most
12 cycles after the later of two events: the acceptance of the word that holds
the last bit of its section, and its predecessor leaving the loop stage D4. A
segment leaves D4 exactly five cycles before its beat is transferred at the
output while the output is ready, so the testbench counts the latency of
segment s as

  latency(s) = out(s) - max(acc(s), out(s-1) - 5)

in clock cycles, where out is the cycle of the output transfer and acc the
cycle of the completing word's transfer at the input. This leaves out queueing
behind earlier segments, which scanout does not see. A segment that is not
queued behind its predecessor has a latency of exactly 10 cycles: D1 to D4,
one cycle from the FIFO's output register into the parser's word window, and
D5 to D9.

Throughput
~~~~~~~~~~

Each half moves one segment a cycle. A line with an odd number of segments
costs one extra cycle in each half on average (the encoder spends exactly one
after each odd line, and the decoder's lines alternate between nseg and
nseg + 2 cycles), because the line buffer alternates reads of the previous
line with writes of pairs of the current line. A 2,048-pixel line
takes 256 cycles back to back at every ratio.

Memories
--------

All fourteen macros are the kit's own, behind wrappers.

====================  ======================  ========  ============================================
memory                macro                   per half  use
====================  ======================  ========  ============================================
line buffer           fakeram_256x128         4         a 512-bit word holds two segments and, in
                                                        the encoder, the shift of each for the line
                                                        below; address bit 7 is the line parity
spend memory          fakeram7_256x32         1         two 9-bit spends a word, in bits 8 to 0
                                                        and 24 to 16; address bit 7 is the line
                                                        parity
compressed word FIFO  fakeregfile_128x64      2         128 words of 128 bits
====================  ======================  ========  ============================================

A single-port memory alternates a read of the previous line's next pair with a
write of the current line's last pair. Writes have priority. A read of a pair
is held until that pair has been written in the same frame, and reads run up
to three pairs ahead of the segment that needs it, so that a single bubble on
the input does not make a read wait on a write. Every SRAM read is registered before
any logic uses it, in the cycle that the data appears. No design relies on an
SRAM output holding while the SRAM is not enabled.

Clocks, resets and modes
------------------------

=========  ========  ================================================  ==================================
clock      port      period                                            domain
=========  ========  ================================================  ==================================
core_clk   core_clk  1.0667 ns (937.5 MHz) in func, 10 ns in shift     encoder, decoder, register shadows
ring_clk   ring_clk  10 ns                                             ring node and register bank
=========  ========  ================================================  ==================================

The two clocks are asynchronous. The armed configurations cross to the core
as held data qualified by a toggle, which is synchronized in two stages, and a
per-frame status snapshot crosses back the same way. After its reset the core
asks for the armed configurations with a request level that crosses to the
ring domain the same way. A core reset leaves both crossings as they are. The
synchronized ring reset crosses to core_clk in two stages as well and clears
the status post and its held word, so core_clk must run while ring_rst_n is
low, at power-up too. Every crossing is bounded by a maximum delay of one
core period.

Each domain has an active-low reset, ``core_rst_n`` and ``ring_rst_n``. Both
its assertion and its release pass a synchronizer of two plain flip-flops on
the domain's clock, which ``test_mode`` bypasses to the raw reset. Let E0 be
the first rising edge at which the raw reset is sampled low. The synchronized
reset is low from just after the next edge, E1. Every ready and valid output
is a register output ANDed with the synchronized reset, so it falls just after
E1, and the logic behind it is reset at E2 and at every later edge while the
reset is low. A transfer at E1 or earlier completes, though its data is then
lost to the reset, and no transfer completes from E2 until the release. Every
output of the block changes only just after a rising edge of its own clock. The
clock must run while its reset is asserted, and a reset must be held low for
at least three cycles of its clock. The release passes the same two stages,
after which the core asks for its configurations and the ring node waits as
``doc/interface.rst`` specifies. Registers below the synchronizers are reset
synchronously, because the kit's scan flip-flops have no asynchronous reset.
Datapath registers have no reset.

The modes are func (``scan_en`` and ``test_mode`` at 0) and shift (both at 1,
both clocks at 10 ns). Every register is on a scan chain, the two stages of
each reset synchronizer included: sixteen chains on core_clk and one on
ring_clk, balanced by length. Clock gates are integrated clock gating cells
with their test enable on ``scan_en``.
