include = ["signoff/srm_top.limits.toml", "signoff/srm_top.bumps.toml", "signoff/srm_top.common.toml"]
design = "design.json"

[files]
synth = "build/srm_top/1_synth.v"
odb = "build/srm_top/10_final.odb"
gds = "build/srm_top/srm_top.gds"
