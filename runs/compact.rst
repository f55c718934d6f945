Compact derivative: layouts in the slot and sign-off
====================================================

The compact derivative is the ECO revision's RTL (the frozen RTL of commit
3fb8607 with both changes' patches from ``eco/``) synthesized at 1,066.7 ps
with the base's func constraints and laid out by ``make -f
compact/compact.mk`` in ``build/compact/`` on a die of 268.704 x 179.28 um.
Synthesis gave 84,041 cells, 11,565.5 um2 of them standard cells, and the
synthesized netlist is proved equal to the patched RTL (``make -f
compact/compact.mk equivalence``: EQUIVALENT, exit 0, 79 s). The floorplan
printed::

  floorplan: cells 11565.5 um2, macros 13061.7 um2, core 260.06 x 170.64 um, die 268.70 x 179.28 um, utilization 55.5%
  pins: 752 on the south edge at 0.346 um, 0.692 um on each of M5 M7

Each attempt was judged at global routing with the router's overflow, the
congestion map and the band's density (``make -f compact/compact.mk maps``),
the worst setup path of each class at SS (``make -f compact/compact.mk
path-classes``), and, since the drop needs routed wires for its extraction,
the sign-off ir check on the routed layout. Every layout ran with 8 threads
except the grid comparisons, which ran with 4.

Run compact-1
-------------

The first layout kept the base's arrangement, scaled to the slot by the same
floorplan rules, the base's grid and bump sites, and a global placement
density of 0.70, above the band's expected 61 to 66%. Placement met the
period with ideal clocks (+29.6 ps, 6.8% SLVT, 59.9% of the core). After the
tree, setup was +29.1 ps and hold +6.6 ps at FF.

Global routing ended with 60 gcell edges above the adjusted capacity, each
with free tracks, so no overflow (the base's routing had 121). The band below
the line buffers ran at 58.2% of its free area and the gap between the
line-buffer rows at 47.1%, against 43.3% and 28.3% in the base:

==========  =================  =============  =============
region      free area (um2)    cells (um2)    density
==========  =================  =============  =============
band        19,955             11,618         58.2%
gap         4,695              2,212          47.1%
channels    5,160              176            3.4%
==========  =================  =============  =============

The placer put 16% of the cells in the gap, mostly the two allocators, the
encoder's word assembly, the decoder's FIFO control and the configuration
logic, so the band stayed below the planned figure. The congestion map
(``runs/compact_congestion.png``, each gcell's guide demand against its
tracks at an adjustment of 0.25) shows one hot area, about 10 x 16 um at
x = 185 to 195 um, y = 14 to 30 um, behind the first decoder pixel-output
pins, filled with generated mux logic (AO332, AO21, OR2). The router's own
report has its worst edges there (capacity 19, usage 21), and it routed them
without overflow. Detailed routing ended with no violation.

Worst setup path of each class at SS after global routing, propagated
clocks::

  division, encoder (division_phase_q to partial_q)        29.3 ps
  division, decoder (division_phase_q to partial_q)        29.8 ps
  encoder budget loop (carry_q)                           241.6 ps
  decoder budget loop (parser carry)                      111.3 ps
  parser pointer loop (offset)                            154.5 ps
  parser, other registers                                  58.1 ps
  packer merge levels (pairs, quads, section)             197.7 ps
  packer words                                            142.7 ps
  from SRAM read data                                     557.9 ps
  from input ports                                        105.9 ps
  to output ports                                         122.6 ps
  whole design                                             21.8 ps  u_dec.u_line_buffer.window_q[50] -> u_dec.rice_parameter[22]

The routed layout gave +29.7 ps setup at SS and +9.4 ps hold at FF in the
flow's report. Sign-off's slack and electrical checks passed on it (36 of 36
and 13 of 13 items, run compact-timing-1, whose clocks check was stopped
unfinished once compact-2 was under way). Its ir check failed (run
compact-ir-1)::

  drop/VDD: 2.0203 % (at most 3), 14.1 mV at hold24079 (124.281, 42.93)
  fail drop/VSS: 3.0383 % (at most 3), 21.3 mV at clkbuf_leaf_270_core_clk (133.569, 9.72)

The VSS peak lies at the south edge under the FIFO column, 33 um from the
nearest VSS bump, where the plan expected it. It is 3.04% rather than the
3.7% estimated, because the placer spread the cells into the gap.

Grid choices, runs compact-grid-1 to -3
---------------------------------------

Three grids were laid out from the same netlist and judged by the ir check
of each routed layout. The wider straps and the new bump sites left the
global routes' setup at compact-1's +21.8 ps, and every layout routed with no
overflow and no router violation. The 10.8 um strap pitch moved the via
stacks, and its setup at global routing was +12.7 ps.

==============  ==============================================  ==========  ==========
run             grid                                            VDD         VSS
==============  ==============================================  ==========  ==========
compact-ir-1    base: bumps 50 um a rail, M9 straps 0.8 um      2.02%       3.04%
compact-grid-1  bumps 43.2 um on a 10.8 um M9 strap pitch       2.47%       2.51%
compact-grid-2  M9 straps 1.12 um wide, bumps 50 um             1.77%       2.82%
compact-grid-3  bumps 37.5 um, every third strap                1.39%       2.21%
==============  ==============================================  ==========  ==========

Bumps at 43.2 um needed a strap pitch of 10.8 um to land on their straps, and
the new columns left the encoder FIFO's clock buffer farther from a VDD bump,
so VDD rose while VSS fell by 17%. Straps 1.4 times as wide took 7% off VSS,
since the M8 mesh already carries the current across. Bumps every third
strap, 1.78 times as many sites, took 27% off the worst rail, the only choice
with at least 26% less, and they leave the straps as they are.

Run compact-2
-------------

``compact/settings.tcl`` sets the bump pitch to 37.5 um. The bump sites do
not enter placement or routing, so the layout came out byte for byte as
compact-1's (DEF and GDS compared with ``cmp``), and its global routes,
congestion map, band densities and worst paths are compact-1's. Only the bump
sites and the power sources in ``signoff/tulip_fbc_compact.power.toml``
changed. No third attempt was needed.

Sign-off, run signoff-compact-1
-------------------------------

``signoff run signoff/tulip_fbc_compact.toml --record -j 14`` on the layout
of compact-2 took 45 minutes and ended::

  SIGNOFF PASS tulip_fbc_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the derivative's 17 figures to ``runs/signoff.csv`` (its record
check was not applicable, since none were recorded before). Lines from its
report::

  setup/func/SS: 0.036462 ns, u_dec.u_line_buffer.window_q[140] to u_dec.rice_parameter[46]
  hold/func/FF: 0.007807 ns, u_enc.u_line_buffer.held_segment_q[57] to held_segment_q[8]/SI
  setup/shift/SS: 4.4317 ns
  port_skew/func/SS/core_clk: 0.038399 ns (at most 0.053335), 0 of 1335 port registers over
  slew/func/TT: 29.859 ps (at most 60)
  drop/VDD: 1.393 % (at most 3), 9.75 mV at u_dec_u_allocator_u_spend_memory_u_macro_clock_buffer (173.016, 88.29)
  drop/VSS: 2.2047 % (at most 3), 15.4 mV at clkbuf_leaf_270_core_clk (133.569, 9.72)
  total: 101.7 mW on the run test=workload, mode func, corner TT
  die_area_um2: 48173 (at most 48200)
  bench_enc_line_cycles 256, bench_dec_line_cycles 256, bench_dec_latency_cycles 10

The drop on VSS fell from 3.04% with the base's bump sites to 2.20%, 27% less,
with its peak at the same clock buffer under the FIFO column. The bench
passed 16 of 16 runs, coverage 958 of 958 lines and 488 of 489 branches,
mutants 30 of 30 and 19 of 20 in control (the ECO revision's survivor, the
decoder allocator's reset held off), and the gate-level runs 24 of 24 on the
synthesized and final netlists. The rtl check proved 50,480 of 50,490 compare
points and left the allocators' ``nominal_after_q`` bits 0 to 4 to its random
cycles, as for the ECO revision. DRC ran on 98 of the die's 486 windows and
judged no marker; 71,233 markers in 17 rules that stock blocks also break were
not judged.

Run against the before and after:

=================================  ==================  ==================
figure                             compact-1           signoff-compact-1
                                   (base's bumps)      (37.5 um bumps)
=================================  ==================  ==================
setup, func, SS                    +29.7 ps (flow)     +36.5 ps
hold, FF                           +9.4 ps (flow)      +7.8 ps
static drop, VDD / VSS             2.02% / 3.04%       1.39% / 2.20%
band / gap density                 58.2% / 47.1%       58.2% / 47.1%
router overflow at global routing  none                none
=================================  ==================  ==================

The project's own checks on the final layout (``make -f compact/compact.mk
checks``, 64 s) passed: all 17 chains shift their pattern through, the
four-state run keeps the 9 control outputs known, SLVT is 6.9% of 98,706
cells, port registers stand within 36.4, 21.8 and 14.0 ps of the mean clock
arrival at SS, TT and FF (limit 53 ps), and the floorplan check passed 24 of
24 items, with 61.4% placed against its 66% limit. ``make -f
compact/compact.mk floorplan-fault`` plants a grown die, a bus pin moved
0.1 um, two north pins swapped and a chain missing, and the check fails on
each. ``make handoff-compact`` built the derivative's views and read them
back (8 minutes): the GDS at 268.704 x 179.28 um with labels for all 828 pins,
the abstract with the models' pins, and each mode's constraints with the
extraction at SS (setup 30.5 ps, hold 20.6 ps in func).

Not run or not checked
----------------------

* The grid comparisons ran with 4 layout threads, so their placements differ
  slightly from the 8-thread layout; the final drop is the sign-off run's.
* The congestion map counts each guide as one track in every gcell that it
  crosses, so it overstates crowding where guides only pass a pin or a via.
  It is read for where the demand lies, and the router's own overflow for
  whether it fits.
* The hand-off set was built and read back on this layout (``make
  handoff-compact``); a clean-checkout ``make signoff`` of the four
  configurations was not part of these runs.
