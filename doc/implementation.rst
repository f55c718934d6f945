Tulip-FBC implementation
========================

Tulip-FBC is implemented flat in ASAP7 as ``tulip_fbc``, with the encoder in
the west half of the die and the decoder mirrored in the east half, so that
each half sits behind its own bus pins. This document gives the floorplan, the
pins, the power grid, the clocks and scan, and the timing budget, with the
sizes derived. Measured figures are in ``runs/``, each with the run that made
it.

Flow
----

Synthesis maps the RTL at the slow corner (SS, 0.63 V, 100 C) with the func
constraints. The layout stages then run as Tcl scripts in ``flow/``, each
reading the database of the stage before and writing its own:

=========================  ======================================================
stage                      work
=========================  ======================================================
``flow/floorplan.tcl``     outline (frozen since RTL freeze), rows, macros,
                           halos, channel blockages, taps, pins (``flow/pins.tcl``)
``flow/scan_swap.tcl``     plain flip-flops to the kit's scan flip-flops
``flow/power_grid.tcl``    rails, M8 and M9 straps, SRAM grids, bump sites
``flow/global_place.tcl``  timing- and routability-driven global placement,
                           port buffers, design repair, legalization
``flow/detail_place.tcl``  detailed placement and setup repair
=========================  ======================================================

``flow/settings.tcl`` holds every setting, grouped by stage. The tools that
run each stage and their versions are listed in ``tools/README.rst``.

Floorplan
---------

Outline
~~~~~~~

The core is sized for 46% utilization, counting the standard cells at
synthesis and the fourteen macros:

==============================  ======================  ==============
macro                           size (um)               area (um2)
==============================  ======================  ==============
8 x fakeram_256x128             16.72 x 84.00           11,235.8
2 x fakeram7_256x32             8.36 x 42.00            702.2
4 x fakeregfile_128x64          8.36 x 33.60            1,123.6
total                                                   13,061.7
==============================  ======================  ==============

With A_cells the synthesized standard-cell area, the core area is
(A_cells + 13,061.7) / 0.46. The die keeps exactly 1.5:1 with a margin of
4.32 um for the pins on every side, so a core of height H is
W = 1.5 (H + 8.64) - 8.64 wide, and the core area is 1.5 H^2 + 4.32 H. H is
the positive root for the target area, rounded to 2.16 um (eight rows, and a
multiple of the M4 pitch so that macros against the core's edge keep their
pins on track), and W is then rounded to 0.864 um. Until RTL freeze the
outline was recomputed from the netlist at every run. At the freeze the
revision 2 netlist (11,469.6 um2 of standard cells) gave a core of
285.984 x 187.92 um and a die of 294.624 x 196.56 um, 45.6% utilization at the
floorplan, and ``flow/settings.tcl`` now holds that core size, since the die
area is a sign-off goal from then on.

Macros
~~~~~~

The macros are placed from the data flow. In each half the four line-buffer
SRAMs stand along the north edge in two facing pairs, MY, R0, MY, R0 from the
outer edge, so that each pair's pins (M4, on the macro's left edge) face a
shared channel of 17.28 um. The outer macro sits against the core's edge and
the middle two back to back. The decoder's row is the encoder's mirrored about
the vertical centre line. The spend SRAM sits under the inner line buffer, its
pins toward the lanes, and the two FIFO register files of each half stand back
to back on the centre line, 6.48 um above the core's bottom edge, behind the
compressed-word pins. Orientations are R0 or MY only, because the pins are
horizontal M4 shapes on a vertical edge.

Every macro has a halo of 1.08 um, and the four line-buffer channels carry
soft placement blockages. Rows beside a macro are at least 14 um long, since a
shorter row gets no tap, and the floorplan stage stops if one is not. Taps
stand every 25 um, within the kit's 30 um rule.

Pins
~~~~

The four wide buses stand on the south edge, the display fabric's side, in its
order from west to east: pixel input, compressed output, compressed input,
pixel output. Each group has its four control pins first (valid, ready, sof,
eol) and then its data from bit 0 upward, 752 pins in all. The 74 ring, clock,
reset and test pins stand on the north edge at a pitch of 0.864 um.

On a core 286 um wide, 752 pins leave 0.380 um a pin. The pins alternate
between M5 and M7, so each layer carries a pin every 0.754 um, which is 15.7
M5 tracks or 11.8 M7 tracks. One layer alone would fit at about 7.9 M5 tracks a
pin, but two layers halve the pin wires on each and keep the lower layers free
for the cells behind the pin field.

Routing layers
~~~~~~~~~~~~~~

Signals use M2 to M7, with M1 inside the cells, and clocks M4 to M7. M8 and M9
carry only the power grid.

Power grid
----------

The rails on M1 and M2 are fed from M9 straps 0.8 um wide, one pair every
12.5 um, through via stacks with a cut pitch of 0.114 um. M8 carries a mesh of
0.4 um straps at a 1.62 um pitch, each lying on a rail of its own net, because
full-width M8 straps over the rails of the other net block the via stacks. Each
SRAM gets M5 straps over its M4 supply pins, stacked up to M8.

Supply enters at bump sites over the M9 straps on a 50 um pitch for each rail,
VDD from 3.125 um and 12.5 um inside the core's lower left corner and VSS offset
by 18.75 um and 25 um. The grid stage writes the sites to
``build/layout/bump_sites.txt`` and stops when a bump column has no strap
under it. A bump feeds its M9 strap along its 16 um pad, so the sign-off
power sources are points every micron along the strap under each pad, written
by ``make power-sources``. A pad that overhangs the end of its strap, as the
top row of VSS bumps does at the core's north edge, feeds it only as far as the
strap reaches, so the grid stage clips each site's span to its strap.

The static drop is held to 3% of the supply on each rail, with 1.5 mW added for
each fakeram_256x128 and 0.6 mW for each smaller macro on top of the power that
their Liberty states. The drop computed this way is on the conservative side,
and since the SRAM views are typical only, it is an estimate.

Clocks and scan
---------------

core_clk clocks both halves and the core side of the crossings, and ring_clk
the ring node and register bank. Both trees are built after placement, with
the SRAMs' clock pins on the register tree. Port registers must be clocked
within 53 ps of the clock's mean arrival at every corner, which is 5% of the
core period.

Every pipeline stage has its own integrated clock gate, enabled from a
register, with its test enable on ``scan_en``. Every flip-flop is a scan
flip-flop, the stages of the reset synchronizers included, since they have no
asynchronous clear. The chains are stitched by location after global
placement: sixteen on core_clk and one on ring_clk, balanced by length, and
no chain ends on the first stage of a synchronizer.

Timing budget
-------------

At the slow corner a core cycle of 1,066.7 ps, less 32 ps of setup
uncertainty, about 90 ps of clock to output of an LVT scan flip-flop, 25 ps of
setup and 15 ps of skew between stage clock gates, leaves about 905 ps, or
860 ps of logic after the 5% late derate. An SRAM read costs 240 ps with the
10% derate on its typical-only view. The paths to watch are the two budget
loops, the parser's pointer loop, the packer's merge levels, the parser's field
extraction and the allocator's scale division, which runs in radix 4 over
three cycles. Standard cells are LVT and RVT first, and SLVT is used only
where timing needs it, with SLVT at most 35% of the cells.

Speed grade 8533
----------------

Speed grade 8533 runs the ECO revision's function at 1,066.7 MHz, the DFI
clock of an 8,533 MT/s channel divided by eight, a period of 937.5 ps. Its RTL
is the frozen RTL with both late changes' patches from ``eco/``, synthesized
afresh at the grade's period, and ``grade8533/grade.mk`` builds it in
``build/8533/`` with the base's flow scripts. The ring and shift clocks, the
corners, the uncertainty, the port budgets and the pipelines are the base
grade's.

The grade is a drop-in for the base grade. The die, the core, the macro
places, the pins and their order, the power grid, the bump sites and the 17
scan chains on their ports come from the same settings, and the floorplan
check compares each of them with the base's layout. Only the func
constraints (``constraints/tulip_fbc_8533_func.sdc``) and the repair margins
(``grade8533/settings.tcl``) differ.

Cycle budget
~~~~~~~~~~~~

At the slow corner a cycle of 937.5 ps, less 32 ps of setup uncertainty, about
90 ps of clock to output, 25 ps of setup and 15 ps between stage clock gates,
leaves about 775 ps, or 738 ps of logic after the 5% late derate. That is
122 ps less than the base grade's 860 ps. A path from SRAM read data, at
240 ps a read, keeps about 500 ps of logic.

The allocators' scale division is the longest path. Its radix-4 steps use the
three cycles that they have, and with lines back to back the nominal of
segment 4 must be registered two cycles after the previous line's last section
leaves the loop stage, so neither another cycle nor a pipeline stage in the
step is open. On the base's layout the division misses the grade's period by
93 ps in the encoder and 110 ps in the decoder. Synthesis at the grade's
period, SLVT on the division's cone and repair with a margin above the clock
tree's skew close it (``runs/grade_8533.rst``). The repair margins are 40 ps
at placement, 30 ps after the clock tree and 20 ps at global routing, against
0, 10 and 5 ps for the base grade, because the tree spent up to 26 ps of skew
between a division's launch and capture registers.

Port registers and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Port registers must be clocked within 5% of the period of the clock's mean
arrival, 46.9 ps at 937.5 ps, at every corner. The tree is built with the
base's settings, with its skew bounded at 25 ps.

The func constraints derive every bound that follows the core clock from its
period: the clock, the maximum delays of both crossings and of the raw core
reset (one core period), and the budget of the core's scan ports in func
(half a period, 468.75 ps). The port budgets of the pixel, compressed and ring
ports are absolute and the base grade's. The shift constraints are the base
grade's.

Power grid
~~~~~~~~~~

The grade keeps the base's grid and bump sites. Its workload power at
937.5 ps is about 14% above the base's, in proportion to the clock, and its
SLVT cells add leakage at SS. The static drop on VSS is within the 3% limit
with that grid (``runs/grade_8533.rst``), so the straps were not changed, and
an integrator can route the same supply to both grades. Like the base's, the
figure is an estimate, since the SRAMs' views are typical only.
