include = "signoff/faujasite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/faujasite/1_synth/faujasite.v"
def = "build/faujasite/final/faujasite.def"
gds = "build/faujasite/final/faujasite.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
