include = ["signoff/lorikeet_cca.limits.toml", "signoff/lorikeet_cca_common.toml"]
design = "design.json"

# RELEASE 1.1
# As signed off. make rebuilds this layout, which is the start of release 1.2's ECO.
[files]
synth = "build/synth/lorikeet_cca.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
