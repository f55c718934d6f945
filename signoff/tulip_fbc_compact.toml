# Compact derivative: the ECO revision's function at the base grade's clock in a smaller slot, built by
# compact/compact.mk
include = [
  "signoff/tulip_fbc_compact.limits.toml", "signoff/tulip_fbc_compact.power.toml", "signoff/tulip_fbc.modes.toml",
  "signoff/tulip_fbc.common.toml",
]
design = "$root/design.json"
patience = 2

# the derivative's build folder and judged stage; CI builds it in build/ci/compact (-D root=build/ci/compact)
[vars]
root = "build/compact"
stage = "10_final"

[files]
synth = "$root/synth/tulip_fbc.v"
def = "$root/layout/$stage.def"
gds = "$root/layout/$stage.gds"
