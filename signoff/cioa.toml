include = "signoff/cioa.limits.toml"
design = "design.json"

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
