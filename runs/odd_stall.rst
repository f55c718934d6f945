Spare cycle after an odd line under back-pressure
=================================================

A fault of the encoder's input stage was repaired with a test that fails
before the repair and passes after it in both revisions, and all five
configurations were laid out again and signed off. Every layout ran with 8
threads; the sign-off runs ran two or three at a time with 6 jobs or fewer
each.

Fault and test
--------------

``rtl/tulip_enc_input.sv`` kept ``enc_pix_ready`` low only in the cycle right
after the last segment of a line of odd nseg. When the pipeline was stopped in
that cycle (``advance_q`` low), no empty slot entered it; once it moved again
the next line's first segment followed the last one with no gap, and the line
buffer's single-port memory had no free cycle for that line's reads. About 30
cycles later a segment's window missed a pair of the line above: the
encoder's assertions ``window_in_time`` and ``window_present`` fire, and with
assertions left out, as in a netlist, the window takes lane 7's above-right
pixel from a stale read-ahead slot and the words leave the specified coding.
The mend (ceedb75) keeps the input closed from the odd line's end until a
cycle in which the pipeline advances (``spare_q``), so that cycle carries the
empty slot; with nothing stopping the pipeline the spare cycle is still
exactly one after each odd line.

The test (46250e9) is ``test_odd_stall`` in ``tb/tulip_fbc_tb.sv``, at the
end of the ``short`` run and alone as ``+test=odd_stall``, on the new case
``oddstall`` (2:1, nseg 21, carry cap 93, one frame of 114 lines that codes
mostly in coded sections, drawn from a seed of its own). ``enc_cmp_ready`` is
held low until ``enc_pix_ready`` has refused for 200 cycles, then let through
one cycle in every three to seven until the input takes a line's last
segment, then held high for two to five lines; ``dec_pix_ready`` is stepped
the same way around a position of its output lines drawn for each step. Runs
of the testbench compiled by the simulator's Verilator front end, the RTL
before and after the mend:

=================================  =================================  ================================
run                                before the mend (cc2ce37's RTL)    after the mend (ceedb75)
=================================  =================================  ================================
base, ``odd_stall``                ``window_in_time`` fails            BENCH PASS, 23 encoder and 26
                                   (``tulip_encoder.sv``)              decoder steps
base, ``odd_stall``, assertions    841 errors in words and segments,  n/a
left out                           BENCH FAIL
base, ``short +seed=3``,           1,167 errors, BENCH FAIL           BENCH PASS
assertions left out
ECO revision, ``odd_stall``        ``window_in_time`` fails            BENCH PASS, 22 encoder and 26
                                                                      decoder steps
ECO revision, ``odd_stall``,       2,297 errors, the first at line    n/a
assertions left out                9 word 14, BENCH FAIL
the other eleven runs              pass                               pass, both revisions
=================================  =================================  ================================

The decoder has no spare cycle of its own to lose: its parser requests a
window only with the line buffer's ``request_ready`` (or at a start of frame,
which needs no line above), so a read that waits on a write delays the
parser and cannot hand it a stale pair. The stepped ``dec_pix_ready`` of the
same test found no wrong segment in either revision.

The late changes' model patches seed their own cases by place, so a new case
in ``CASES`` would have moved them; ``seed_index()`` leaves ``oddstall`` out,
and the ECO and metal copies write the same case files as before, file for
file, ``oddstall``'s aside (f84573e).

Layouts
-------

The first layouts of the mended RTL (mend-1) met setup in the base (+22.3 ps
at SS after routing) and the compact derivative (+27.8 ps). Speed grade 8533
missed by 12.1 ps after the repair stage, all on the allocators' scale
division from ``division_phase_q`` to ``partial_q``, launched at 268 ps and
captured at 226 ps: 42 ps of skew against a path of some 40 cells. Three
attempts were judged on the routed database:

==========  =======================================  ===============  ===============
run         attempt                                  setup SS before  setup SS after
                                                     repair           repair
==========  =======================================  ===============  ===============
grade-t1    tree with skew on purpose, limit 55 ps,  -11.9 ps         -12.1 ps
            useful skew 30 ps
grade-t2    the same, limit 60 ps, useful skew 40    -11.9 ps         -12.1 ps
            ps
grade-t3    repair at a price of 100 in area per     -11.9 ps         -12.1 ps
            period
grade-t4a   the two phase registers of the worst     -11.6 ps         -5.0 ps
            paths clocked one buffer earlier
grade-t4    all four phase registers clocked one     +1.1 ps          +2.4 ps
            buffer earlier
==========  =======================================  ===============  ===============

The tree builder's trial repair found nothing to gain by skew on purpose, and
the repair judged 1% of the period worth 86% of the area at that price. The
last attempt went into the repair stage (``clock_advance_registers`` in
``grade8533/settings.tcl``, ce2b15b).

The base's first sign-off run (signoff-13a) passed every check but static IR:
VSS dropped 3.12% (21.8 mV) at ``clkbuf_4_4__f_core_clk``, a BUFx12 at the
east end of rows 31 and 32 (137.3, 13.0 um). Those rows end at an SRAM 11.6
um past their last stack at x = 126.2 um, so they are fed from one side, and
the drop climbs from 12.9 mV to 21.8 mV over their last 13 um. The grid stage
now asks for short straps at such rail ends (seven in the base) and keeps
them out of the bump sites, which stay as they were (638f72d). All layouts
were made again on that grid (mend-2):

==================  ==============  =============  ===========  ================  ============
layout              routed (SS)     final (SS)     hold (FF)    repair stage      placed cells
==================  ==============  =============  ===========  ================  ============
base                +22.2 ps        +22.1 ps       +9.3 ps      nothing           98,185
speed grade 8533    -13.1 ps        +2.4 ps        +8.9 ps      phase registers,  100,619
                                                                port buffer,
                                                                repair
compact derivative  +19.7 ps        +19.7 ps       +7.6 ps      nothing           98,932
==================  ==============  =============  ===========  ================  ============

The grade's routed figure is taken after the stage's clock and port changes,
before its repair, which on this placement had other paths to mend than on
mend-1's.

The grade's first sign-off run of mend-2 (signoff-8533-4a) passed every check
but one electrical item: ``enc_pix_valid`` met logic with no buffer. The setup
repair after detailed placement had rebuilt the port's buffer into two remap
gates, and nothing put one back. The repair stage now gives such a port a
buffer again, with every other cell locked, and keeps the port buffers out of
its own repair (094b1c6); on the base's and the
compact derivative's routed databases it wrote the same ``9_repair.def``
byte for byte, so their layouts and sign-off runs stand.

The late changes were mapped onto the new base once its scan chain showed a
hold buffer between the encoder input's ``frame_start_q`` and the next scan
input, which the second change's mapping had moved to the new frame start
with the register's other loads (cc4218c).

Sign-off
--------

Each configuration's ``signoff run ... --record`` on the working build of
mend-2 (eco-8 for the ECO revision, and the metal stage made again on the
compact layout, 19 spare gates connected, its proof passing), one to three
runs side by side with 4 to 6 jobs each. All five gave ``SIGNOFF PASS``:

========================  ========  =========  =========  ===========  =========  ========  ========================================
run                       verdict   setup SS   hold FF    IR VDD/VSS   power      cells     testbench and more
========================  ========  =========  =========  ===========  =========  ========  ========================================
signoff-13 (base)         PASS      +25.7 ps   +8.4 ps    1.86/2.22%   101.7 mW   98,185    cov. 99.7/99.6%, mutants 29/30, 20/20
signoff-eco-4 (ECO        PASS      +25.7 ps   +8.4 ps    1.86/2.21%   101.6 mW   98,573    cov. 100.0/99.8%, mutants 30/30, 19/20;
revision)                                                                                   frozen 8 of 8; clock slew 35.9 ps
signoff-8533-5 (speed     PASS      +7.0 ps    +6.2 ps    2.08/2.50%   115.3 mW   100,619   cov. 100.0/99.8%, mutants 30/30, 19/20;
grade 8533)                                                                                 clock slew 46.9 ps
signoff-compact-6         PASS      +27.5 ps   +7.8 ps    1.26/1.74%   101.4 mW   98,932    cov. 100.0/99.8%, mutants 30/30, 19/20
(compact derivative)
signoff-compact-metal-5   PASS      +27.4 ps   +7.8 ps    1.26/1.74%   101.4 mW   98,932    cov. 100.0/99.8%, mutants 30/30, 19/20;
(metal revision)                                                                            frozen 11 of 11
========================  ========  =========  =========  ===========  =========  ========  ========================================

The ECO revision's worst clock slew, 35.9 ps at TT, is at one of the first
change's new registers (``u_config.status_hold[50]``); the grade's, 46.9 ps,
at one of the allocators' phase registers that the repair stage clocks from
an upper branch of the tree. Both are within the limit of 60 ps.

``make -f eco/eco.mk eco-leaf-arrivals``, run on the ECO layout as a clean
checkout of 39709e2 built it (the same as eco-8's, byte for byte), finds the
latest shift of a leaf's registers at FF on the second change's leaves
(+3.7 ps on ``clknet_leaf_291_core_clk`` and ``clknet_leaf_288_core_clk``,
16 to 23 registers each) and +1.6 ps at most after the first change.

An earlier run of the ECO revision on the same layout, signoff-eco-3, also
gave ``SIGNOFF PASS``, but it ended after the records of this work had been
committed, and its figures did not reach ``runs/signoff.csv``; signoff-eco-4
ran again to record them. The first runs of the grade and the metal revision
on these layouts, signoff-8533-4 and signoff-compact-metal-4, were stopped
unfinished with 20 checks passed each and none failed; signoff-8533-5 and
signoff-compact-metal-5 ran again from the start.

The own checks passed on all five layouts (``make checks`` and the
configurations' ``checks`` and ``eco-checks`` targets: scan shift, four-state
run, Vt share, clock report, floorplan), the compact layout matched its
fingerprint, and ``make -f eco/eco.mk eco2-mutant-proof`` passed: the proofs
held and the three runs that must end in a counterexample did. Of the grade's
runs, signoff-8533-4a failed its electrical check as above; in signoff-8533-4b
the machine ran out of memory with three sign-off runs side by side and killed
a tile of the routing check (an error, not a verdict on the layout), and
signoff-8533-4c was ended when the memory ran out again; a first run of the ECO revision on the
layout of the late changes made on the mend-1 base was stopped, since the ECO
copy of the base database is made once and had not been made again.
Against release 1.4 the base's setup fell from +35.1 to +25.7 ps, the ECO
revision's from +34.7 to +25.7 ps, the grade's from +8.2 to +7.0 ps, the
compact derivative's from +36.2 to +27.5 ps and the metal revision's from
+36.1 to +27.4 ps; the base's VSS drop fell from 2.63% to 2.22% and the
grade's from 2.78% to 2.50%.

Clean checkout
--------------

A clean checkout of 39709e2 built the five layouts with ``make`` (8 threads,
beside the sign-off runs above); their DEF and GDS, and the synthesized, ECO
and metal netlists, equal the working build's byte for byte (``cmp``). The
checkout was then moved on to 75148e1, which changes only
``runs/signoff.csv``, and ``make signoff SIGNOFF_FLAGS="--release -j 12"``
(signoff-14) ran on that build:

- base: ``SIGNOFF PASS`` as a release run, lock and record passing (19 of 19
  figures); ``make checks`` passed.
- ECO revision: ``SIGNOFF PASS`` as a release run, record 20 of 20 and frozen
  8 of 8; ``make -f eco/eco.mk eco2-mutant-proof`` passed. Its own floorplan
  check could not run: the checkout had been moved to another folder after
  the build, and the ECO layout's link to the base's floorplan DEF holds the
  absolute path of the old folder. With a link at the old place,
  ``make -f eco/eco.mk eco-checks`` then passed every item. The ECO and
  metal recipes now copy that file with the others (5fda943); the ECO
  floorplan check on a moved copy of the ECO layout folder then passed 24 of
  24.
- speed grade 8533: ``SIGNOFF PASS`` as a release run, record 19 of 19;
  ``make -f grade8533/grade.mk checks`` passed, the drop-in reference items
  among them.
- The compact derivative's run had just begun when signoff-14 was stopped for
  lack of time, and the metal revision's was not reached, so signoff-14
  gives no whole result and is no release.

The three release runs' figures equal those of signoff-13, signoff-eco-4 and
signoff-8533-5, bar the simulator's run time.

Report excerpts
---------------

The testbench on the RTL of cc2ce37 (base, ``odd_stall``)::

  %Error: rtl/tulip_encoder.sv:351: Assertion failed in tulip_fbc_tb.dut.u_enc.window_in_time: 'assert' failed.

The same with assertions left out (ECO revision)::

  ERROR at cycle 1286: enc_cmp mismatch, case oddstall line 9 word 14: sof 0 eol 0 data 3c401255701900c40d27c04d99b33264, expected sof 0 eol 0 data 401255701900c40d27c04d99b3326421
  2297 errors in the bench and 0 at the ring

signoff-13a (base, mend-1)::

  FAIL  ir           1 of 2 items passed, 1994 s
        fail drop/VSS: 3.1206 % (at most 3), 21.8 mV at clkbuf_4_4__f_core_clk (137.322, 12.96)

signoff-8533-4a::

  FAIL  electrical   12 of 13 items passed, 1531 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: enc_pix_valid

The grade's repair stage (mend-2), ``9_repair.log``::

  port buffer: enc_pix_valid meets 2 logic pins with no buffer
  clock advance: u_dec.u_allocator.division_phase_q[0]$_SDFFE_PP0P_ from clknet_leaf_249_core_clk to clknet_4_9__f_core_clk
  [INFO RCX-0910] Routed: setup slack -13.110, total -122.602, hold slack 8.267, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack 2.466, total 0.000, hold slack 8.922, pins at or over limits 0.

The verdicts of the sign-off runs::

  SIGNOFF PASS tulip_fbc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tulip_fbc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tulip_fbc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tulip_fbc_8533: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tulip_fbc_compact_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

