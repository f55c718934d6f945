# Speed grade 8533: the ECO revision's function at a core clock of 937.5 ps, built by grade8533/grade.mk
include = [
  "signoff/tulip_fbc_8533.limits.toml", "signoff/tulip_fbc_8533.power.toml", "signoff/tulip_fbc_8533.modes.toml",
  "signoff/tulip_fbc.common.toml",
]
design = "$root/design.json"
patience = 2

# the grade's build folder; CI builds it in build/ci/8533 (-D root=build/ci/8533)
[vars]
root = "build/8533"

[files]
synth = "$root/synth/tulip_fbc.v"
def = "$root/layout/10_final.def"
gds = "$root/layout/10_final.gds"
