include = "signoff/rae_slice.limits.toml"
design = "designs/rae_slice.json"

[files]
synth = "build/flow/rae_slice/results/asap7/rae_slice/base/1_2_yosys.v"
odb = "build/flow/rae_slice/results/asap7/rae_slice/eco/6_final.odb"
gds = "build/flow/rae_slice/results/asap7/rae_slice/eco/6_final.gds"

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

# Port budgets of the partition: each slice port is registered on both sides, and the top's band
# register, a route of up to 150 um and the feeder mux or merge logic take 600 ps of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
