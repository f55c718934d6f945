# Metal revision of the compact derivative: the reset value of the carry cap and the REVISION register,
# made in metal on the compact derivative's routed database by compact/metal.mk
include = [
  "signoff/tulip_fbc_compact.limits.toml", "signoff/tulip_fbc_compact.power.toml", "signoff/tulip_fbc.modes.toml",
  "signoff/tulip_fbc.common.toml",
]
design = "$root/metal/design.json"
patience = 2

[vars]
root = "build/compact"
stage = "11_metal"

[files]
synth = "$root/metal/project/build/synth/tulip_fbc.v"
def = "$root/metal/layout/$stage.def"
gds = "$root/metal/layout/$stage.gds"

# The change connects spare gates that the compact derivative placed, so its masks below the first metal,
# its cells and their places, its pins and its clock tree are those of the signed-off start. The grid
# layers M8 and M9 and the vias on either side of M8 stay as they are too.
[frozen]
start = "$root/layout/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "V8", "M9", "V7"]
reason = "a metal-only change on the compact derivative's signed-off layout: spare gates are connected, no cell is added, moved or resized"

[[goal]]
figure = "metal_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
