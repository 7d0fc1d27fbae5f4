# Entiat-TMU sign-off of a change in metal on the base layers

# make eco-rtl and make eco-synth patch and synthesize a copy of rtl/ for the
# change, and make eco-metal connects its spares on the routed base. Name the
# change with -D eco=NAME, as make eco-signoff ECO=eco/NAME does.
include = ["signoff/tmu.limits.toml", "signoff/tmu.common.toml"]
design = "build/tmu/eco-rtl/$eco/design.json"

[vars]
eco = "none"

[files]
synth = "build/tmu/eco-rtl/$eco/synth/tmu.v"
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
