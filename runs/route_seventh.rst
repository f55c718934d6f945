Spacing between the spend memories and the line buffers
========================================================

Runs route-4 to route-6 ended with two M4 spacing markers between VDD and VSS
in the router's whole-die check (``drt::check_drc`` in the finish stage,
``10_final_drc.rpt``). The detailed router does not count them as its own
(``DRT-9916``: violations among cells or of supplies), and the sign-off drc of
signoff-3, which reads 120 of the die's 600 windows, reported none. The
windows that it drew were not kept; those of signoff-5 are listed in
``signoff_fifth.rst``, and neither marker's window is among them.

Report of route-6::

  violation type: Metal Spacing
          srcs: net:VDD net:VSS
          bbox = (97.4480, 108.1920) - (105.7120, 108.2400) on Layer M4
  violation type: Metal Spacing
          srcs: net:VDD net:VSS
          bbox = (188.9120, 108.1920) - (197.1760, 108.2400) on Layer M4

Cause
-----

Neither marker lies on a wire of the power grid. Both lie between two macros'
own supply pins. The floorplan put each spend memory (``fakeram7_256x32``)
directly under the inner line buffer bank (``fakeram_256x128``), with its top
edge on the bank's bottom edge at y = 108.24 um. The spend memory's top VDD pin
ends 48 nm inside its edge (108.096 to 108.192 um), and the bank's bottom VSS
pin starts on its edge (108.24 to 108.336 um), so the two pins stood 48 nm
apart across the abutment, below the M4 spacing. The grid script builds M5
straps over both macros and M4-M5 vias onto their pins, but adds no M4 shape
of its own, so it is not the cause.

Fix
---

Commit cab0e9d places the spend memories two halos (2.16 um) below the line
buffers. Their halos now meet, so no row lies between them, and the pins stay
on the M4 tracks, because the gap is a multiple of the placement grid. The
outline and every other macro are unchanged.

Run route-7 is the flow of that commit from synthesis to the final database
(``make build/layout/10_final.odb``, 8 threads, under 4 minutes):

==============================  ====================  ====================
figure (router's timer)         route-6               route-7
==============================  ====================  ====================
whole-die check, markers        2 (M4 spacing)        0
setup WNS, SS                   +17.9 ps              +19.0 ps
hold WNS, SS                    +25.5 ps              +29.2 ps
setup WNS, FF                   +300.5 ps             +303.6 ps
hold WNS, FF                    +7.0 ps               +9.4 ps
router violations at the end    0                     0
==============================  ====================  ====================

The synthesized netlist is that of route-6, and the power sources written
from the grid did not change. The sign-off figures of this layout are those of
run signoff-5 (``signoff_fifth.rst``).
