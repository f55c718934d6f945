Spare cells and the metal revision
==================================

The compact derivative (``runs/compact.rst``) was laid out again with spare
cells, signed off again, and taken as the start of its metal revision, which
resets CARRY_CAP to 32 and adds REVISION at 0x09 in metal alone. Every layout
ran with 8 threads, and the sign-off runs with 7 and 6 jobs side by side.

Spare-cell layouts
------------------

``flow/spare_cells.tcl`` places 48 islands of 13 cells (624 cells, 68.6 um2)
after global placement, from the same synthesized netlist and the same
global placement as compact-2, so each attempt differs from compact-2 only
from detailed placement on. A rebuild without spares reproduced compact-2
byte for byte. Three attempts differed in what the spares were allowed to do
once placed:

===============  =====================================  =============  ==============================
run              spare cells after legalization          setup (SS)     outcome
===============  =====================================  =============  ==============================
compact-spare-1  gates and flip-flops free               +21.2 ps       a spare flip-flop moved 3.5 um
                                                                        out of its island in the
                                                                        repair after the tree; the
                                                                        floorplan check failed it
compact-spare-2  gates and flip-flops fixed              +19.8 ps       core insertion delay 336 to
                                                                        366 ps
compact-spare-3  flip-flops fixed, gates free            +9.8 ps        kept
===============  =====================================  =============  ==============================

With the spare gates fixed, the tree's core insertion delay was 336 to 366 ps
each time the tree alone was built again on one placement, against 264 to
296 ps with them free and 269 to 281 ps in compact-2, so compact-spare-3 was
kept for its tree, which stays near compact-2's. Its setup loss is not the
spares' doing: the worst division paths' cells move less than 1 um against
compact-2 and no spare sits on them, but the placement repair built them
differently (a chain of four buffers worth 94 ps on one decoder division path,
and a capture flip-flop in RVT rather than LVT on another, 26.4 ps of setup
time against 13.1 ps). The division slacks at placement swing with any small
change: 55.8 and 51.8 ps without spares, 32.9 and 39.0 ps with them, and 47.6
and 28.7 ps with the band's islands alone. A route repair margin of 25 ps,
tried once, resized 66 cells and reached +10.4 ps, and was not kept.

compact-spare-3 against compact-2, the flow's own figures:

==============================================  ===================  ===================
figure                                          compact-2            compact-spare-3
==============================================  ===================  ===================
placement setup (ideal clocks), SLVT            +29.6 ps, 6.8%       +29.9 ps, 7.1%
global route edges over the adjusted capacity   60, all with free    83, all with free
                                                tracks               tracks, no overflow
global route worst setup                        +21.8 ps             +9.0 ps (decoder
                                                                     division)
band / gap density                              58.2% / 47.1%        58.4% / 46.3%
final setup SS / hold FF                        +29.7 / +9.4 ps      +9.8 / +8.0 ps
final hold SS / setup FF                        +20.6 / +318.1 ps    +25.3 / +292.3 ps
detailed route violations, antennas             0, 0                 0, 0
placed cells                                    98,706               99,046
==============================================  ===================  ===================

The congestion map (``runs/compact_spares_congestion.png``, ``make -f
compact/compact.mk maps``) looks as compact-2's, with its one hot area behind
the first decoder pixel-output pins (worst gcell 155% of its tracks at
(186.1, 23.1) um by the map's estimate), no router edge is over capacity
east of x = 195 um, and no spare net is in the router's congestion report. At
global route the worst paths by class moved from 29.3 to 9.8 ps (encoder
division), 29.8 to 9.0 ps (decoder division), 58.1 to 69.5 ps (parser, other)
and 142.7 to 124.7 ps (packer words). The floorplan check passed 27 of 27 on
the placed layout and 28 of 28 on the routed one::

  PASS spare islands: 48 islands (40 in the band, 8 in the gap), 48 expected, 624 spare cells, 0 without the mix of 13 cells
  note spare reach: ... band 24.4 um at most, 22.0 um for 99% of 80827 cells; gap 24.9 um at most, 22.8 um for 99% of 15935 cells
  PASS spare ties: 1056 data inputs on their island's own tie cells, 0 elsewhere, 480 of 480 gate outputs open
  PASS spare flops: 48 spare flip-flops, 40 on core_clk, 8 on ring_clk, 48 from their port without a clock gate; on chains of their own clock: 48 of 48, 17 chains traced, 16 on core_clk of 997 to 998 flip-flops, 1 on ring_clk of 195 to 195 flip-flops

The ring chain now starts and ends on spare flip-flops. The placed netlist
with spares is equivalent to the patched RTL (``make -f compact/compact.mk
equivalence-placed``), and ``make -f compact/compact.mk checks`` and
``floorplan-fault`` pass, the latter with its two new faults (a missing
island fails "spare islands", an untied input "spare ties").

Run signoff-compact-2
---------------------

``make -f compact/compact.mk signoff SIGNOFF_FLAGS="--record -j 7"`` judged
compact-spare-3 at commit 4aa32d8's settings and ended::

  SIGNOFF PASS tulip_fbc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 17 figures to ``runs/signoff.csv``. Against signoff-compact-1:

=============================  ========================  ========================
figure                         signoff-compact-1         signoff-compact-2
=============================  ========================  ========================
setup, func at SS              +36.5 ps                  +14.5 ps
hold, func and shift at FF     +7.8 ps                   +7.1 ps
port registers SS / TT / FF    38.4 / 23.3 / 15.2 ps     19.1 / 13.0 / 12.8 ps
clock slew at TT               29.9 ps                   31.2 ps
static drop VDD / VSS          1.39% / 2.20%             1.30% / 2.23%
workload power at TT           101.7 mW                  101.2 mW
placed cells, SLVT             98,706, 6.9%              99,046, 5.9%
scan flip-flops                16,105                    16,153
=============================  ========================  ========================

The worst setup path is now the encoder's budget loop into the allocator's
``length_sum_q`` (+14.5 ps), and the worst hold a compressed input bit into
the decoder's input register (+7.1 ps at FF). The testbench passed 16 of 16
runs, coverage 958 of 958 lines and 488 of 489 branches, the mutants 30 of 30
and 19 of 20 in control, the gate-level runs 24 of 24, and the rtl check
proved 16,135 of 16,147 registers' next states, leaving 12 of 50,532 compare
points (the allocators' ``nominal_after_q`` bits) to its random cycles. The
deck ran on 98 of the die's 486 windows.

Fingerprint
-----------

``make -f compact/metal.mk fingerprint`` wrote ``compact/base_fingerprint.txt``
from compact-spare-3's GDS and DEF: 20 base layers and 214,922 instances, in
25 s. ``fingerprint-check`` passes on the same layout. ``fingerprint-fault``
failed as it should on ``_088147_`` moved one site ("instances differ"), on a
gate shape of a DECAPx10 moved one unit ("layer 7/0 differs"), on a missing
GDS and on a file without layer lines. The layout of release 1.3's compact
derivative, held against the new fingerprint, fails on 18 of 20 layers and on
its instances (214,346 against 214,922).

Run metal-1
-----------

``make -f compact/metal.mk metal equivalence record`` copied the signed-off
database once its fingerprint matched, mapped the change and ran the stage.
``eco/metal_gates.py`` found the read select's complement and the OR of
address bits 7 to 4 among the placed nets, took 18 gates from four islands in
the gap, and its simulation of the ring node's 84 registers against the
patched RTL's synthesis found none that differs. That simulation ran on
random words alone then. With the REVISION gate left off the read data it
still found no difference, since random words all but never read 0x09, so it
now also sweeps every value of the 13 ring registers, the ring reset's
synchronizer and the three ports that the change reads. Swept, it finds the
fault (``make -f compact/metal.mk gates-fault``: 1 differs,
``u_ring.data_reg[0]``) and still passes the edit of metal-1, which it writes
again unchanged. The stage connected 56 pins,
routed the 38 nets whose pins changed in 42 s with no violation, and changed
no cell. Its record (``build/compact/metal/layout/11_metal_record.txt``):

============================  ========================  ============  ===========================
gate of the change            spare cell                new net (um)  register
============================  ========================  ============  ===========================
carry_cap_7_n, carry_cap_7    gap_2_1 nand2_1, inv_0    0.70, 15.01   carry_cap[7]
carry_cap_5_data_n,           gap_2_1 inv_1, nand2_0    0.43, 11.48   carry_cap[5]
carry_cap_5
enc_carry_cap_7_n,            gap_2_0 nand2_1, inv_1    0.16, 16.45   enc_carry_cap[7]
enc_carry_cap_7
enc_carry_cap_5_data_n,       gap_2_0 inv_0, nand2_0    0.43, 18.32   enc_carry_cap[5]
enc_carry_cap_5
dec_carry_cap_7_n,            gap_1_1 nand2_1, inv_0    0.49, 26.26   dec_carry_cap[7]
dec_carry_cap_7
dec_carry_cap_5_data_n,       gap_1_1 inv_1, nand2_0    0.47, 27.49   dec_carry_cap[5]
dec_carry_cap_5
revision_a0_a3,               gap_3_0 nor2_1, nand2_1,  1.04, 0.29,   data_reg[0]
revision_a1_a2,               nor2_0, nand2_0, inv_1,   0.63, 1.82,
revision_a1_a2_upper_clear,   oai22_0                   0.65, 16.87
revision_address_n,
revision_data_n,
revision_data
============================  ========================  ============  ===========================

The longest new net, 27.5 um, runs from the island at (146.5, 121.2) um to
the decoder's armed cap register. Nineteen existing nets were routed again:
the seven registers' old data inputs, which the gates now read, four address
register outputs, the OR of the upper address bits, the read select's
complement, the ring reset's net (39.2 to 87.1 um) and five tie nets. The
tie-high net of island gap_3_0 lost its last load to the OAI22 and now drives
nothing. The changed registers' paths::

  u_ring.carry_cap[7]$_SDFFE_PP1P_ setup 4504.7 ps slow, hold 64.4 ps fast
  u_ring.carry_cap[5]$_SDFFE_PP0P_ setup 4501.6 ps slow, hold 54.4 ps fast
  u_ring.enc_carry_cap[7]$_SDFFE_PP1P_ setup 4464.5 ps slow, hold 84.0 ps fast
  u_ring.enc_carry_cap[5]$_SDFFE_PP0P_ setup 4452.0 ps slow, hold 73.8 ps fast
  u_ring.dec_carry_cap[7]$_SDFFE_PP1P_ setup 4446.1 ps slow, hold 92.4 ps fast
  u_ring.dec_carry_cap[5]$_SDFFE_PP0P_ setup 4428.8 ps slow, hold 85.7 ps fast
  u_ring.data_reg[0]$_SDFF_PP0_ setup 4475.5 ps slow, hold 60.0 ps fast

No hold was missed, so no spare buffer was needed. The whole design's slack
did not move (setup +9.8 to +9.9 ps at SS, hold +8.0 ps at FF). The GDS
layers that differ from the start are M1 (the via cells' enclosures), V1 to
V6 and M2 to M7; the device layers, V0, V7, M8, V8 and M9 are equal, and so
are the labels and pins of M5, M7 and M9::

  layers that differ: M1/0 M2/0 V1/0 V2/0 M3/0 V3/0 M4/0 V4/0 M5/0 V5/0 M6/0 V6/0 M7/0 (13 of 43)

The first proof of the stage's netlist against the patched RTL ended
inconclusive after its 1,200 s budget ("no relation between the registers was
found"). Synthesis names a register after its reset value, so the six
registers whose reset value changed carry their old names in the layout
(``u_ring.carry_cap[7]$_SDFFE_PP1P_`` against ``..._PP0P_``). The same proof
of the compact derivative's final netlist, with its spare flip-flops on the
chains, passed in 4 minutes, and so did that of a copy of the metal
netlist with the six registers named as the patched synthesis names them.
``eco/register_names.py`` now writes that copy, and ``make -f
compact/metal.mk equivalence`` proved it equivalent (exit 0) in 4 minutes.
The layout keeps its names, since a renamed cell is a removed one to the
frozen check. The sign-off command's equiv check passed on the stage's own
netlist.

The own checks passed on the stage (``make -f compact/metal.mk checks``):
scan shift through the 17 chains, the four-state run, SLVT 5.9% of 99,046
cells, port registers within 53 ps at SS, TT and FF, and the floorplan check
28 of 28, its ties item reading "18 used by a later change and connected".
``make -f compact/metal.mk floorplan-fault`` fails that item on a cell list
that names an unused spare as used.

Run signoff-compact-metal-1
---------------------------

``make -f compact/metal.mk signoff SIGNOFF_FLAGS="--record -j 6"`` judged
metal-1, side by side with signoff-compact-2, and ended::

  SIGNOFF PASS tulip_fbc_compact_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote its 18 figures to ``runs/signoff.csv``. Its frozen check against the
compact derivative's signed-off DEF found no change in the ports, pins, pin
order, outline, clock tree, placement, base layers, M8, V8, M9 or V7, and its
goal ``metal_cells`` (cells added, removed, moved and resized) is 0. The
equiv check proved 16,147 of 16,147 registers' next states equal to the
patched RTL's synthesis, and the rtl check 16,137 of 16,147 equal to the
patched RTL, leaving 10 of 50,532 compare points (``nominal_after_q``) to its
random cycles. The figures are the derivative's but for the change:

=============================  ========================  ===========================
figure                         signoff-compact-2         signoff-compact-metal-1
=============================  ========================  ===========================
setup, func at SS              +14.465 ps                +14.496 ps
hold, func and shift at FF     +7.124 ps                 +7.107 ps
setup, shift at SS             +4.433 ns                 +4.403 ns
static drop VDD / VSS          1.30% / 2.23%             1.30% / 2.23%
workload power at TT           101.17 mW                 101.17 mW
wire length                    665,010 um                665,450 um
testbench                      16 of 16                  16 of 16
coverage, lines / branches     958 of 958 / 488 of 489   959 of 959 / 489 of 490
mutants, all / control         30 of 30 / 19 of 20       30 of 30 / 19 of 20
gate-level runs                24 of 24                  24 of 24
=============================  ========================  ===========================

The shift-mode setup figure is a path from ``ring_in_valid`` into bit 14 of
the ring node's read data. Its read select now also drives the REVISION gate
over 21 um of new wire, which makes it 30 ps slower, against a 100 MHz
period. The
synthesized cell count of the patched RTL is 84,416, against 84,041 for the
derivative's; that netlist serves the proofs alone, and the layout keeps the
derivative's 99,046 cells.

Hand-off
--------

``make handoff-compact handoff-compact_metal`` wrote both sets from this
build and read them back: the GDS with its top cell and 828 pin labels, the
abstract's 826 signal pins against the SS, TT and FF models, and the netlist
with each mode's constraints and the extraction at SS, all passing. The
compact set adds ``tulip_fbc_spare_cells.txt`` (48 islands, 624 cells) and
the fingerprint, and the metal set the change's script, edit and patches,
its equivalence proof and its run record.

Run rebuild-14
--------------

From a clean checkout of commit be84bab, ``make -j2`` of the base's final
DEF and GDS, its power sources and the ECO, grade, compact and metal layouts
(the prerequisites of ``make signoff``, without its sign-off runs and own
checks) took 16.4 minutes. The compact derivative's rebuilt layout matched
the fingerprint before the metal stage ran::

  PASS fingerprint: 20 base layers and 214922 instances equal to compact/base_fingerprint.txt

and its DEF and GDS, and the metal revision's DEF, GDS, netlist and
extraction, equal those that signoff-compact-2 and signoff-compact-metal-1
judged, byte for byte. The metal stage's simulation found no differing
register, its proof passed again (exit 0), and its record was the same.
``make compare-release RELEASE_BUILD=`` release 1.3's build passed: the base,
ECO and grade DEF and netlists and the grade's GDS equal byte for byte, the
base's and ECO revision's GDS record for record, and with ``cmp`` byte for
byte too. ``make handoff`` then wrote and read back all five sets
in 27 minutes, every check passing, the grade's abstract equal to the
base's in size and pins.

Release runs on the clean build
-------------------------------

In rebuild-14's build, one after the other, ``signoff run
signoff/tulip_fbc_compact_metal.toml --release -j 14`` (signoff-compact-metal-2)
and ``signoff run signoff/tulip_fbc_compact.toml -D root=build/compact
--release -j 14`` (signoff-compact-3) took 32 minutes each and ended::

  SIGNOFF PASS tulip_fbc_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tulip_fbc_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

as release runs, their record checks passing 20 of 20 and 19 of 19 against
the figures that signoff-compact-metal-1 and signoff-compact-2 wrote. The own
checks were not run on that build; its layouts are those on which they
passed. The base, ECO and grade configurations were not judged again there.
