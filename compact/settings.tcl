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
