First late change, rehearsed on the placed database
===================================================

The first late change holds the carry into segment s to half its nominal,
cap(s) = min(carry_cap, floor(nominal(s) / 2)), and gives no carry to a
segment whose spend on the line above was zero, except on the first line of a
frame, where every spend counts as nonzero. It applies in both halves. The
change is kept as patches in ``eco/``, and ``make -f eco/eco1.mk`` applies them
to a copy of the committed tree in ``build/eco1/project``, never to ``rtl/``.

Only the allocator changes. Its cap register now loads the smaller of the
base revision's next cap and half of the nominal register's next value, or
zero under a zero spend. The zero test for segments 4 and up reads the spend
memory's registered data, which the nominal already uses. Segments 1 to 3
have nominal A and their spends are never read back, so three flags per half
(``head_zero_q``) keep the zero tests of the line above. The two next values
are kept as nets (``nominal_next``, ``carry_cap_next``) because the placed
database holds them at the data inputs of the nominal and cap registers.

What was run
------------

The rehearsal ran on commit d54b8b8 and on the placed database
``build/layout/5_place.odb`` built from it, through placement only: no clock
tree, routing or scan stitching.

==============================================  ==================================================
step                                            command and result
==============================================  ==================================================
model and cases                                 ``make -f eco/eco1.mk eco1-bench``: model tests pass
                                                (34), 85 case files written to ``build/eco1/cases``
testbench on the patched RTL                    same target: design and bench pass, 15 of 15 runs
base allocator on the new cases                 directed run fails at case ``zerospend2``, line 0
patched allocator without the flags of          directed run fails at case ``spikes2``, line 1 (the
segments 1 to 3                                 model shows ``zerohead`` alone would also catch it)
synthesis of the patched RTL                    ``make -f eco/eco1.mk eco1-synth``
change on the placed database                   ``make -f eco/eco1.mk eco1-layout``
equivalence, changed database against the       ``make -f eco/eco1.mk eco1-equivalence``: equivalent
patched RTL
equivalence, unchanged database against the     not equivalent, as it must be (first difference at the
patched RTL                                     decoder's spend memory data)
equivalence, unchanged database against the     equivalent, so the database is that of the commit
base RTL
==============================================  ==================================================

The change on the database was done as a cone transplant on the placed
database, not by a new placement of the patched netlist. ``eco/eco1_cones.py``
finds the registers whose data input differs between the placed netlist and
the patched synthesis (the 16 cap register bits and the 6 new flags), copies
their fan-in cones from the synthesized netlist and cuts them at nets that the
placed netlist already holds. A cut is taken only where it is exact: at the
two kept nets, or where both nets agree on every value of their free inputs,
tried one by one for up to 16 inputs and by an SMT solver beyond that. An
earlier version cut wherever random simulation found two nets equal, and the
equivalence check found the result unequal: two nets of 600 inputs differed on
one pattern in 8,192. ``eco/eco1_place.tcl`` then adds the cells, rewires the
cap registers, makes the new flags scan flip-flops on the scan enable of their
unit, places the new cells at the median of their neighbours and legalizes
them with the placed cells held. The nominal registers lose their reset and
enable in the patched RTL, so they take the names that synthesis gives them
there. Until they did, the equivalence check paired no registers and ended
without an answer after 1,100 s.

Results
-------

Slack at the slow corner with placement parasitics, from
``build/eco1/layout/eco1_before.rpt`` and ``eco1_after.rpt``. Each figure is
the worst path to the registers named. The placement report of the flow gives
548.1 ps for the pointer loop because it takes the first path that the timer
returns, not the worst.

==================================  ==========  =========
path (worst endpoint)               before, ps  after, ps
==================================  ==========  =========
setup, whole design                 43.5        -116.8
encoder budget loop                 188.3       188.3
decoder budget loop                 165.2       158.8
decoder pointer loop                201.5       169.7
encoder cap register                389.2       -95.7
decoder cap register                261.1       -116.8
encoder nominal register            119.9       85.1
decoder nominal register            60.8        14.3
encoder zero flags (new)                        179.2
decoder zero flags (new)                        170.7
==================================  ==========  =========

The total negative slack after the change is -1,290.8 ps, all of it on the
two cap registers. The change added 157 cells: 127 copied gates, 18 inverters
for cuts that the placed netlist holds inverted, 6 scan flip-flops and 6
buffers from the repair of the new nets. It removed none, rewired 16 register
inputs and moved no placed cell (``build/eco1/layout/eco1_cells.txt``). A
first legalization with the placed cells free moved 127 of them.

Cause
-----

The cap of the next segment now depends on its nominal, and the nominal is
the last result of the allocator's cycle: the slot select, the weight, the
product with the scale and the ceiling arrive at the nominal register at about
913 ps. The compare with the carry cap and the select after it add about
185 ps, so both cap registers miss by about 100 ps (the nominal's next value
is net ``_147226_``)::

     3    3.3   38.6   48.8  913.4 v _147226_/Y (AO332x1_ASAP7_75t_SL)
     1    0.7   12.4   34.0  947.4 v eco1__148115_/Y (OR2x2_ASAP7_75t_L)
     1    0.7   13.4   30.1  977.5 v eco1__148116_/Y (MAJx2_ASAP7_75t_L)
     5    3.4   23.3   37.2 1014.7 v eco1__148117_/Y (AO21x2_ASAP7_75t_L)
     1    0.8   24.2   16.1 1030.7 ^ eco1__148542_/Y (AOI21x1_ASAP7_75t_L)
     5    3.0   24.6   34.5 1065.3 ^ eco1__148545_/Y (OA21x2_ASAP7_75t_L)
     1    1.4   25.3   34.3 1099.5 ^ eco1__148552_/Y (AO221x1_ASAP7_75t_L)
                25.3    0.2 1099.7 ^ u_enc.u_allocator.cap_q[3]$_SDFFE_PP0P_/D

The loops themselves lose little. The decoder's loops lose 6 and 32 ps to the
load that the new cells add to nets they share with the parser. A first
placement at the mean of all neighbours pulled cells away from the parser and
cost the decoder loop 78 ps, which the median over nets of up to eight pins
avoided.

The plan's estimate holds for the loop but not for the cap register: what
loads that register is outside the loop, yet it is on the allocator's own
critical path. Two fixes would need the base RTL changed before the netlist
freezes:

* register the next segment's weight one segment ahead, which takes the slot
  select and the increment (about 300 ps) off the nominal path and leaves
  room for the compare, or
* compare the registered nominal with the registered cap in the loop's cycle,
  min(cap_q, nominal_q / 2). Paths from the cap registers have 136 ps
  (encoder) and 141 ps (decoder) of slack today, and the compare and select
  cost about 110 to 130 ps, so this is marginal.

What failed or was not checked
------------------------------

* Setup fails at both cap registers, by 96 and 117 ps. The change cannot go
  in on this database as it stands.
* Only the slow corner after placement was timed. The clock tree, routing,
  hold, the fast corner and scan stitching of the new flags were not run. At
  this stage every flip-flop, the new ones too, has its scan input on its own
  output.
* No gate-level simulation of the changed database was run.
* This change adds 157 cells and moves none, which leaves 243 of the 400
  cells that both late changes may add or move. The count is before any
  repair of the failing paths.
