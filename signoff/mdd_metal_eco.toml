include = "signoff/mdd.common.toml"
name = "mdd-eco-$change"
# the trials are signed off on the release's design description; their checks need no testbench
design = "design.json"

[vars]
change = "revision"

# the change's own synthesis, and its layout from the metal-only ECO stage
[files]
synth = "build/eco/$change/syn/mdd.v"
def = "build/pnr/results/asap7/mdd/$change/$change.def"
gds = "build/pnr/results/asap7/mdd/$change/$change.gds"

# A metal-only change keeps every cell where it is, fill included, and the supply layers as released; it may
# change M1 to M7 and V1 to V6.
[frozen]
start = "build/pnr/results/asap7/mdd/base/7_eco.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9", "V9"]
