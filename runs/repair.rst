Status crossing and stride-31 repair
====================================

Four faults of the RTL were repaired, each with a test that fails before the
repair and passes after it, and all five configurations were laid out again
and signed off. Every layout ran with 8 threads; the sign-off runs ran two at
a time with 6 jobs each.

Faults and tests
----------------

==========================================  ====================================  ====================================
fault                                       test (run)                            before the repair
==========================================  ====================================  ====================================
a core reset cleared ``status_dirty`` and   ``status_core_reset`` (reset_edges):  28 of 47 core resets lost C's
returned ``status_toggle`` to 0, so a       47 core resets behind frame C or a    snapshot (base), 26 of 47 (ECO):
snapshot waiting for its post, or posted    decoder snapshot                      ``ENC_FRAMES 0003 STATUS 0000``,
but not yet sampled, was lost                                                     expected ``0004 0002``
after a ring reset, a core reset returned   ``status_ring_reset`` (reset_edges):  ENC_FRAMES 1 and STATUS 0004 after
the toggle to 0 and the ring domain took    ring reset, then core reset, after    one frame (3 after three); ESCAPES
the stale held word                         one to four frames                    0010 in the ECO revision
the parser formed a coded section's spend   ``stride31`` stream (markers), frame  line 1 segment 4 parsed at a budget
in 5 + 3 bits, which wraps at stride 31,    0; frames 8 and 10 in the ECO         of 127 bits, not 112; ECO: cap 0 at
and the allocator held spends in 8 bits     revision                              segments 1 and 5
the parser passed 256 of a stride-31        ``stride31`` frames 14 and 15         with the spend repaired alone: pixel
section's 258 bits, and counted at most                                           7 of lane 7 wrong; the rest of the
two words finished (three at a line's end)                                        line misparsed from a section at
                                                                                  bit 126
==========================================  ====================================  ====================================

The last fault was found by the stride-31 stream itself: with the spend
repaired, frame 14 (lane 7 filled to the section's last bit) and frame 15 (a
stride-31 section from bit 126 of a word) still failed. The repair of the
status crossing keeps the toggle, the pending flag and the held word through
a core reset and clears them, through a two-stage synchronizer on core_clk,
only on a ring reset; the counts and flags carry a restart mark instead of a
reset. Two partial repairs were tried on the bench: with the core reset still
clearing ``status_dirty``, 10 of 47 resets lost their snapshot, and with it
still returning the toggle to 0, 24 of 47.

Layouts
-------

The first layouts (ff6e1b3, the spend and status repairs alone) met timing in
the base (+26.5 ps) and the compact derivative (+10.4 ps), and speed grade
8533 missed setup by 4.8 ps at SS after routing, on the decoder allocator's
scale division (launch 364.5 ps, capture 307.6 ps). A repair stage on the
routed database (``flow/route_repair.tcl``) took that layout to -0.9 ps at
the router's default price of area and to -0.8 ps with a price of 20. The
layouts of the parser repair (b17aab2) all met the stage's aim of 2 ps on
their own extraction, and the stage passed them through unchanged:

==================  ==============  =============  ===========  ============  ============
layout              routed (SS)     final (SS)     hold (FF)    repair stage  placed cells
==================  ==============  =============  ===========  ============  ============
base                +25.8 ps        +25.7 ps       +8.9 ps      nothing       98,096
speed grade 8533    +3.5 ps         +3.4 ps        +9.9 ps      nothing       101,130
compact derivative  +28.2 ps        +27.9 ps       +9.4 ps      nothing       98,522
==================  ==============  =============  ===========  ============  ============

The compact derivative's own floorplan check then failed one island
(spare_band_3_7 spread beyond 3 um of its centre, 27 of 28 items): the repair
after the clock tree moved 129 cells off the rails that sag most, among them
that island's XOR2 (199.0 to 201.1 um), and the spare gates were still
movable. ``flow/cts.tcl`` now fixes them once the tree is legalized, before
that repair (1204f72). The layout again (repair-3) met +29.4 ps at SS and
+10.0 ps at FF, the floorplan check passed 28 of 28, and the metal stage was
made again on it after its fingerprint was written again.

The late changes were mapped again onto the new base. The first change's
hand mapping expected the cap registers' last gate to read both caps, which
the new synthesis nests a gate deeper; it now substitutes the capped value at
every pin of the cap register's data cone that reads a cap. Copying the
synthesized cones instead failed on the second change, whose copied cells
reused a net of the register that the change removes, and would have added
about 250 cells for the first change alone. The second change's mapping takes
the snapshot's new selects (keep, take at the encoder's start, clear at the
decoder's first start after a core reset) and a read select without the ring
reset, which synthesis folds into the read data register. The metal mapping
takes the same read select and adds the reset with the island's AOI22.

==================================  =============  =============  =============
figure                              11_eco1        12_eco2        11_metal
==================================  =============  =============  =============
cells added                         166            224            0
cells moved                         0              0              0
new flip-flops                      8              68             0
spare gates connected               n/a            n/a            19
setup SS before / after             +25.7 / +25.7  +25.7 / +25.7  +29.4 / +29.4
hold FF before / after              +8.9 / +8.9    +8.9 / +8.9    +10.0 / +10.0
proof against the patched RTL       equivalent     equivalent     equivalent
==================================  =============  =============  =============

The two changes add 390 cells, against 400 allowed (release 1.3: 365). The
ECO revision's frozen table now excepts the snapshot's counts and flags, its
pending and restart flags, the cap registers and the ring node's read data
in place of all of ``u_config``; ``signoff run signoff/tulip_fbc_eco.toml
--only frozen`` passed 8 of 8 on it.

Sign-off
--------

Each configuration's ``signoff run ... --record -j 6`` gave ``SIGNOFF PASS``,
and its own checks (``make checks`` and the configurations' ``checks``
targets: scan shift, four-state run, Vt share, clock report, floorplan) all
passed. ``make -f eco/eco.mk eco2-mutant-proof`` passed: the proofs held and
the three runs that must end in a counterexample did.

=====================  ========  ========  ==========  ===========  ========  ==========================
run                    setup SS  hold FF   IR VDD/VSS  power        cells     testbench
=====================  ========  ========  ==========  ===========  ========  ==========================
signoff-11 (base)      +35.1 ps  +9.0 ps   2.07/2.63%  101.3 mW     98,096    cov. 99.7/99.6%, mutants
                                                                              29/30, 20/20
signoff-eco-2          +34.7 ps  +9.1 ps   2.07/2.62%  101.3 mW     98,485    100/99.8%, 30/30, 19/20;
                                                                              frozen 0, eco_cells 390
signoff-8533-3         +8.2 ps   +8.8 ps   2.09/2.78%  115.4 mW     101,130   100/99.8%, 30/30, 19/20
signoff-compact-5      +36.2 ps  +9.2 ps   1.25/2.14%  101.1 mW     98,497    100/99.8%, 30/30, 19/20
signoff-compact-       +36.1 ps  +9.2 ps   1.25/2.14%  101.1 mW     98,497    100/99.8%, 30/30, 19/20;
metal-3                                                                       frozen 0 changes
=====================  ========  ========  ==========  ===========  ========  ==========================

The first compact run (signoff-compact-4, +36.9 ps, PASS) was on the layout
whose floorplan check failed, and is superseded by signoff-compact-5. A run of
the metal revision on that layout was stopped. A first base run failed its
routing check when the machine ran out of memory with three sign-off runs and
the own checks side by side; it was stopped and run again alone beside one
other. Against release 1.3 the base's setup rose from +26.6 to +35.1 ps, the
compact derivative's from +14.5 to +36.2 ps, and the grade's fell from +31.1
to +8.2 ps.

In the base revision the coverage misses the three lines that clear the
encoder's part of the snapshot when the decoder takes the first start of
frame after a core reset; the ECO revision's testbench covers them.

From a clean checkout of e33f914, ``make signoff SIGNOFF_FLAGS="--release -j
12"`` (signoff-12) ended with status 0 in 115 minutes: the five layouts came
out byte for byte as those above (their DEF compared with ``cmp``), the five
release runs gave ``SIGNOFF PASS`` with their record checks passing (19 or 20
of 19 or 20 items), and every own check, the fingerprint comparison and the
mutant proof passed. ``make handoff`` on that build then passed all 29 of its
items in 15 minutes. ``make compare-release`` against release 1.3 was not
run, since the RTL of every configuration changed.

Report excerpts
---------------

The stride-31 stream on the RTL of 1ec1625, and on ff6e1b3 (spend repaired
alone)::

  stream stride31 frame 0: 12 segments came out wrong, the first at line 1 segment 4, an escape section of 112 bits parsed at a budget of 127 bits
  stream stride31 frame 14: 1 segments came out wrong, the first at line 0 segment 5, a coded section

The status test on the RTL of 1ec1625::

  after a core reset that follows frame C, 20 cycles behind frame B, with ENC_FRAMES at 2 before B: ENC_FRAMES 0003 STATUS 0000 DEC_FRAMES 0000, expected 0004 0002 0000

Speed grade 8533's first layout, ``9_repair.log``::

  [INFO RCX-0910] Routed: setup slack -4.870, total -14.497, hold slack 8.834, pins at or over limits 0.
  [INFO RCX-0911] Round 2 kept: setup slack -0.916, total -1.150, hold slack 8.864, pins at or over limits 0.

signoff-12, ``make signoff SIGNOFF_FLAGS="--release -j 12"`` from a clean
checkout of e33f914::

  PASS  frozen       8 of 8 items passed, 366 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tulip_fbc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tulip_fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tulip_fbc_8533: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tulip_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       11 of 11 items passed, 375 s
  SIGNOFF PASS tulip_fbc_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
