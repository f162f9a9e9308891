include = "signoff/slc.limits.toml"
design = "designs/slc.json"
patience = 2

[files]
synth = "build/slc/1_synth.v"
odb = "build/slc/final.odb"
gds = "build/slc/final.gds"

[[mode]]
name = "func"
sdc = ["flow/slc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/slc/shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
