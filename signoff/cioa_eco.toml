include = ["signoff/cioa.limits.toml", "signoff/cioa_common.toml"]
design = "design.json"
patience = 12

# A metal-only ECO's layout (make flow-eco ECO=NAME), against the release
# layout that it starts from
[vars]
eco = "rehearsal"

[files]
synth = "build/eco/$eco/synth/cioa.v"
def = "build/flow/results/asap7/cioa/eco_$eco/6_final.def"
gds = "build/flow/results/asap7/cioa/eco_$eco/6_final.gds"

# A patch adds its routes on M2 to M4 and joins nets that only gain pins
# where their wires lie, up to M6 in the rehearsal. Every new via on a cell
# pin is a VIA12, whose landing counts as a change of M1. The layers listed
# here must stay as the release has them, with the base layers.
[frozen]
start = "build/flow/results/asap7/cioa/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
