Proof of the rtl check
======================

Run rtl-proof judged the layout of route-6 (tree of commit 3fb8607, the layout
of signoff-3) with the rtl check alone, to find why ten of its compare points
rest on random cycles, and tried the settings that could complete the proof.
Nothing was changed in the project, so the layout, the configuration and the
synthesis script are those of signoff-3.

Commands, on 4 threads, with ``build/layout`` holding the layout of route-6
and ``build/synth`` its synthesized netlist::

  signoff run signoff/tulip_fbc.toml -j 4 --only rtl --out build/so_rtl
  signoff run build/try_patience.toml -j 4 --only rtl --out build/so_rtl_patience6
  make -o build/synth/tulip_fbc.v equivalence
  make -o build/final_netlist/10_final.odb equivalence-placed PLACED_STAGE=10_final LAYOUT_DIR=build/final_netlist

``build/try_patience.toml`` is the configuration with ``patience = 6``, and
``build/final_netlist`` holds the final database of route-6 and its netlist,
written by the netlist recipe. Two further syntheses of the same RTL each added
one option to a scratch copy of the synthesis script.

Lines from the report::

  PASS  rtl          7 of 7 items passed, 651 s
    note: not a full proof: 10 of 50265 compare points rest on 20000 random
      cycles (u_dec.u_allocator.nominal_after_q[0], ... and 7 more)

and ``points.txt`` of the check::

  undecided registers u_dec.u_allocator.nominal_after_q[0]
  ...
  undecided registers u_dec.u_allocator.nominal_after_q[4]
  undecided registers u_enc.u_allocator.nominal_after_q[0]
  ...
  undecided registers u_enc.u_allocator.nominal_after_q[4]

Cause
-----

The ten points are bits 0 to 4 of ``nominal_after_q`` in the encoder's and the
decoder's allocator. Synthesis kept both registers under their names, so no
register was merged, renamed or moved. Below the limit of 96 these bits are
bits 8 to 12 of the 23-bit product of the section length and the scale. The
scale's last digit comes from the division in the same cycle, so the
product's inputs arrive after a whole division, and synthesis built both
products from radix-4 digits for speed (its report of operators shows both,
with inputs at 1,086 and 1,088 ps). The rtl check reads the product of the RTL
as rows of AND gates, and its proof, at the fixed effort that it gives each
question, can't show the middle bits of the two forms equal. The proof's last
step ended 40 s after it started, well inside its time-out, so the points are
undecided by structure. Bits 5 to 7 are proved.

Settings tried
--------------

* ``patience = 6`` in place of 2. Patience multiplies every tool's time-out,
  while the proof's effort is fixed, and the run gave the same ten points.
* Synthesis that leaves out the rewrites hardest to prove, and synthesis with
  the goal of least area. Both kept the two products in radix-4 digits, so
  neither can help the check, and neither went to layout. Synthesis has no
  option that picks a product's form, which follows from the clock, the price
  of time and the library.
* A ``[[retimed]]`` entry was not tried, since it would only move these points
  and what they feed to the random runs.

The RTL is frozen, so the ten points stay on the check's random runs. The
project's equivalence tool proves both the synthesized netlist and the final
netlist of route-6 equal to the RTL at all 393 outputs and 1,782 macro pins,
guided by the stages that synthesis writes. It leaves registers free, so it
covers these bits wherever the outputs see them, not each register's next
state.

Results
-------

=====================================  ==============  ==============  ==============
figure                                 synthesis as    without hard    least area
                                       committed       rewrites
=====================================  ==============  ==============  ==============
cells                                  83,526          85,022          84,640
slack by the layout estimate           -575.8 ps       -154.2 ps       -171.4 ps
form of the two 14 x 9 products        radix-4 digits  radix-4 digits  radix-4 digits
=====================================  ==============  ==============  ==============

The slack estimates differ widely because the clock is out of the estimate's
reach, where small changes move the whole netlist. Only a layout would rank
these netlists, and none was made.

=====================================  ==================  ==================
check                                  patience 2          patience 6
=====================================  ==================  ==================
rtl, points proved                     50,255 of 50,265    50,255 of 50,265
rtl, points on random cycles           10                  10
rtl, differences in the random runs    none                none
rtl, time on 4 threads                 651 s (11 min)      692 s (11.7 min)
=====================================  ==================  ==================

=====================================  ======================  ==================
equivalence against the RTL            netlist                 result
=====================================  ======================  ==================
``make equivalence``                   synthesized             equal, 42 s
recipe of ``make equivalence-placed``  final netlist of        equal, 40 s
                                       route-6
=====================================  ======================  ==================

Not checked: the equiv check and every other check of the sign-off command,
which this run did not repeat, and the layout of either further synthesis. A
run of the equivalence tool with registers paired one to one, outside the
project's recipe, ended without an answer after 8.5 minutes, because many
registers of its reference carry generated names and found no partner.
