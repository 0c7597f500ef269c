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

[frozen]
start = "build/flow/results/asap7/cioa/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
