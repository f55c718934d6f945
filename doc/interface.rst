Tulip-FBC interface
===================

This is what is seen at the block's ports and registers. The stream format,
the rate allocation and the pipelines are in ``doc/specification.rst``.

Ports
-----

Every data port is registered inside the block. All four wide buses stand on
the south edge in the display fabric's order, and the ring, clock, reset and
test pins on the north edge.

Pixel input (core_clk)
~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================
port                   dir    width  meaning
=====================  =====  =====  ==========================================================
enc_pix_valid          in     1      a segment is offered
enc_pix_ready          out    1      the encoder takes the segment at this edge
enc_pix_sof            in     1      first segment of a frame
enc_pix_eol            in     1      last segment of a line
enc_pix_data           in     240    eight 30-bit pixels, pixel i in bits 30i+29 to 30i
=====================  =====  =====  ==========================================================

Compressed output (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================
port                   dir    width  meaning
=====================  =====  =====  ==========================================================
enc_cmp_valid          out    1      a word is offered
enc_cmp_ready          in     1      the memory port takes the word at this edge
enc_cmp_sof            out    1      first word of a frame
enc_cmp_eol            out    1      last word of a line
enc_cmp_data           out    128    stream bits, the earliest in bit 0
=====================  =====  =====  ==========================================================

Compressed input (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================
port                   dir    width  meaning
=====================  =====  =====  ==========================================================
dec_cmp_valid          in     1      a word is offered
dec_cmp_ready          out    1      the decoder takes the word at this edge
dec_cmp_sof            in     1      first word of a frame
dec_cmp_eol            in     1      last word of a line
dec_cmp_data           in     128    stream bits, the earliest in bit 0
=====================  =====  =====  ==========================================================

Pixel output (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ==========================================================
port                   dir    width  meaning
=====================  =====  =====  ==========================================================
dec_pix_valid          out    1      a segment is offered
dec_pix_ready          in     1      scanout takes the segment at this edge
dec_pix_sof            out    1      first segment of a frame
dec_pix_eol            out    1      last segment of a line
dec_pix_data           out    240    eight 30-bit pixels, pixel i in bits 30i+29 to 30i
=====================  =====  =====  ==========================================================

Ring, clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ========  ==============================================
port                   dir    width  clock     meaning
=====================  =====  =====  ========  ==============================================
ring_in_valid          in     1      ring_clk  a ring beat arrives
ring_in_data           in     16     ring_clk  the beat
ring_out_valid         out    1      ring_clk  a beat leaves for the next node
ring_out_data          out    16     ring_clk  the beat
core_clk               in     1                core clock, 937.5 MHz
core_rst_n             in     1                core reset, active low, may change at any time
ring_clk               in     1                ring clock, 100 MHz
ring_rst_n             in     1                ring reset, active low, may change at any time
scan_en                in     1                scan shift enable, also the clock gates' test enable
test_mode              in     1                passes both raw resets past their synchronizers
scan_in                in     17               chain inputs: 0 to 15 on core_clk, 16 on ring_clk
scan_out               out    17               chain outputs, as scan_in
=====================  =====  =====  ========  ==============================================

In functional mode ``scan_en`` and ``test_mode`` are 0. ``scan_out`` is tied
low in the RTL and driven by the chains after scan stitching.

Handshakes
----------

A transfer happens at a rising edge of core_clk at which valid and ready are
both high. A source keeps valid high and its data and markers unchanged until
the transfer. The block's outputs keep this rule, and its input ready signals
may rise and fall whether valid is high or not. Every ready and valid output is
a register output ANDed with the domain's synchronized reset, so it changes only
just after a rising edge of its own clock, also when a reset asserts.

Register ring
-------------

Protocol
~~~~~~~~

The ring is a daisy chain of nodes on ring_clk. Each node copies every beat
from ``ring_in`` to ``ring_out`` one ring_clk cycle later, changing only the
packets that it executes. A packet is two beats in consecutive cycles: a header
and a data beat. A header is a valid beat that follows a cycle without a valid
beat, and the data beat is the valid beat right after it. Any further valid
beats of the same run are copied unchanged and otherwise ignored. A header
with no data beat leaves the node as if the packet had been executed or passed
on (done set, or hops decreased), because the node sends each beat on before
it sees the next, but nothing is executed. After its reset a node counts only
idle cycles that it has seen itself, as the resets table below states.

Header fields:

=======  ==========  ========================================================
bits     field       meaning
=======  ==========  ========================================================
15:12    hops        nodes still to pass; the node that sees 0 executes
11       write       1 for a write, 0 for a read
10       done        set by the node that executed the packet
9:8      reserved    copied unchanged
7:0      address     register address
=======  ==========  ========================================================

A node that receives a header with done = 0 and hops = 0 executes the packet
and sends the header on with done = 1. For a write it stores the data beat in
the addressed register, and for a read it replaces the data beat with the
register's value. A header with done = 0 and hops > 0 is sent on with hops
decreased by one. A header with done = 1 is copied unchanged. A write to a
read-only or unmapped address changes nothing, and a read of an unmapped
address returns 0. Tulip-FBC is one node.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Bits not listed read 0 and ignore writes. The clamps of
SEGMENTS and CARRY_CAP compare the whole 16-bit data beat, so a write of 512
to SEGMENTS stores 256.

=======  ==========  ====  ==========  ================================================================
address  name        kind  reset       fields
=======  ==========  ====  ==========  ================================================================
0x00     ID          RO    0x7FBC      block identifier
0x01     RATIO       RW    0           [1:0] staged ratio: 0 for 2:1, 1 for 3:1, 2 or 3 for 4:1
0x02     SEGMENTS    RW    256         [8:0] staged nseg; a write below 16 stores 16, above 256
                                       stores 256
0x03     CARRY_CAP   RW    128         [7:0] staged carry cap in bits; a write above 128 stores 128;
                                       resets to 32 in the metal revision
0x04     STATUS      RO    0           sticky flags of the last completed frame of each half (below)
0x05     ENC_FRAMES  RO    0           frames started at the encoder, modulo 65,536
0x06     DEC_FRAMES  RO    0           frames started at the decoder, modulo 65,536
0x07     ESCAPES     RO    0           [15:0] escaped segments of the encoder's last completed frame in
                                       the ECO revision (below); reads 0 in the base revision
0x08     ARM         WO    none        [0] arms the encoder, [1] arms the decoder; reads 0
0x09     REVISION    RO    0x0001      metal revision of the compact derivative; reads 0 in every
                                       other configuration, as an unmapped address does
=======  ==========  ====  ==========  ================================================================

RATIO, SEGMENTS and CARRY_CAP are staging registers. A write to them changes
nothing in the core, and a read returns the staged value. A write to ARM copies
the three staged values into the armed configuration of the encoder if bit 0
is 1 and of the decoder if bit 1 is 1, and then posts both armed
configurations to the core, also when both bits are 0. The armed
configurations cannot be read, and their reset values are those of the staging
registers (2:1, 256 segments, a carry cap of 128, or 32 in the metal revision).

STATUS bits:

=====  ====================  ====================================================================
bit    name                  set when, during the frame
=====  ====================  ====================================================================
0      enc_sof_error         enc_pix_sof came with a segment that is not the first of a line
1      enc_eol_error         enc_pix_eol came with a segment that is not the last of a line, or
                             was missing on the last
2      enc_no_sof            segments were dropped while waiting for a start of frame
3      dec_sof_error         dec_cmp_sof came with a word that is not the first of a line
4      dec_eol_error         dec_cmp_eol came with a word that is not the last of a line, or was
                             missing on the last
5      dec_no_sof            words were dropped while waiting for a start of frame
6      dec_section_error     a coded section was longer than its budget
15     enc_escape_overflow   ECO revision: the frame's escape count had reached 65,535 and a
                             further segment escaped; reads 0 in the base revision
=====  ====================  ====================================================================

Each half keeps its flags from one start of frame to the next. Flags raised
by the segment or word that starts a frame belong to the new frame. When a
start of frame is taken, the half's flags and frame count go into the status
snapshot, its flags are cleared, and the snapshot is posted to the ring domain,
where STATUS, ENC_FRAMES and DEC_FRAMES read it. They show it at most seven
ring_clk cycles after it is taken. A flag raised before the first start of
frame after a reset is reported at that start of frame. Snapshots that follow
one another faster than the ring domain takes them (about six ring_clk cycles)
are merged, and the newest is read. After a ring reset the three registers
read 0 until either half next takes a start of frame. A snapshot taken from
seven ring_clk cycles before E0 of a ring reset until its F2 may be lost.
A core reset loses no snapshot taken before it: the registers show the last
one and keep it until the next start of frame, and the frame counts restart
from 1. A snapshot that one half takes first after a
core reset shows the other half's frame count 0 and its flags clear.
In the ECO revision the encoder takes its start of frame for the snapshot
later, as the next section describes.

Escaped-segment count
~~~~~~~~~~~~~~~~~~~~~

The ECO revision counts the escaped segments of every frame at the encoder.
A segment counts when its section leaves stage E8 (line buffer write) in mode
escape (mode code 3), which E7 gave it, whatever the ratio and nseg, on every
line of the frame and the first line included. Segments that the input drops while it waits for
a start of frame never enter the pipeline and are not counted. The count is 16
bits wide. It stops at 65,535, and a further escaped segment of the same frame
sets ``enc_escape_overflow``, which stays set to the end of that frame. The
flag belongs to the frame's snapshot and does not gather over frames, so a
frame without overflow reads it clear again.

A frame's count ends when the first segment of the next frame leaves E8. In
that cycle the encoder's part of the status snapshot is taken: the count and
the overflow flag of the frame that ended, the three encoder flags that the
input gathered for that frame, and ENC_FRAMES, one higher. The new frame's
first segment starts the next count at 0 or 1 and clears the overflow flag.
The encoder's part is therefore taken eight stage advances after the input
takes the segment with ``enc_pix_sof`` (E1 to E8), plus any cycles in which
back-pressure stops the pipeline between them. In the base revision it is
taken when the input takes ``enc_pix_sof``. The decoder's part of the snapshot
is taken as in the base revision.

ESCAPES, STATUS bits 0 to 2 and 15 and ENC_FRAMES are therefore taken
together: after the snapshot of the start of frame n, ENC_FRAMES reads n, and
ESCAPES and those STATUS bits describe frame n - 1. The encoder's first
snapshot after a core reset describes no frame and reads ESCAPES 0 with bit 15
clear, and so does any snapshot that the decoder takes before it. The count of
a frame is readable only once the first segment of the next frame has left E8.
While back-pressure holds that segment between E1 and E8, the encoder's part
of the snapshot waits with it, however long the stall lasts.

The count crosses to the ring domain in the same held word as STATUS,
ENC_FRAMES and DEC_FRAMES, and the registers that the node reads change only
when the ring domain takes a snapshot. A read therefore returns either the
whole old or the whole new snapshot, and a read of ESCAPES and a read of STATUS
return the same frame's count and flag unless a snapshot is taken between
them. Snapshots that are merged, as above, leave the counts of the frames in
between unread. Reads of two registers can straddle a snapshot, so software
that needs a consistent set reads ENC_FRAMES, then STATUS and ESCAPES, then
ENC_FRAMES again, and repeats the reads if the two values of ENC_FRAMES differ.

=============================================  ======================================================
case                                           outcome in the ECO revision
=============================================  ======================================================
enc_pix_sof on the first segment of a line     the frame before is complete and is cut short; its
before the frame has all its lines             count holds its segments that left E8 before the new
                                               frame's first segment
enc_pix_sof on any other segment               no new frame; the segment counts in the current frame
more than 65,535 escaped segments in a frame   ESCAPES reads 65,535 and STATUS bit 15 reads 1 for that
                                               frame; the next frame's count starts again with bit 15
                                               clear
core reset                                     The count, the flag and the copy of the last completed
                                               frame are cleared, and the segments in the pipeline are
                                               lost. A frame cut by the reset is never reported, and
                                               a frame whose first segment had not left E8 is not
                                               counted in ENC_FRAMES. A reset that comes after the
                                               input took enc_pix_sof and before that segment left
                                               E8 also loses the snapshot of the frame before,
                                               which the base revision reports. The ring-side
                                               registers keep their values until the next
                                               snapshot.
ring reset                                     ESCAPES and STATUS bit 15 read 0 until the next
                                               snapshot. The count in the core goes on, so the next
                                               snapshot holds the whole count of its frame.
=============================================  ======================================================

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The core holds one configuration for each half. The ring domain posts both
armed configurations to the core together after every write to ARM and
whenever the core asks for them, which it does after a core reset. It posts
nothing after a write to a staging register or after its own reset. The core
takes a posted pair whole. Each half applies its own newest configuration when
it takes a start of frame (the encoder at its input, the decoder when its
parser takes the word with ``dec_cmp_sof``) and keeps it to the end of that
frame, so the two halves can run different ratios, widths and carry caps at
the same time.

A post reaches the core within 40 ns (four ring_clk cycles) of the edge at
which the node takes the data beat of the write to ARM. A start of frame taken
before then uses the configuration that the half held before. Writes to ARM
are applied in ring order, and for each half the last one to reach the core
before its start of frame wins.

Sequences and outcomes
----------------------

Markers at the encoder input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder counts segments and ends each line after nseg segments, whatever
the markers say.

===========================================  ======================================================
case                                         outcome
===========================================  ======================================================
sof on the first segment of a line           a new frame starts with that segment
no sof yet since reset                       segments are taken and dropped, enc_no_sof is set
                                             and no other flag; the first segment with sof
                                             starts a frame
sof on any other segment                     the segment is coded as usual, enc_sof_error is set
eol on a segment that is not the line's      the line goes on to nseg segments, enc_eol_error is
last, or missing on the last                 set
===========================================  ======================================================

Markers at the decoder input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder ends each line after nseg sections. The rest of the word that holds
the last bit of the line is dropped, and the next word starts the next line.

===========================================  ======================================================
case                                         outcome
===========================================  ======================================================
sof on the first word of a line              a new frame starts with that word
no sof yet since reset                       words are taken and dropped, dec_no_sof is set and
                                             no other flag; the first word with sof starts a
                                             frame
sof on any other word                        the word is parsed as usual, dec_sof_error is set
eol on a word that is not the line's last,   the line goes on to nseg sections, dec_eol_error is
or missing on the last                       set; later lines may be misparsed until the next
                                             start of frame
a coded section longer than its budget       its carry is taken as 0, dec_section_error is set
===========================================  ======================================================

Back-pressure, FIFOs and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================================  ======================================================
case                                         outcome
===========================================  ======================================================
enc_cmp_ready low                            words wait in the encoder's 128-word FIFO; when it
                                             nears full the encoder pipeline stops and
                                             enc_pix_ready falls; no word is lost
encoder FIFO empty                           enc_cmp_valid is low
dec_pix_ready low                            the decoder pipeline stops, its FIFO fills, then
                                             dec_cmp_ready falls; no segment is lost
decoder FIFO full                            dec_cmp_ready is low
decoder FIFO empty                           the parser waits; segments already parsed go on
a read and a write of one line buffer pair   the write goes first, and the read is held until
                                             the pair has been written
a line with an odd number of segments        one extra cycle a line in each half
===========================================  ======================================================

Resets
~~~~~~

Each reset passes a two-stage synchronizer on its own clock in assertion and
in release. In the table, E0 is the first rising edge of the domain's clock at
which its reset is sampled low, and F0 the first at which it is sampled high
again. E1, E2, F1 and F2 are the edges after them.

===========================================  ======================================================
case                                         outcome
===========================================  ======================================================
core_rst_n asserted                          enc_pix_ready, enc_cmp_valid, dec_cmp_ready and
                                             dec_pix_valid fall just after E1. A transfer at E1 or
                                             before completes, and its data is then lost. No
                                             transfer completes from E2 until the halves are
                                             ready again. The core is reset at E2 and at every
                                             later edge while the reset lasts, and words and
                                             pixels in flight are lost.
core_rst_n released                          The core runs from F2 and asks the ring domain for
                                             its configuration, which posts both armed
                                             configurations. Both halves stay not ready until they
                                             have arrived, then wait for a start of frame. The
                                             register bank keeps its values.
ring_rst_n asserted                          ring_out_valid falls just after E1. The node, the
                                             staging registers and both armed configurations are
                                             reset at E2. Nothing is posted, and the core keeps
                                             the configurations that it holds until the next write
                                             to ARM or the next core reset. A post that has not
                                             left the ring domain by E1 is cancelled. Core traffic
                                             goes on.
ring_rst_n released                          Beats sampled at F0 and F1 are ignored and not
                                             copied. From F2 the node takes and copies nothing
                                             until it samples ring_in_valid low, and the first
                                             valid beat after that idle cycle is a header. A
                                             packet cut by the reset is therefore dropped whole,
                                             and ring_out_valid stays low until the idle cycle.
ring reset while the core waits for its      The core takes either the reset values or the pair
configuration after a core reset             that the ring domain last posted before the ring
                                             reset.
===========================================  ======================================================

In the metal revision both resets keep these outcomes, with a carry cap of 32
in the staging register and both armed configurations. The core's own copies
still reset to 128, but the core loads the armed configuration after its reset
before it accepts a segment, so the first frame after power-on is coded at 32
unless software writes the ring first. A ring reset alone sets the ring node's
caps to 32 and posts nothing, so the core keeps the cap that it holds until the
next write to ARM or the next core reset. A core reset alone makes the core
reload the armed configurations, which read 32 if ARM has not been written
since the last ring reset.

A reset must be held low for at least three cycles of its clock, and the clock
must run while it is low. The outcomes hold whatever state the other domain's
handshake was in, and after any number of earlier ring writes. An input
transfer is taken in the first cycle after a half becomes ready again.
