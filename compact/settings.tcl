# Layout settings of the compact derivative, sourced after flow/settings.tcl. The slot is a die of
# 268.704 x 179.28 um around a core of 260.064 x 170.64 um; what differs from the base grade is set here,
# each with its reason.

# floorplan
# The slot is fixed, whatever a later netlist's area gives. The ECO revision's synthesized cells
# (11,566 um2) and the macros (13,062 um2) start at 55.5% of it.
set frozen_core_size {260.064 170.64}
set target_utilization 0.555

# power grid
# The base's grid with its 50 um bumps dropped 3.04% on VSS here. Bumps every three M9 straps (37.5 um a
# rail) feed 1.78 times as many sites and took the peak to 2.21%; straps 1.4 times as wide took it only
# to 2.82%, and bumps at 43.2 um on a 10.8 um strap pitch to 2.51%.
set bump_pitch 37.5

# placement
# The band below the line buffers runs at 58% of its free area once placed and the gap between the
# line-buffer rows at 47%. The density goal stays above the band's, so that the lanes keep to their pins.
set place_density 0.70
set placed_utilization_limit 0.66

# spare cells
# Islands for a later change in metal alone, placed after global placement on a grid over the band and the
# gap, clear of the channels, the halos and the hot area behind the first decoder pixel-output pins (x from
# those pins, y in um). The ring node sits in the gap, so the gap's islands take a ring_clk flip-flop.
set spare_pitch {26.0 22.0}
set spare_cells {nand2 NAND2x1 2 nor2 NOR2x1 2 inv INVx1 2 aoi22 AOI22x1 1 oai22 OAI22x1 1 xor2 XOR2x1 1 buf BUFx2 1
  flop SDFHx1 1 tiehi TIEHIx1 1 tielo TIELOx1 1}
set spare_flavour R
set spare_clocks {band core_clk gap ring_clk}
set spare_hot_area {dec_pix_data[10] dec_pix_data[39] 14.0 30.0}
# 10 x 4 sites over the band and 2 x 4 over the gap
set spare_islands 48
