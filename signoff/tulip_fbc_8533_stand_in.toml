# Stand-in testbench of speed grade 8533 on the grade's RTL and netlists: the locked testbench with its
# split_config run's decoder output slowed, run by make -f grade8533/grade.mk stand-in with
# --only design,bench,coverage,mutants,gatesim. The grade's own configuration is tulip_fbc_8533.toml.
include = [
  "signoff/tulip_fbc_8533.limits.toml", "signoff/tulip_fbc_8533.power.toml", "signoff/tulip_fbc_8533.modes.toml",
  "signoff/tulip_fbc.common.toml",
]
design = "$root/stand_in/design.json"
patience = 2

[vars]
root = "build/8533"

[files]
synth = "$root/synth/tulip_fbc.v"
def = "$root/layout/10_final.def"
gds = "$root/layout/10_final.gds"
