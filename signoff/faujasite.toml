include = "signoff/faujasite-common.toml"
design = "design.json"

[files]
synth = "build/faujasite/1_synth/faujasite.v"
def = "build/faujasite/final/faujasite.def"
gds = "build/faujasite/final/faujasite.gds"
