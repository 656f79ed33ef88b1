include = ["signoff/lorikeet_cca.limits.toml", "signoff/lorikeet_cca_common.toml"]
name = "lorikeet_cca"
design = "build/eco/src/design.json"

# RELEASE 1.2
# Release 1.1's routed database after the functional ECO. The reference netlist is the synthesis of the
# patched RTL, which make eco-rtl writes with its design description.
[files]
synth = "build/eco/synth/lorikeet_cca.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*_sdfhx1_*"]
reason = "release 1.2 is an ECO on release 1.1's routed database, rebuilt by make and held equal to run F6 by its digests, so its closure is not reopened; the clock tree counts the 52 spare flops as added, although their clock pins are tied low and load no clock net"
