include = ["signoff/lorikeet_cca_2ch.limits.toml", "signoff/lorikeet_cca_common.toml"]
name = "lorikeet_cca_2ch"
design = "build/2ch/src/design.json"

# TWO-CHAIN PART
# Release 1.2's RTL at one lane, with the top renamed and LANES = 1 from the design description's define.
[files]
synth = "build/2ch/synth/lorikeet_cca_2ch.v"
def = "build/2ch/flow/final.def"
gds = "build/2ch/flow/final.gds"

# OUTLINE
# 56% starting utilisation of the first synthesis, 1.49:1, as the block measures it (the specification's
# section Two-chain part, Outline): die 272.646 x 182.520 um.
[[goal]]
figure = "die_area_um2"
max = 49764

# POWER
# The plan's estimate at one lane is about 145 mW in the sustained workload, from release 1.1's figures by
# unit (the specification's section Two-chain part).
[[goal]]
figure = "power_mw"
max = 150
