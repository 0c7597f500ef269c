include = "signoff/cioa.limits.toml"
design = "design.json"

# The flat layout with its fill holds over 200,000 instances, so every tool
# gets three times its usual time
patience = 3

[files]
synth = "build/flow/results/asap7/cioa/base/1_2_yosys.v"
def = "build/flow/results/asap7/cioa/base/6_final.def"
gds = "build/flow/results/asap7/cioa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cioa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cioa_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Power at the workload's activity. The chiplet's grid lands on each M9 strap
# of the block where its own straps cross, every 43.2 um up the core.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 7.56, 23.76], ["M9", 7.56, 66.96], ["M9", 7.56, 110.16],
  ["M9", 29.16, 23.76], ["M9", 29.16, 66.96], ["M9", 29.16, 110.16],
  ["M9", 50.76, 23.76], ["M9", 50.76, 66.96], ["M9", 50.76, 110.16],
  ["M9", 72.36, 23.76], ["M9", 72.36, 66.96], ["M9", 72.36, 110.16],
  ["M9", 93.96, 23.76], ["M9", 93.96, 66.96], ["M9", 93.96, 110.16],
  ["M9", 115.56, 23.76], ["M9", 115.56, 66.96], ["M9", 115.56, 110.16],
  ["M9", 137.16, 23.76], ["M9", 137.16, 66.96], ["M9", 137.16, 110.16],
  ["M9", 158.76, 23.76], ["M9", 158.76, 66.96], ["M9", 158.76, 110.16],
  ["M9", 180.36, 23.76], ["M9", 180.36, 66.96], ["M9", 180.36, 110.16],
  ["M9", 201.96, 23.76], ["M9", 201.96, 66.96], ["M9", 201.96, 110.16],
  ["M9", 223.56, 23.76], ["M9", 223.56, 66.96], ["M9", 223.56, 110.16],
  ["M9", 245.16, 23.76], ["M9", 245.16, 66.96], ["M9", 245.16, 110.16],
]
sources.VSS = [
  ["M9", 10.76, 23.76], ["M9", 10.76, 66.96], ["M9", 10.76, 110.16],
  ["M9", 32.36, 23.76], ["M9", 32.36, 66.96], ["M9", 32.36, 110.16],
  ["M9", 53.96, 23.76], ["M9", 53.96, 66.96], ["M9", 53.96, 110.16],
  ["M9", 75.56, 23.76], ["M9", 75.56, 66.96], ["M9", 75.56, 110.16],
  ["M9", 97.16, 23.76], ["M9", 97.16, 66.96], ["M9", 97.16, 110.16],
  ["M9", 118.76, 23.76], ["M9", 118.76, 66.96], ["M9", 118.76, 110.16],
  ["M9", 140.36, 23.76], ["M9", 140.36, 66.96], ["M9", 140.36, 110.16],
  ["M9", 161.96, 23.76], ["M9", 161.96, 66.96], ["M9", 161.96, 110.16],
  ["M9", 183.56, 23.76], ["M9", 183.56, 66.96], ["M9", 183.56, 110.16],
  ["M9", 205.16, 23.76], ["M9", 205.16, 66.96], ["M9", 205.16, 110.16],
  ["M9", 226.76, 23.76], ["M9", 226.76, 66.96], ["M9", 226.76, 110.16],
  ["M9", 248.36, 23.76], ["M9", 248.36, 66.96], ["M9", 248.36, 110.16],
]
