# Entiat-TMU sign-off of a metal-only ECO layout
#
# make eco-metal ECO=eco/NAME builds the layout from the signed-off base
# layout, and make eco-signoff ECO=eco/NAME runs this file with -D eco=NAME.
include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
name = "tmu-eco-$eco"
design = "design.json"

[vars]
eco = "drill"

# The ECO changes no RTL here, so its netlist is compared with the base's synthesis.
[files]
synth = "build/tmu/synth/tmu.v"
def = "build/tmu/eco-metal/$eco/tmu.def"
gds = "build/tmu/eco-metal/$eco/tmu.gds"

# A metal-only change keeps every cell of the base in its place, fill
# included, and the pins, their order, the outline and the clock tree. Only
# the wires of the nets that the change reconnects, and of their neighbours
# that the router moves, may differ.
[frozen]
start = "build/tmu/final/tmu.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO connects spare cells of the base layers and reroutes only metal and vias"
