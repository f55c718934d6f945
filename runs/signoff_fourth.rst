Sign-off from a clean checkout
==============================

Run signoff-4 is ``make signoff`` in a fresh clone of commit a008145 (the
frozen RTL of signoff-3 with its records), which built synthesis and the whole
layout, wrote the power sources, ran the whole ``signoff run`` and then
``make checks``, in 46 minutes on 8 cores. The clone stood beside the locked
limits, so its lock check compared them and passed.

The layout came out the same as route-6: every figure that
``runs/signoff.csv`` holds was equal, and the record check passed 19 of 19.
The run ended ``SIGNOFF FAIL`` on one check, and every script of
``make checks`` passed::

  PASS  lock         2 of 2 items passed
  PASS  record       19 of 19 items passed
  ERROR ir           1 of 2 items passed
    error drop/VSS: power.sources: ['M9', 26.195, 192.82] lies on no wire of VSS
  SIGNOFF FAIL tulip_fbc (not signed off): 28 passed; failed: ir

Cause
-----

``make signoff`` writes the power sources afresh from the grid's bump sites.
The committed ``signoff/tulip_fbc.power.toml`` had last been written on the
outline before revision 2, whose core was 185.76 um tall, and had three rows
of VSS bumps. The frozen core is 187.92 um tall, so a fourth VSS row fits at
y = 191.82 um, 0.42 um inside the core's north edge. Its pads reach 8 um past
the ends of the M9 straps, and the points written there lie on no wire.
Run signoff-3 read the old file, so its drop of 2.68% on VSS came from 306
source points of three rows instead of the four rows that the layout has.

Fix
---

Commit eddebad clips each bump's span to the reach of its strap in the grid
stage, which now writes the span's ends to ``bump_sites.txt``, and
``make power-sources`` writes a point every micron of that span. The grid
stage's change left the layout as it was: the rebuilt ``10_final.odb`` and
DEF are identical to those of route-6. The sources are now 408 points on VDD
and 360 on VSS.

Run ir-2 is ``signoff run --only ir,grid`` on that layout with the new
sources:

=====================  ========================  ========================
figure                 signoff-3 (old sources)   ir-2 (clipped sources)
=====================  ========================  ========================
VSS source points      306 (three rows)          360 (four rows)
drop on VDD            1.924%, 13.5 mV           1.924%, 13.5 mV
drop on VSS            2.683%, 18.8 mV           2.674%, 18.7 mV
worst VSS point        hold19736 (137.2, 76.1)   hold19736 (137.2, 76.1)
=====================  ========================  ========================

The new row lies far from the worst point in the middle of the encoder half,
so the drop barely moved. Both rails pass the limit of 3%, and the grid check
passed 7 of 7 items.

Not run again after the fix: the other checks of the whole run, which read a
layout identical to that of signoff-3 and signoff-4. The next whole run from
a clean checkout will confirm the ir check together with the rest.
