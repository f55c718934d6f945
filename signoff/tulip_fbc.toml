include = ["signoff/tulip_fbc.limits.toml", "signoff/tulip_fbc.power.toml", "signoff/tulip_fbc.modes.toml", "signoff/tulip_fbc.common.toml"]
design = "design.json"
patience = 2

[files]
synth = "build/synth/tulip_fbc.v"
def = "build/layout/10_final.def"
gds = "build/layout/10_final.gds"
