First late change, rehearsed on the placed database
===================================================

The first late change holds the carry into segment s to half its nominal,
cap(s) = min(carry_cap, floor(nominal(s) / 2)), and gives no carry to a
segment whose spend on the line above was zero, except on the first line of a
frame, where every spend counts as nonzero. It applies in both halves. The
change is kept as patches in ``eco/``, and ``make -f eco/eco1.mk`` applies them
to a copy of the committed tree in ``build/eco1/project``, never to ``rtl/``.

Base allocator
--------------

An earlier rehearsal, on commit d54b8b8, loaded the cap register from the
nominal's next value, which is the last result of the allocator's cycle (slot
select, weight, product with the scale, ceiling), and both cap registers
missed setup by 96 and 117 ps. The base allocator was therefore changed before
the netlist freezes, in commits eeed292 and cc53386, with the stream and the
interface unchanged:

* The nominal of the segment after next is formed a segment ahead and held in
  ``nominal_after_q``, beside a flag ``next_scaled_q`` that says whether the
  next segment's nominal is scaled. The nominal and cap registers load from
  these registers. An assertion holds the flag to the former condition.
* The nominal of segment 4 is then formed while segment 2 is taken, which on
  a line that follows at once is the last cycle of the scale division. The
  division now takes three, three and one quotient digits instead of two,
  three and two, and its last digit feeds the product of segment 4 directly.
  The first digit is at most 2, because every weight is at least 2, so it
  needs no triple of the divisor, which is formed beside it. An assertion
  checks that bound.
* The spends of segments 4 and 5 would land from the spend memory a cycle too
  late, so they are kept in registers and loaded into the first read-ahead
  slot when the line ends. The spend memory reads start at word 3.

The base allocator adds 25 flip-flops a half. Its synthesis
(``make BUILD_ROOT=build/alloc synth``, four threads) gives 82,743 cells and
15,794 flip-flops, with the layout estimate's worst slack at -2.9 ps on the
status snapshot register of the configuration crossing. The sweep in
``qmax.rst`` gave 82,531 cells, 15,744 flip-flops and -21 ps at the same
``QMAX``. No allocator path is among the estimate's worst.

Change
------

The late change alters only what loads the cap register, and every compare in
it reads registers or the configuration:

* For a scaled next segment the cap is min(carry_cap, nominal_after_q / 2),
  otherwise min(carry_cap, A / 2), both from the frame's registers.
* When a frame starts, the cap of segment 1 comes from the configuration
  that the frame takes. It is formed for each of the three ratios, and the
  ratio only selects, because in the decoder the configuration registers
  stand far from the allocator.
* The zero flag of the next segment is a register (``after_zero_q``) loaded a
  segment ahead, from the read-ahead slot for segments 4 and up and from
  three flags of segments 1 to 3 (``head_zero_q``), which the spend memory
  does not hold back.

The frame's first-segment select, the zero flag and ``take`` come last. The
patch adds four flip-flops a half and an assertion that the cap never exceeds
half of the nominal.

What was run
------------

The rehearsal ran on commit cc53386 with the patches and scripts of commit
d19885b. The placed database was built by the flow of a clean copy of
cc53386 through detailed placement, at four threads. No clock tree, routing
or scan stitching was run.

===========================================  ==========================================================
step                                         command and result
===========================================  ==========================================================
bench on the base allocator                  ``signoff run signoff/tulip_fbc.toml -j 4 --only bench``:
                                             15 of 15 items pass, with the existing cases unchanged
mutants on the base allocator                ``signoff run signoff/tulip_fbc.toml -j 4 --only mutants``:
                                             pass; of the two mutants drawn in the allocator one is
                                             caught and one proved equivalent
frozen database                              ``git archive cc53386`` into ``build/eco1/base``, then
                                             ``make LAYOUT_THREADS=4 build/layout/5_place.odb`` there
model, cases and bench on the patched copy   ``make -f eco/eco1.mk eco1-bench``: 34 model tests pass,
                                             90 case files, design 14 of 14 and bench 15 of 15 items
change on the placed database                ``make -f eco/eco1.mk
                                             ECO1_FROZEN=build/eco1/base/build/layout/5_place.odb
                                             eco1-layout``
equivalence, changed database against the    ``make -f eco/eco1.mk ECO1_FROZEN=... eco1-equivalence``:
patched RTL                                  equivalent
equivalence, unchanged database against the  same recipe on ``5_place.v``: not equivalent, as it must
patched RTL                                  be (first difference at the decoder's spend memory data)
equivalence, unchanged database against the  same recipe with the RTL of cc53386: equivalent, so the
base RTL                                     database is that of the commit
===========================================  ==========================================================

Each part of the change was removed once from a copy of the patched tree, and
the bench failed every time:

==========================================  =============================================================
copy                                        bench on the cases of the late change
==========================================  =============================================================
base allocator (cc53386)                    10 of 15 items fail, the directed run at ``zerospend2`` line 0
no zero flag for segments 4 and up          7 of 15 items fail, the directed run at ``zerospend2`` line 1
no zero flags of segments 1 to 3            the directed run fails at ``spikes2`` line 1
first frame segment capped by carry_cap     every run stops on the assertion ``cap_within_half``
only
==========================================  =============================================================

Results
-------

Slack at the slow corner with placement parasitics, from
``build/eco1/layout/eco1_before.rpt`` and ``eco1_after.rpt``. Each figure is
the worst path to the registers named. The columns on d54b8b8 are those of the
earlier rehearsal, on the allocator before the change.

=====================================  ===========  ==========  ===========  ==========
path (worst endpoint)                  d54b8b8      d54b8b8     cc53386      cc53386
                                       before, ps   after, ps   before, ps   after, ps
=====================================  ===========  ==========  ===========  ==========
setup, whole design                    43.5         -116.8      14.1         14.1
encoder budget loop                    188.3        188.3       290.5        290.5
decoder budget loop                    165.2        158.8       193.4        193.6
decoder pointer loop                   201.5        169.7       229.9        208.4
encoder cap register                   389.2        -95.7       385.4        205.9
decoder cap register                   261.1        -116.8      247.7        82.7
encoder nominal register               119.9        85.1        352.6        322.8
decoder nominal register               60.8         14.3        235.9        191.3
encoder nominal after next (new)                                38.3         38.3
decoder nominal after next (new)                                31.0         31.0
encoder zero flags (new)                            179.2                    214.7
decoder zero flags (new)                            170.7                    194.1
=====================================  ===========  ==========  ===========  ==========

The worst path of the whole design, before and after the change, is the
decoder allocator's scale division (``scale_q[2]``, 14.1 ps). The whole
design placed at 42.0 ps on commit eeed292, which has the same division, and
the former division placed at about 52 ps in the flow's own placement of the
former allocator, so this slack moves by tens of picoseconds from one
placement to the next.

The change added 207 cells: 176 copied gates, 20 inverters for cuts that the
placed netlist holds inverted, 8 scan flip-flops and 3 buffers from the
repair. It removed 19 cells that only the old cap logic read, rewired 16
register inputs, and moved or resized no placed cell
(``build/eco1/layout/eco1_cells.txt``, and a comparison of the two DEF files).
The setup repair resized 34 of the new cells, 26 of them to another threshold
voltage.

Cause and fixes
---------------

Three runs on the way failed, each on the cap registers:

=========  =================================  =========================================================
run        cap slack, encoder and decoder     cause and fix
=========  =================================  =========================================================
eeed292    -65.0 and -108.3 ps                The next segment's select came from the index compare,
                                              which the placed database times at 625 to 770 ps because
                                              the base never needed it early. The flag
                                              ``next_scaled_q`` was added to the base (cc53386).
cc53386,   180.9 and -76.0 ps                 The decoder's cap of a frame's first segment compared the
first                                         configuration's carry_cap with half of the decoded ratio,
patch                                         which arrives from the configuration at about 500 ps. The
                                              compare was formed for each ratio, with the ratio last.
cc53386,   181.7 and -171.7 ps                The copied gates are the smallest drives of synthesis, and
no setup                                      the layout edit only repaired slew and load, so a chain of
repair                                        them on long wires missed. The edit now repairs setup with
                                              the placed cells marked untouchable.
=========  =================================  =========================================================

The decoder path that failed last, before the setup repair, with a placed
inverter and seven copied gates between the first two lines shown::

     14   11.5  181.7  154.8  154.8 ^ u_dec.u_allocator.next_scaled_q$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      1   13.1  206.5  139.2  885.7 ^ eco1__116582_/Y (AO32x1_ASAP7_75t_R)
      2   14.3  225.9  177.5 1063.2 ^ eco1__138435_/Y (AO32x1_ASAP7_75t_R)
      1    0.8   27.1  111.8 1175.0 ^ eco1__147014_/Y (AO32x1_ASAP7_75t_R)

What failed or was not checked
------------------------------

* Only the slow corner after placement was timed. The clock tree, routing,
  hold, the fast corner and scan stitching of the new flags were not run, and
  every flip-flop still has its scan input on its own output. The decoder cap
  register keeps 82.7 ps, against 247.7 ps before the change, and the wires
  of the routed database will take part of it.
* No gate-level simulation of the changed database was run.
* The change adds 207 cells and removes 19, which leaves 193 of the 400 cells
  that both late changes may add or move, or 174 if removed cells count.
* The patches apply to the tree of cc53386. The model, bench and codec RTL
  will change in a later revision (a shift field in coded sections and an ARM
  register in the configuration), and the patches and cases must be made
  again then.

Revision 2
----------

The rehearsal was repeated on the revision 2 tree (commit 881a0d9, with
shifted coded sections, the armed configuration and resets synchronized in
assertion) with the patches and scripts of commit 893b717. The placed database
was that of the revision 2 netlist then being signed off, the flow's own
``build/layout/5_place.odb`` of that tree, read in place as ``ECO1_FROZEN``
and copied by ``eco1.mk`` before the edit. The allocator is unchanged since
cc53386, so its patch applied as it stood. The case list of the model patch
and the bench's list of directed cases were made again on the new lists.
``zerohead`` stands after ``blankline2`` in both, so that the other cases keep
their seeds.

Two runs on the way failed:

=========================  ==============================================================================
run                        cause and fix
=========================  ==============================================================================
first layout edit          The sweep of the logic that only the old cap inputs read stopped on a net
                           that it had destroyed itself, because the net was queued twice and went on
                           its first visit. The sweep now queues nets by name and passes over one that
                           is gone.
second layout edit         The whole design fell from 4.8 to -1.7 ps on the encoder's length sum
                           (``u_enc.u_allocator.length_sum_q[15]``). The flags of segments 1 to 3
                           compared the spend input, which comes from the budget loop through the spend
                           adder, and the compare loaded two nets of that path. A buffer at the placed
                           driver for the new loads of each placed net within 30 ps was tried and gave
                           -0.6 ps, since one buffer input loads the net as much as the gate that it
                           replaces. The flags are now taken a segment late from the registers that
                           hold the spend for the spend memory write (``pending_data_q`` for segments 1
                           and 3, ``held_spend_q`` for segment 2), and the buffers were dropped again.
=========================  ==============================================================================

The load on the length sum path, before the change and in the second edit::

     2    2.6   30.9   20.1  266.5 v _133745_/Y (INVx1_ASAP7_75t_SL)
     3    3.2   35.0   22.9  269.4 v _133745_/Y (INVx1_ASAP7_75t_SL)
     5    3.5   27.4   17.8  618.1 ^ _147352_/Y (NOR2x2_ASAP7_75t_SL)
     7    4.5   31.8   20.2  624.1 ^ _147352_/Y (NOR2x2_ASAP7_75t_SL)

With this fix every compare of the change reads registers or the
configuration, which the section on the change above states but which the
flags of segments 1 to 3 did not keep until now.

===========================================  ==========================================================
step                                         command and result
===========================================  ==========================================================
model, cases and bench on the patched copy   ``make -f eco/eco1.mk eco1-bench``: 48 model tests pass,
                                             110 case files, design 14 of 14 and bench 16 of 16 items
synthesis of the patched copy                ``make -f eco/eco1.mk eco1-synth``: 84,210 cells and
                                             16,038 flip-flops, 8 more than the frozen netlist
change on the placed database                ``make -f eco/eco1.mk ECO1_FROZEN=build/layout/5_place.odb
                                             eco1-layout``
changed database against the patched RTL     ``make -f eco/eco1.mk ECO1_FROZEN=build/layout/5_place.odb
                                             eco1-equivalence``: equivalent
unchanged database against the patched RTL   the same recipe on ``5_place.v``: not equivalent, as it
                                             must be (first difference at the decoder's spend memory
                                             write data)
unchanged database against the base RTL      the same recipe with the RTL and synthesis of 881a0d9:
                                             equivalent, so the database is that of the commit
===========================================  ==========================================================

The bench was run on the cases of the late change in copies of the tree with
one line of the allocator patch changed (or without that patch), each with
``signoff run signoff/tulip_fbc.toml -j 4 --only bench``, and it failed every
time:

==========================================  =============================================================
copy                                        bench on the cases of the late change
==========================================  =============================================================
base allocator (881a0d9)                    every run fails, the directed run at ``zerospend2`` line 0
flag of segment 1 from ``held_spend_q``     15 of 16 items pass, the directed run fails at ``zerohead``
                                            line 7
flag of segment 2 taken at segment 2        12 of 16 items pass, the core_reset and ratios runs fail at
                                            ``ratio4`` line 11
flag of segment 3 taken at segment 3        12 of 16 items pass, the core_reset and ratios runs fail at
                                            ``ratio4`` line 10
==========================================  =============================================================

Slack at the slow corner with placement parasitics, from
``build/eco1/layout/eco1_before.rpt`` and ``eco1_after.rpt``:

=====================================  ===========  ==========
path (worst endpoint)                  881a0d9      881a0d9
                                       before, ps   after, ps
=====================================  ===========  ==========
setup, whole design                    4.8          4.8
encoder budget loop                    269.6        269.6
decoder budget loop                    137.8        137.8
decoder pointer loop                   160.7        160.4
encoder cap register                   404.7        147.2
decoder cap register                   145.1        25.1
encoder nominal register               360.8        331.1
decoder nominal register               154.5        141.6
encoder nominal after next             29.5         29.3
decoder nominal after next             48.5         48.5
encoder zero flags (new)                            326.7
decoder zero flags (new)                            146.4
=====================================  ===========  ==========

The worst path of the whole design is the encoder's length sum, from
``u_enc.u_budget.carry_q[0]``, before and after the change. The decoder's cap
register is now the thinnest path of the change. It starts at the cap register
itself, runs through the parser's budget loop to ``take``, and ends in three
copied gates of the new cap select::

     8   16.3  104.9   62.9  821.1 ^ rebuffer15145/Y (BUFx2_ASAP7_75t_L)
     3    3.0   49.3   66.8  887.9 ^ eco1__152400_/Y (OR3x1_ASAP7_75t_R)
     1    4.2   47.3   76.5  964.4 ^ eco1__152404_/Y (OA222x2_ASAP7_75t_R)
     1    0.7   19.7   20.9  985.3 v eco1__152406_/Y (NAND2x1_ASAP7_75t_R)

The change added 237 cells: 191 copied gates, 32 inverters for cuts that the
placed netlist holds inverted, 8 scan flip-flops and 6 buffers from the
repair. It removed 31 cells that only the old cap logic read and rewired 16
register inputs, and it moved or resized no placed cell
(``build/eco1/layout/eco1_cells.txt``). The setup repair resized 59 of the new
cells, 51 of them to another threshold voltage, and the limit report lists no
slew, capacitance or fanout violation.

What was not run on revision 2:

* Only the slow corner after placement was timed. The clock tree, routing,
  hold, the fast corner and scan stitching of the new flags were not run, and
  the new flip-flops still have their scan inputs on their own outputs. The
  decoder's cap register keeps 25.1 ps, and the routed wires will take part
  of it.
* No gate-level simulation of the changed database and no mutants on the
  patched copy were run.
* The change adds 237 cells and removes 31, which leaves 163 of the 400 cells
  that both late changes may add or move, or 132 if removed cells count.

The rehearsal's make file and its scripts on the placed database
(``eco/eco1.mk``, ``eco/eco1_before.tcl`` and ``eco/eco1_place.tcl``) were
replaced by the stages on the routed database (``eco/eco.mk`` and
``eco/eco_stage.tcl``, ``eco_routed.rst``) and removed after commit d8f5605,
where they remain in the history.
