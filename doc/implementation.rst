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
``flow/power_grid.tcl``    rails, M8 and M9 straps, short straps at rail ends,
                           SRAM grids, bump sites
``flow/global_place.tcl``  timing- and routability-driven global placement,
                           port buffers, design repair, legalization
``flow/detail_place.tcl``  detailed placement and setup repair
``flow/scan_stitch.tcl``   scan chains stitched by location
``flow/cts.tcl``           clock trees, setup and hold repair
``flow/shift_hold.tcl``    hold repair under the shift constraints
``flow/route.tcl``         global routing with repair, detailed routing
``flow/route_repair.tcl``  registers that a configuration names clocked one
                           buffer earlier; on the routed database's extraction,
                           setup and hold repair where either misses its aim
                           of 2 ps
``flow/finish.tcl``        fill, extraction, reports, GDS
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
SRAM gets M5 straps over its M4 supply pins, stacked up to M8. A rail that runs
on over half a strap pitch past its last stack, as the rows that end at an
SRAM do, gets a short M9 strap with its own stacks near its end, so that it is
not fed from one side only (the base gets seven); these carry no bump.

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
between a division's launch and capture registers. At the repair stage on the
routed database the four phase registers that start the divisions
(``division_phase_q`` of both allocators) take their clock from the net ahead
of their leaf buffer (``clock_advance_registers`` in
``grade8533/settings.tcl``), which gives those paths that buffer's delay; their
own inputs keep over 190 ps of setup slack.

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

Compact derivative
------------------

The compact derivative runs the ECO revision's function at the base grade's
937.5 MHz in a smaller slot. Its RTL is the frozen RTL with both late changes'
patches from ``eco/``, synthesized at 1,066.7 ps with the base's func
constraints, and ``compact/compact.mk`` builds it in ``build/compact/`` with
the base's flow scripts and the settings in ``compact/settings.tcl``. The
clocks, corners, port budgets, pins and their order, scan and pipelines are
the base grade's. The rules that it shares with speed grade 8533 (the patched
copy, synthesis, layout, equivalence and sign-off targets) are written once in
``eco/derivative.mk``.

Outline
~~~~~~~

The slot is a die of 268.704 x 179.28 um (48,173 um2). It is what the
outline rule above gives at 55% for a synthesized cell area of about 11,060 to
11,670 um2: H = 79 rows of 2.16 um = 170.64 um, and W = 1.5 x 179.28 - 8.64 =
260.28 um, rounded to 301 steps of 0.864 um = 260.064 um. The ECO revision
synthesizes to 11,565.5 um2 of standard cells, so with the macros'
13,061.7 um2 the floorplan starts at 55.5%. The settings hold the core size,
so a later netlist cannot move the die, whose area is a sign-off goal of at
most 48,200 um2.

Macros and the band below them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep the base's arrangement, placed by the same rules from the
narrower core. Each half's row of line buffers takes 4 x 16.72 + 2 x 17.28 =
101.44 um, so the two rows leave a gap of 57.18 um between them at the
centre, 84 um tall. The band below the line buffers is 86.64 um tall, against
103.92 um in the base. The spend SRAMs stand under the inner line buffers and
the FIFOs on the centre line, as in the base, and the rows between them are
18.1 um long, above the 14 um that a tap needs. The channels keep 17.28 um,
their soft blockages and the 1.08 um halos, so that their rows are 15.12 um.

The band is where the packer's and the parser's eight-lane networks and the
752 bus pin wires meet, so its cell density is the congestion budget. The gap
between the line-buffer rows is left open to every unit. At global placement
it takes 16% of the cells (2,211 um2), mostly the two allocators, which read
the spend SRAMs at the gap's lower corners, the encoder's word assembly and
the decoder's FIFO control, which meet the FIFOs on the centre line, and the
configuration and ring logic behind the north pins
(``make -f compact/compact.mk maps``, which also writes a congestion map from
the router's guides):

=============  ================  ================  ===============
region         free area (um2)   compact           base
=============  ================  ================  ===============
band           19,955            58.2%             43.3%
gap            4,695             47.1%             28.3%
channels       5,160             3.4%              3.4%
=============  ================  ================  ===============

The free area is the region less its macros and their halos, and the density
counts standard cells without taps after global routing's repair. The global
placement density is 0.70, above the band's figure, so that the placer packs
the band rather than pushing the lanes away from their pins. The placed
utilization limit of the floorplan check is 66%: the layout reaches 61.4%
with taps and repairs, and the rest leaves room for one more round of repair.

Pins
~~~~

The 752 bus pins share the 260.064 um core, 0.3458 um a pin, or 0.692 um on
each of M5 and M7. That is 14.4 M5 tracks or 10.8 M7 tracks a pin. The 74
north pins at 0.864 um need 63.9 um about the centre line, more than the gap,
so the outer pins of each end stand over the inner line buffers. Those pins
are on M5 and M7 and the SRAMs' obstructions stop at M4. The floorplan check
holds each pin to within half a track of its place at these pitches.

Power grid
~~~~~~~~~~

The straps are the base's. The workload power is about the base's and the
macros keep their area, so the current density in the cell regions is about
1.36 times the base's, and on the base's bump sites the drop on VSS reached
3.04% (run ``compact-ir-1``), with its peak at the south edge under the
FIFO column, 33 um from the nearest VSS bump. Each bump serves an area that
grows with the square of its pitch, so the drop from the bumps to the straps
falls about as that area. Three choices were laid out from the same netlist
and measured (runs ``compact-grid-1`` to ``-3``, ``runs/compact.rst``):

==============================================  ==========  ==========
grid                                            VDD         VSS
==============================================  ==========  ==========
base: 50 um bumps a rail, 0.8 um M9 straps      2.02%       3.04%
M9 straps 1.12 um wide                          1.77%       2.82%
bumps at 43.2 um on a 10.8 um strap pitch       2.47%       2.51%
bumps at 37.5 um, every third strap             1.39%       2.21%
==============================================  ==========  ==========

Bumps at 37.5 um (1.78 times as many sites) lower the worst rail by 27%. The
fall is less than the pitch alone would give, since part of the drop lies in
the via stacks and the M1 and M2 rails, which the bumps do not change. Wider
straps help little because the M8 mesh already carries the current across.
Bumps every third strap need no change to the straps, so the derivative keeps
the base's grid and puts the bump rows 37.5 um apart, VDD from 9.375 um above
the core's lower edge and VSS half a pitch up and across. On the final layout
the drop is 1.39% on VDD and 2.20% on VSS (signoff-compact-1).

Spare cells
~~~~~~~~~~~

The compact derivative carries spare cells for a later change made in metal
alone. ``flow/spare_cells.tcl`` places them in islands after global placement,
before detailed placement, scan stitching and the clock tree, and finds the
band, the gap, the channels, the halos and the macros from the database. The
islands stand on a grid of about 26 um across and 22 um up. The band below the
line buffers, 260.064 x 85.32 um, takes 10 columns of 26.006 um and 4 rows of
21.33 um. The gap between the line-buffer rows, 55.02 um wide, takes 2 columns
of 27.51 um and the same 4 rows. That gives 48 islands, 40 in the band and 8
in the gap. An island that would touch a halo, a channel or the hot area
behind the first decoder pixel-output pins (x = 185.0 to 195.0 um, y = 14 to
30 um) moves along its row by the least distance that clears it, at most a
quarter of the pitch. The four islands beside the spend SRAMs moved 3.9 to
4.5 um.

An island holds the mix that the two late changes used:

===========  =====  =================================================
cell         count  use
===========  =====  =================================================
NAND2x1      2      AND and OR terms, with an inverter
NOR2x1       2      AND of inverted terms
INVx1        2      polarity
AOI22x1      1      AND-OR terms, or a NOR2 with one pair tied low
OAI22x1      1      OR-AND terms, or a NAND2 with one pair tied low
XOR2x1       1      comparators and counters
BUFx2        1      hold and load repair
SDFHx1       1      a new register bit, on the scan chain of its clock
TIEHIx1      1      the island's own tie-high
TIELOx1      1      the island's own tie-low
===========  =====  =================================================

The cells are RVT of the smallest drive that the flow allows, as most of the
netlist is RVT. NOR2 and OAI22 inputs are tied high, all other data inputs
and the flip-flop's D low, so that every output is steady, and every gate
output is left open. The gates and tie cells are dont_touch, so that repair
neither sizes nor removes them. The flip-flops are left free, because the
tree builder stops on a dont_touch flip-flop, but are fixed once legalized,
since the repair after the clock tree otherwise moved one 3.5 um out of its
island. A spare flip-flop's clock, scan enable and scan input are connected as
any register's: its clock pin is on the port's net before the tree is built,
so it hangs on an ungated leaf, its scan enable on the nearest register's,
and the stitching puts it on a chain of its own clock. The gap's islands,
beside the ring node, hold a ring_clk flip-flop on the ring_clk chain, and
the band's a core_clk flip-flop on a core_clk chain. The 17 chains keep 997 or
998 flip-flops on core_clk and 195 on ring_clk.

The 13 cells of an island fill two rows of 2.7 um (1.43 um2), so the 624
spare cells take 68.6 um2, 0.15% of the core and 0.63% of the 99,046 placed
cells. The routed distance from a point to the nearest island is at most half
a column pitch plus half a row pitch: 13.0 + 10.7 = 23.7 um in the band and
13.8 + 10.7 = 24.4 um in the gap, whose columns are wider. It is more where an
island moved aside or a macro stands in the way. On the final layout no
standard cell in the band lies farther than 24.4 um from an island's centre
(Manhattan distance), and none in the gap farther than 24.9 um, at its east
side; 99% lie within 22.0 and 22.8 um. The figure does not follow detours
round the macros. A later change on core_clk at 937.5 MHz must budget the
wire of that reach on top of its gates. The floorplan check holds the islands
to this plan.

Metal revision
~~~~~~~~~~~~~~

The metal revision resets CARRY_CAP to 32 in the ring node's staging register
and both armed configurations, and adds REVISION at 0x09 (0x0001). It is made
by ``compact/metal.mk`` on the compact derivative's routed database, in
``build/compact/metal/``. The RTL patch ``eco/metal_rtl.patch`` goes onto the
compact derivative's patched copy, and its synthesis serves the equivalence
proof alone.

``eco/metal_gates.py`` maps the change onto spare gates. Each of the six
reset bits that change (bits 7 and 5 of the three registers) takes two gates
on the register's data input: a register whose reset value goes from 1 to 0
takes D AND rst_n (NAND2 and inverter), and one from 0 to 1 takes D OR NOT
rst_n (inverter and NAND2), from the nearest net of the ring reset's tree. Bit
0 of the read data takes seven gates. The read select (a data beat of a read
executed by this node) without the ring reset and the OR of address bits 7 to
4 exist as nets of the placed netlist, found by their function, and an AOI22
with its second pair on the low tie adds the reset to the select, which
synthesis folds into the register's last gate. Two NOR2 and two NAND2 decode
bits 3 to 0 as 1001 with the upper bits clear, an inverter takes the old data
input, and an OAI22 joins them as D OR (select AND address 9). The 19 gates come
from the island nearest to the register that they serve that still holds
every kind the function needs, so that each function is wired inside one
island. The script then simulates the ring node's 84 registers against the
synthesis of the patched RTL on random words, and on every value of the
registers and ports that the change reads, since random words all but never
make a read of 0x09. ``make -f compact/metal.mk gates-fault`` leaves the
REVISION gate off the read data and sees the simulation find it.

``eco/metal_stage.tcl`` connects the gates on the routed database, routes
only the nets whose pins changed, and stops if any cell was added, removed,
moved or resized. Fill stays as it is, and no signal wire reaches M8, so the
grid layers are untouched. Before the stage runs, ``scripts/fingerprint.py``
compares the rebuilt start with ``compact/base_fingerprint.txt``, a digest of
each base layer of the signed-off GDS (every layer below M2 and V1, with M1
taken from the cells and rails, as via cells add only enclosures inside them)
and of every instance's cell, place and orientation. A start that a new
router, an edited script or another thread count placed differently fails
there, before any metal is drawn on it.
