include = [
  "signoff/tulip_fbc.limits.toml", "signoff/tulip_fbc_eco.power.toml", "signoff/tulip_fbc.modes.toml",
  "signoff/tulip_fbc.common.toml",
  "signoff/tulip_fbc_$change.frozen.toml",
]
design = "build/eco/$change/design.json"
patience = 2

# The ECO revision is the last stage. -D change=eco1 -D stage=11_eco1 judges the first change alone.
[vars]
change = "eco2"
stage = "12_eco2"

[files]
synth = "build/eco/$change/project/build/synth/tulip_fbc.v"
def = "build/eco/layout/$stage.def"
gds = "build/eco/layout/$stage.gds"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400
