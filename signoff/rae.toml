include = "signoff/rae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/rae/results/asap7/rae/base/1_2_yosys.v"
odb = "build/flow/rae/results/asap7/rae/base/6_final.odb"
gds = "build/flow/rae/results/asap7/rae/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rae_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rae_slice"
lef = "build/flow/rae_slice/abstract/rae_slice.lef"
gds = "build/flow/rae_slice/results/asap7/rae_slice/base/6_final.gds"
lib = { slow = "build/flow/rae_slice/abstract/rae_slice_slow.lib", fast = "build/flow/rae_slice/abstract/rae_slice_fast.lib", typical = "build/flow/rae_slice/abstract/rae_slice_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched on the database after synthesis"
