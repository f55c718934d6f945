Tulip-FBC integration notes
===========================

Tulip-FBC sits between the display composer, the memory port of one x16
LPDDR5X channel and scanout, and is configured over the chip's register ring.
These notes list what the chip around it must provide. The ports and their
handshakes are specified in ``doc/interface.rst``.

Memory port
-----------

The memory port stores each line of compressed words at the start of that
line's slot of ceil(nseg x A / 128) words, where A is 120, 80 or 60 bits for
2:1, 3:1 and 4:1, and keeps the number of words the line actually holds. The
encoder marks the line's last word with ``enc_cmp_eol``. On the way back the
memory port returns exactly those words, in order, with ``dec_cmp_eol`` on the
last one and ``dec_cmp_sof`` on the first word of a frame. It must not return
the padding that fills the rest of a slot: the decoder ends each line by its
own count of sections and would read padding as the next line.

The slot size depends on the ratio and on nseg, so the memory port and
software must agree on the configuration that each frame was written with.

A core reset in mid-line leaves a partial line in memory. The memory port
should discard a line that did not end with ``enc_cmp_eol``.

Scanout
-------

With ``dec_pix_ready`` held high the decoder delivers a segment at most 12
cycles after the word that completes its section has been taken, not counting
segments queued ahead of it, and a 2,048-pixel line back to back in 256
cycles. ``dec_pix_ready`` may fall at any time; the decoder then stops and its
input FIFO fills.

Register ring
-------------

Tulip-FBC is one node of the ring. A packet reaches it with hops equal to the
number of nodes ahead of it on the ring. After ``ring_rst_n`` the node ignores
beats for two ring_clk cycles and then waits for an idle cycle before it takes
a header, so a ring master that keeps the ring idle for the first three
ring_clk cycles after the release has its first packet taken.

Configuration changes
---------------------

The encoder and the decoder each hold their own configuration, so the frames
being written can change ratio, width or carry cap while the decoder still
reads frames stored with the old settings. Software keeps the configuration of
every stored frame and changes it in this order:

#. Write RATIO, SEGMENTS and CARRY_CAP with the new values. These are staging
   registers, and neither half sees them yet.
#. Write ARM = 1 before the encoder's next start of frame. That frame and the
   following ones are coded with the new configuration, and the decoder keeps
   its own.
#. Write ARM = 2, with the staging registers unchanged, after the decoder has
   started the last frame stored with the old configuration and before it
   starts the first frame stored with the new one. DEC_FRAMES counts the
   decoder's starts of frame.

Each half applies a write to ARM at its first start of frame after the write
has reached the core, which ``doc/interface.rst`` bounds. A further change
staged between the two ARM writes must wait until ARM = 2 has been written, or
the decoder is armed with it instead.

A ring reset returns the staging registers and both armed configurations to
2:1, 256 segments and a carry cap of 128, but posts nothing, so both halves
carry on with the configurations that they hold. A later core reset would
bring them the reset values, so after a ring reset software stages and arms
each half's configuration again, with one write to ARM for each half if the
two differ.

Clocks and resets
-----------------

core_clk and ring_clk are asynchronous to each other. Each reset may be
asserted and released at any time, because both of its edges are synchronized
to its own clock, but it must be held low for as long as ``doc/interface.rst``
requires, with the clock running. After a core reset both halves stay not
ready until the ring domain has sent both armed configurations, which takes
less than five ring_clk cycles.

Test
----

In scan shift mode ``test_mode`` and ``scan_en`` are both 1 and both clocks
run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so the tester
drives both resets directly, and holds both inactive while it shifts. Sixteen chains run on core_clk (``scan_in[15:0]``
to ``scan_out[15:0]``) and one on ring_clk (``scan_in[16]`` to
``scan_out[16]``). The kit's scan flip-flops have only an inverted output, so a
chain with an odd number of inversions delivers its pattern inverted; the
lengths and inversions of the chains are written with the layout to
``build/layout/scan_chains.txt``.

Power
-----

The block's supply enters through bumps over its M9 straps on a 50 um pitch for
each rail. The sites are written with the layout to
``build/layout/bump_sites.txt`` and listed as the sign-off power sources in
``signoff/tulip_fbc.power.toml``.
