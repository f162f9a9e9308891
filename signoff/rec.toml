include = "signoff/rec.limits.toml"
design = "designs/rec.json"
patience = 2
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/rec/1_synth.v"
odb = "build/rec/final.odb"
gds = "build/rec/final.gds"

[[mode]]
name = "func"
sdc = ["flow/rec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rec/shift.sdc"]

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
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]
