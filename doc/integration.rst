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
software must agree on the configuration that each frame was written with. The
decoder must be configured with the same ratio, nseg and carry cap as the
encoder was for the frame it decodes, before that frame's start.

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
number of nodes ahead of it on the ring. Configuration written in mid-frame
takes effect at each half's next start of frame. After ``ring_rst_n`` the node
ignores beats for two ring_clk cycles.

Clocks and resets
-----------------

core_clk and ring_clk are asynchronous to each other. Each reset must be held
low for at least two edges of its own clock, so that both stages of its
synchronizer are seen low, and may be asserted at any time. After a core reset
both halves stay not ready until the ring domain has sent the configuration,
which took 24 to 25 core_clk cycles in the testbench's runs.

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
