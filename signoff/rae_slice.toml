include = "signoff/rae_slice.limits.toml"
design = "designs/rae_slice.json"

[files]
synth = "build/flow/rae_slice/results/asap7/rae_slice/base/1_2_yosys.v"
odb = "build/flow/rae_slice/results/asap7/rae_slice/base/6_final.odb"
gds = "build/flow/rae_slice/results/asap7/rae_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rae_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis"
