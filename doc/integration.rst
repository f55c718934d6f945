Tulip-FBC integration notes
===========================

Tulip-FBC sits between the display composer, the memory port of one x16
LPDDR5X channel and scanout, and is configured over the chip's register ring.
It is delivered in two revisions, the base revision and the ECO revision,
which adds two late changes to the base's routed database, and in a second
speed grade, 8533, which implements the ECO revision's function afresh at a
faster core clock. These notes list what the chip around it must provide,
which applies to all three unless stated otherwise. The ports and their handshakes are specified in
``doc/interface.rst``.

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
   decoder's starts of frame. The window lasts one frame, so that frame must be
   longer than the time software takes to see DEC_FRAMES change and write ARM,
   plus the 40 ns post.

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
less than five ring_clk cycles from F2 of the core reset, or of a ring reset
that ends later.

Test
----

In scan shift mode ``test_mode`` and ``scan_en`` are both 1 and both clocks
run at 10 ns. ``test_mode`` bypasses the reset synchronizers, so the tester
drives both resets directly, and holds both inactive while it shifts. Sixteen chains run on core_clk (``scan_in[15:0]``
to ``scan_out[15:0]``) and one on ring_clk (``scan_in[16]`` to
``scan_out[16]``). The kit's scan flip-flops have only an inverted output, so a
chain with an odd number of inversions delivers its pattern inverted. The
lengths and inversions of the chains differ between the revisions, and each
revision's hand-off folder holds its own table.

Power
-----

The block's supply enters through bumps over its M9 straps on a 50 um pitch for
each rail. The sites are written with the layout to
``build/layout/bump_sites.txt`` and listed as the sign-off power sources in
``signoff/tulip_fbc.power.toml``.

Revisions
---------

The ECO revision is the base revision with two changes made by script on its
routed database. The first caps the carry between segments more tightly in the
rate allocation of both halves. The second counts the segments that the
encoder sends in escape mode and makes the count readable on the ring. The
ports, pin shapes, pin order and outline are those of the base revision, so
either revision fits the same place in the chip, with the same slot sizes at
the memory port. Both are timed with the same constraints, but each port
budget refers to the register nearest the mean clock arrival of its own
layout, so each revision's constraint files name their own reference
registers and go with that revision's netlist. The differences are:

=========================  ==========================  ==========================================
item                       base revision               ECO revision
=========================  ==========================  ==========================================
ports, pins and outline    ``doc/interface.rst``       unchanged
carry cap of segment s     ``carry_cap``               min(``carry_cap``, floor(nominal(s) / 2)),
                                                       and 0 where segment s of the line above
                                                       spent nothing, except on a frame's first
                                                       line
ESCAPES (0x07)             reserved, reads 0           escaped segments of the encoder's last
                                                       completed frame, saturating at 65,535
STATUS bit 15              reserved, reads 0           ``enc_escape_overflow``, the count of that
                                                       frame saturated
encoder's status snapshot  taken as the encoder takes  taken as the frame's first segment leaves
                           ``enc_pix_sof``             stage E8, eight stage advances later
scan chains                17 chains                   17 chains, with the new flip-flops in
                                                       existing chains
=========================  ==========================  ==========================================

Because the budgets differ, the two revisions write different streams from
the same pixels, and a frame is read back correctly only by the revision that
wrote it. A chip testbench therefore takes its expected words from the
reference model of the revision that it instantiates. Software finds a frame's
escape count in the snapshot taken at the start of the next frame, together
with that frame's flags. Which segments count, and the outcome of resets and
of reads while a snapshot moves, are specified in ``doc/interface.rst`` under
Escaped-segment count.

Speed grade 8533
----------------

Speed grade 8533 serves LPDDR5X-8533 channels, whose DFI clock is 1,066.7 MHz.
It has the ECO revision's function, registers and stream, so a frame written
by either is read back by the other, and the same reference model serves both.
It is a drop-in for the base grade: the same die, pins, pin shapes and order,
bump sites, and 17 scan chains on the same ports. Its abstract is compared
with the base's by ``make handoff``. Everything else that these notes ask of
the chip holds for it, apart from the differences below.

===========================  ===============================  ===============================
item                         base and ECO revisions           speed grade 8533
===========================  ===============================  ===============================
core_clk                     937.5 MHz (1,066.7 ps)           1,066.7 MHz (937.5 ps)
throughput                   256 cycles a 2,048-pixel line    256 cycles, 14% less time
crossing and raw core reset  1,066.7 ps                       937.5 ps
maximum delay
scan ports in func           533 ps                           468.75 ps
port registers               within 53 ps of the mean clock   within 46.9 ps
                             arrival
pixel, compressed and ring   430, 480 and 5,000 ps            unchanged
port budgets
workload power at TT         101.7 mW                         116.1 mW
static drop, VDD / VSS       1.83% / 2.70%                    2.12% / 2.87%
func constraints             ``tulip_fbc_func.sdc``           ``tulip_fbc_8533_func.sdc``
===========================  ===============================  ===============================

The grade's layout is its own, so its netlist, scan chain lengths and
inversions, extraction and timing models differ from the other revisions', and
its views go together. Its supply reaches the same bump sites with the same
grid, so the drop above is measured on the sites that the base grade uses
(runs ``signoff-5`` and ``signoff-8533-1``).

Compact derivative
------------------

The compact derivative fits the ECO revision's function, at the base grade's
937.5 MHz, into a slot of 268.704 x 179.28 um, 17% less than the base's die.
Its function, registers, stream, clocks, port budgets, scan ports and chains
are the ECO revision's, and every requirement of these notes holds for it. An
integrator meets these differences:

=========================  ==================================  ==================================
item                       base and ECO revisions              compact derivative
=========================  ==================================  ==================================
die                        294.624 x 196.56 um                 268.704 x 179.28 um
core inside the die        4.32 um margin                      4.32 um margin
south bus pins             0.380 um a pin from x = 4.32 um     0.3458 um a pin from x = 4.32 um
north pins                 0.864 um a pin about x = 147.312    0.864 um a pin about x = 134.352
bump sites, each rail      50 um apart, 16 um pads             37.5 um apart, 16 um pads
VDD bumps, first site      (7.445, 16.82) um                   (7.445, 13.695) um
VSS bumps, first site      (26.195, 41.82) um                  (26.195, 32.445) um
static drop, VDD / VSS     1.83% / 2.70%                       1.39% / 2.20%
workload power at TT       101.7 mW                            101.7 mW
=========================  ==================================  ==================================

The pins keep their edges, layers and order. Bus pin i (0 to 751, in the
fabric's order) stands at x = 4.32 + (i + 0.5) x 0.3458 um on M5 for even i
and M7 for odd i, each on the nearest track of its layer, and the north pins
keep the base's pitch about the narrower die's centre line. The supply
reaches 35 VDD and 28 VSS bump sites over the M9 straps, which the layout
writes to ``build/compact/layout/bump_sites.txt`` and the sign-off run reads
from ``signoff/tulip_fbc_compact.power.toml``. The straps themselves are the
base's. The package must reach each of these sites: with the base's 50 um
sites the derivative's VSS drop reaches 3.04%, above the 3% limit. Like the
base's, the drop is an estimate, because the SRAMs' views are typical only.

The derivative's layout is its own, so its netlist, scan chain lengths,
extraction and timing models differ from the other revisions', and its views
go together (runs ``signoff-5`` and ``signoff-compact-1``).

Spare cells
~~~~~~~~~~~

The compact derivative carries 48 islands of spare cells for later changes
in metal alone: 40 in the band below the line buffers and 8 in the gap
between their rows, on a grid of about 26 um across and 22 um up, clear of
the channels, the halos and the hot area behind the first decoder
pixel-output pins. Each island holds two NAND2, two NOR2, two inverters, an
AOI22, an OAI22, an XOR2, a buffer, a scan flip-flop and its own tie-high and
tie-low cell (``doc/implementation.rst``). The hand-off set lists every island
with its cells and their places in ``tulip_fbc_spare_cells.txt``. A spare
cell's name gives its island (``spare_<region>_<row>_<column>_<kind>_<n>``).

A later change uses them as the metal revision did. It maps its logic onto
free spares of the nearest island, moves each input it needs from the tie
net to its signal, connects the output, and leaves the unused inputs tied.
A spare gate is free while its output is open. The spare flip-flops are
already clocked from an ungated leaf of their domain and stitched into a
chain of it (the gap's on ring_clk, the band's on core_clk), so a new register
bit takes one without touching the tree or the chains; only its D moves off
the tie-low net. A change routes only the nets whose pins changed, adds,
moves and resizes no cell, and leaves M8, M9 and the vias on either side of
M8 as they are. Every standard cell lies within about 24 um of wire of an
island (24.4 um at most in the band, 24.9 um at the sides of the gap,
measured as Manhattan distance), more where a macro stands in the way.

The masks below M2 and V1, M1 as the cells and rails draw it, are made once,
from the signed-off layout.
``compact/base_fingerprint.txt`` holds a digest of each of those layers and
of every instance's cell, place and orientation, and ``make -f
compact/metal.mk fingerprint-check`` compares a rebuilt layout with it, so
that a change is never drawn on a layout that a new router, another thread
count or an edited script placed differently. The set holds a copy as
``tulip_fbc_base_fingerprint.txt``.

Metal revision
--------------

The metal revision of the compact derivative, built after its tape-out,
changes two things for software, both in the ring node:

=========================  ==================================  ==================================
item                       other configurations                metal revision
=========================  ==================================  ==================================
CARRY_CAP after reset      128                                 32
armed carry caps after     128                                 32
reset
REVISION (0x09)            reads 0                             reads 0x0001
=========================  ==================================  ==================================

Software tells the revisions apart by REVISION. A frame coded after power-on
with no ring write uses a carry cap of 32, as the image-quality approval of
the third customer was made. Software that writes CARRY_CAP and ARM before
its first frame sees no difference. A ring reset alone sets the ring node's
caps to 32 and posts nothing, so the core keeps the cap that it last loaded
until the next write to ARM or core reset, and a core reset alone reloads the
armed configurations (``doc/interface.rst``).

For an integrator the revision is the compact derivative with the same die,
pins, bump sites, clocks, port budgets, scan ports and chains, every cell in
the same place, and the same masks below M1. The change uses 19 spare gates
of four islands in the gap, all on ring_clk at 100 MHz. The GDS layers of M2
to M7 and V1 to V6 differ, and so does M1, where the new vias add their pads
on the spare cells' pins; those of the devices, V0, V7, M8, V8 and M9 do
not. Its netlist, extraction and timing
models are its own and go together in ``build/handoff/compact_metal/``, with
the change's script, its edit, its patches, its equivalence proof and its
run record, which names the masks that changed.

Hand-off views
--------------

``make handoff`` writes the views of each revision from its final layout into
a folder of its own and reads each set back:

=========================  ================================  ===============================
revision                   views                             final layout
=========================  ================================  ===============================
base                       ``build/handoff/base/``           ``build/layout/10_final.odb``
ECO                        ``build/handoff/eco/``            ``build/eco/layout/12_eco2.odb``
8533                       ``build/handoff/8533/``           ``build/8533/layout/10_final.odb``
compact                    ``build/handoff/compact/``        ``build/compact/layout/10_final.odb``
compact_metal              ``build/handoff/compact_metal/``  ``build/compact/metal/layout/11_metal.odb``
=========================  ================================  ===============================

Every folder holds the same files:

=======================================  ============================================================
file                                     contents
=======================================  ============================================================
``tulip_fbc.gds``                        the layout with the cells merged in
``tulip_fbc.lef``                        abstract: signal pins, supply pins on the M9 straps, the M8
                                         grid, and obstructions over M1 to M7 but for one pitch round
                                         each pin
``tulip_fbc_SS.lib``, ``_TT``, ``_FF``   timing model of one corner, each written in a session of its
                                         own
``tulip_fbc.v``                          netlist without tap, decap and filler cells
``tulip_fbc.spef``                       extraction of the final stage, which every corner reads
``tulip_fbc_func.sdc``, ``_shift.sdc``   constraints of each mode, with the reference register of each
                                         port budget named
``tulip_fbc_scan_chains.txt``            length, clock and inversions of each scan chain
=======================================  ============================================================

The timing models are written from the func constraints without their
``set_driving_cell`` lines, because a model counts the clock port's driver
into every arc, which would hide hold at the top. The top times its own
drivers against the models' input pins.

Each set is read back once it is written. The GDS must hold one top cell with the
abstract's outline and a label for every pin. The abstract's pins must match
those of every corner's model, and no pin may lie under an obstruction. The
netlist's ports must match the abstract, and each mode's constraints and the
extraction must be read on it at SS without a warning. ``make handoff-fault``
plants one fault for each check in a copy of the base views, or of the ECO
revision's with ``HANDOFF_FAULT_REVISION=eco``, and passes only if every check
fails. For the speed grade the abstract must also have the base's size, and
pins of the same names, directions, uses and shapes in the same order
(``scripts/compare_abstracts.py``), and ``make handoff-fault`` shows that a
moved pin shape fails that comparison.

``make handoff`` does not run the ECO flow or the grade's flow. The ECO revision's views wait for
its final database, and stop with a message that names the missing file
until the ECO flow has written it, and the grade's views likewise wait for
its layout. The ECO flow is run from its own make file on a copy of the base's
routed database, the grade's flow from its own make file, and each set of
views can be written alone:

=====================================  =============================================================
target                                 result
=====================================  =============================================================
``make -f eco/eco.mk eco1``            the first change, stage ``11_eco1``, and its equivalence proof
``make -f eco/eco.mk eco2``            the second change on the first, stage ``12_eco2``, and its
                                       proof
``make -f eco/eco.mk eco``             both
``make -f grade8533/grade.mk layout``  speed grade 8533's layout in ``build/8533/layout/``
``make -f compact/compact.mk layout``  the compact derivative's layout in ``build/compact/layout/``
``make handoff-base``                  the base revision's views alone
``make handoff-eco``                   the ECO revision's views alone
``make handoff-8533``                  speed grade 8533's views alone
``make handoff-compact``               the compact derivative's views alone
``make -f compact/metal.mk metal``     the metal revision, stage ``11_metal``, on the compact
                                       derivative's layout once it matches the fingerprint
``make handoff-compact_metal``         the metal revision's views alone
=====================================  =============================================================
