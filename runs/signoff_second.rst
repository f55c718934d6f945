Second sign-off run
===================

Run route-3 rebuilt the layout with the grid of commit e626112, in which the
M8 mesh joins M9 only through the core's via stacks and the SRAM grids get an
M8 to M9 connection of their own, so that each M8/M9 crossing holds one V8
array instead of two arrays 17 nm apart. The power sources were written along
each bump's 16 um pad (commit 61e85ce). The flow's own reports gave setup
+35.4 ps at SS, hold +4.4 ps at FF, no global-route overflow and no marker in
the router's check, where route-2 had 29,623 on V8.

Run signoff-2 was a whole ``signoff run --record`` on that layout. It was cut
short after 35 minutes, before drc and sdc had finished, when the ir result
showed that the grid could not stand. Lines from its log::

  PASS  slack        39 of 39 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  bench        15 of 15 items passed
  PASS  rtl          7 of 7 items passed
  FAIL  crossings    9 of 10 items passed
    fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that
      an earlier entry has not taken
  FAIL  ir           0 of 2 items passed
    fail drop/VDD: 13.7 % (at most 3), 95.9 mV at u_enc.u_fifo.u_low.u_macro
    fail drop/VSS: 11.954 % (at most 3), 83.7 mV at u_dec.u_fifo.u_low.u_macro

================================  ==============  ===========
figure                            signoff-1       signoff-2
================================  ==============  ===========
shift-mode setup slack at SS      -443.8 ps       met
static drop, VDD / VSS            3.53% / 3.79%   13.7% / 12.0%
router markers on V8              29,623          0
================================  ==============  ===========

Diagnosis and what followed:

* slack: with the resets held inactive in shift (commit f2199fb) every slack
  item passes, at every corner in both modes.
* crossings: the shift-mode entry for the resets matched nothing once the
  resets were held in shift. It was removed (commit 706f9f0), and a crossings
  run on this layout then passed 9 of 9 items.
* ir: the FIFO register files stand at the centre of the bottom edge, where no
  M9 strap crosses them, so without the mesh's own M8 to M9 vias their supply
  reached M9 only far away. The grid went back to the mesh's own connection
  (commit 450c1cf), with which an ir-only run on the layout of signoff-1 read
  2.69% on VDD and 2.48% on VSS. The V8 spacing stays open until the FIFO
  macros get a feed of their own, for example an M9 strap across them.

Not checked in this run: drc, sdc, mutants, clocks, the exceptions audit and
the record, since the run was stopped before they finished.
